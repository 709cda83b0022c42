source [file join [file dirname [info script]] load.tcl]

set reports [file dirname $::env(OUTPUT_DB)]

# CONSTRAINTS AFTER THE TREE
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(SDC)
# scan_en is held low by case analysis in the functional mode and has a
# 10 ns period in shift mode. Its paths into the clock gates' test enables
# are not repaired at 900 MHz.
set_false_path -setup -from [get_ports scan_en]

# SRAM PIN STRIPS
# The SRAM's M4 obstruction stops 0.1 um short of its west and east edges,
# and its signal pins fill only the outer 24 nm of the west one. The global
# router counted that strip as M4 room and led a lookup address net from
# east of u_dir through it to M5, and the detailed router's via there
# overlapped the obstruction (bank-r15, a short that 48 passes kept). The
# strip is blocked on M4 between the pins' rows, each pin keeping one track
# of room on either side for its access; with the pins' rows blocked as
# well, a read data pin's access ran into the obstruction. The strip of the
# edge without signal pins is blocked whole.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set strip [ord::microns_to_dbu 0.1]
set pin_column [ord::microns_to_dbu 0.024]
set pin_room [ord::microns_to_dbu 0.024]
set blocked 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    switch [$inst getOrient] {
        R0 {
            set pin_side [list [expr {$x0 + $pin_column}] [expr {$x0 + $strip}]]
            set far_side [list [expr {$x1 - $strip}] $x1]
        }
        MY {
            set pin_side [list [expr {$x1 - $strip}] [expr {$x1 - $pin_column}]]
            set far_side [list $x0 [expr {$x0 + $strip}]]
        }
        default {
            error "SRAM [$inst getName] in [$inst getOrient], expected R0 or MY"
        }
    }
    set rows {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] eq $m4 && [$shape xMin] < $strip} {
                    lappend rows [list [expr {$y0 + [$shape yMin] - $pin_room}] [expr {$y0 + [$shape yMax] + $pin_room}]]
                }
            }
        }
    }
    if {[llength $rows] == 0} {
        error "SRAM [$inst getName]: no signal pin on M4 at its pin edge"
    }
    set from $y0
    foreach row [lsort -integer -index 0 $rows] {
        lassign $row bottom top
        if {$bottom > $from} {
            odb::dbObstruction_create $block $m4 {*}[lrange $pin_side 0 0] $from {*}[lrange $pin_side 1 1] $bottom
            incr blocked
        }
        set from [expr {max($from, $top)}]
    }
    if {$from < [$box yMax]} {
        odb::dbObstruction_create $block $m4 {*}[lrange $pin_side 0 0] $from {*}[lrange $pin_side 1 1] [$box yMax]
        incr blocked
    }
    odb::dbObstruction_create $block $m4 [lindex $far_side 0] $y0 [lindex $far_side 1] [$box yMax]
}
puts "SRAM pin strips: $blocked M4 blockages between pin rows"

# SRAM ADDRESS NETS
# Each read address bit runs about 130 um, along the routing strip and up
# both channels, to the four ways, and its wire delay to the far way set
# the worst setup path (64 ps of wire on lookup_pc[9] to u_way1 in
# bank-r30, 77% of the wire's 23.9 fF coupled to its neighbours). The nets
# into the SRAMs' read address pins are routed at twice the spacing on M4
# and M5, where they run long. The pins stand three M4 tracks apart.
create_ndr -name sram_address -spacing {M4:M5 *2}
set address_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match {raddr_in*} [[$iterm getMTerm] getName]]} {
            dict set address_nets [$net getName] 1
        }
    }
}
foreach name [dict keys $address_nets] {
    assign_ndr -ndr sram_address -net $name
}
puts "SRAM address nets at twice the spacing: [dict size $address_nets]"

# GLOBAL ROUTE
# Signals and clock stay at or below M5, the partition's top layer. The
# lookup address runs from the east pins to SRAMs up to 80 um away, and
# on M2 and M3 its wire alone took 108 ps of a 143 ps budget. Critical
# nets are therefore routed resistance aware, which puts them on M4 and
# M5 (38 ps).
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
# A run left 23 units of overflow at the south-east corner of the SRAM row,
# where the ways' read data turns toward the compare logic; the detailed
# router clears overflow of that size, so the stage goes on and reports it.
global_route -congestion_iterations 50 -verbose -resistance_aware -allow_congestion \
    -congestion_report_file $reports/congestion.rpt

# REPAIR ON ROUTED ESTIMATES
# The port delays follow the register nearest the mean clock arrival, which
# the routed estimate can change, so the constraints are read again before
# any repair (bank-r6: read once from placement, the stage had reported the
# lookup paths 34 ps worse than they are).
estimate_parasitics -global_routing
source $::env(SDC)
set_false_path -setup -from [get_ports scan_en]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -allow_congestion -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
# Setup reads 20 to 45 ps worse here than after detailed route, and each
# move reroutes, so only the worst tenth of the failing endpoints is
# repaired.
repair_timing -setup -repair_tns 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -allow_congestion -congestion_report_file $reports/congestion_repair_timing.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
source [file join [file dirname [info script]] clock_report.tcl]
report_insertion {slow fast}
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {slew cap fanout}
    puts [format "Corner %s after global route: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

source [file join [file dirname [info script]] flow_checks.tcl]

write_db $::env(OUTPUT_DB)
