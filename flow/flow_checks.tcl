set block [ord::get_db_block]

# SUPPLIES
# Cells added by placement and repair join the supplies here, and a cell
# left without one stops the flow.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "supplies: $unconnected supply pins unconnected"
}

# The grid itself must be whole. Cells join it only once legalized, so
# detailed placement checks them.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# SRAMS
# Every SRAM is fixed inside the core and overlaps no other.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "SRAMs: [$inst getName] is not fixed inside the core"
        }
        foreach other $macros {
            set b [$other getBBox]
            if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
                error "SRAMs: [$inst getName] overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
}

# TIMING SETUP
# An unconstrained endpoint, an unclocked register or a loop stops the
# flow.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [string trim [utl::teeStringEnd]]
if {$setup_messages ne ""} {
    error "timing setup: [lindex [split $setup_messages \n] 0]"
}
