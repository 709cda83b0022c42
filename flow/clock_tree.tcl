source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The tree is routed on M4 and M5, and M5 has about 19 ohm/um against
# the platform's clock estimate of 51.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder puts macro clock pins on a macro tree of their own,
# clocked well ahead of the registers. The pins are taken off the clock
# before the tree is built and hung on the register tree after it.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach name {rclk wclk} {
        set term [$inst findITerm $name]
        lappend sram_pins $term [$term getNet]
        $term disconnect
    }
}

# TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets

# SRAM BRANCHES
# Each SRAM gets a buffer of its own, driven from the same net as the
# nearest ungated leaf buffer of the register tree, so that its two clock
# pins see the same depth as the flops around it. The two pins load it
# with 50 fF, so it is a BUFx16f.
proc gated {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            return 1
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set leaf_buffers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK" &&
            [string match SDF* [[[$term getInst] getMaster] getName]]} {
            set input_net [[[$driver getInst] findITerm A] getNet]
            if {![gated $input_net]} {
                lappend leaf_buffers [$driver getInst]
            }
            break
        }
    }
}
if {![llength $leaf_buffers]} {
    error "SRAM branches: no ungated leaf buffer in the register tree"
}

set branches {}
foreach {term net} $sram_pins {
    set inst [$term getInst]
    set name [$inst getName]_clock
    if {[dict exists $branches $name]} {
        $term connect [dict get $branches $name]
        continue
    }
    lassign [$term getAvgXY] found x y
    set nearest {}
    set best 1e30
    foreach buffer $leaf_buffers {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $buffer
        }
    }
    set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $name]
    set branch_net [odb::dbNet_create $block ${name}_net]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect [[$nearest findITerm A] getNet]
    [$branch findITerm Y] connect $branch_net
    $term connect $branch_net
    set box [$inst getBBox]
    set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    $branch setLocation [expr {$x + $side * round(2.5 * $dbu)}] $y
    $branch setPlacementStatus PLACED
    dict set branches $name $branch_net
    puts "SRAM branch: [$inst getName] from [$nearest getName], [format %.1f [expr {double($best) / $dbu}]] um away"
}

# A branch whose SRAM is clocked more than 20 ps after the flops' mean
# moves up one level of the tree, since the branch buffer drives the two
# large clock pins from a long wire.
source [file join [file dirname [info script]] clock_report.tcl]
set_propagated_clock [all_clocks]
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set flop_mean [lindex [lsearch -inline -index 0 [insertion_delay slow] flops] 3]
    set moved 0
    dict for {name net} $branches {
        set branch [$block findInst $name]
        set sram [string range $name 0 end-6]
        set late [expr {[clock_arrival [get_pins $sram/rclk] slow] - $flop_mean}]
        set source_net [[$branch findITerm A] getNet]
        set driver [$source_net getFirstOutput]
        if {$late < 20 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        [$branch findITerm A] disconnect
        [$branch findITerm A] connect $upper
        puts [format "SRAM branch: %s %.1f ps after the flops, moved to %s" $sram $late [$upper getName]]
        incr moved
    }
    if {!$moved} {
        break
    }
}
# USEFUL SKEW
# The lookup address reaches the way SRAMs from the east pins over up to
# 80 um of wire. At global route it missed setup into u_way0 by 45 ps,
# while the ways' read data had 29 to 47 ps to spare (bank-r6). Each way's
# branch therefore gets a buffer ahead of it, which clocks the SRAM about
# 20 ps after the flops' mean.
foreach name [dict keys $branches] {
    if {![string match u_way* $name]} {
        continue
    }
    set branch [$block findInst $name]
    set input [$branch findITerm A]
    set source_net [$input getNet]
    set skew_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] ${name}_skew]
    set skew_net [odb::dbNet_create $block ${name}_skew_net]
    $skew_net setSigType CLOCK
    $input disconnect
    $input connect $skew_net
    [$skew_buffer findITerm A] connect $source_net
    [$skew_buffer findITerm Y] connect $skew_net
    $skew_buffer setLocation {*}[$branch getLocation]
    $skew_buffer setPlacementStatus PLACED
}
estimate_parasitics -placement
set flop_mean [lindex [lsearch -inline -index 0 [insertion_delay slow] flops] 3]
dict for {name net} $branches {
    set sram [string range $name 0 end-6]
    puts [format "SRAM branch: %s %.1f ps after the flops" $sram \
        [expr {[clock_arrival [get_pins $sram/rclk] slow] - $flop_mean}]]
}
detailed_placement
check_placement -verbose

# REPAIR
# Port budgets follow the tree, so the constraints are read again with the
# clocks propagated. Hold inside the partition reads 4 to 6 ps worse in
# flat timing, so it is repaired with 10 ps to spare.
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_insertion {slow fast}
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {slew cap fanout}
    puts [format "Corner %s after the tree: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}

source [file join [file dirname [info script]] flow_checks.tcl]

write_db $::env(OUTPUT_DB)
