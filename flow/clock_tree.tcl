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

# LOOP SKEW
# The S2 loop runs from the result registers of one partition into the
# SRAMs of every partition. The plan allows 30 ps of loop skew beyond each
# SRAM's intended offset: 17 ps on the ways, whose late read clock serves
# the lookup address from the east pins, and none on u_dir. The result
# registers sit behind their clock gate, about 20 ps ahead of the flops'
# mean, and with each way branch one level below the root and its skew
# buffer the ways read 33 to 42 ps after them in flat timing (bank-r24).
# Each branch is therefore fed from the level of the tree above its nearest
# leaf, and through the skew buffer, if any, that brings its SRAM's read
# clock nearest to the result registers' mean plus the offset, at the worse
# of the two corners.
source [file join [file dirname [info script]] clock_report.tcl]
set_propagated_clock [all_clocks]
set result_clocks [get_fanin -to [get_ports result_*] -startpoints_only -flat]
proc result_mean {corner} {
    set times {}
    foreach pin $::result_clocks {
        set time [clock_arrival $pin $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        error "loop skew: no clocked result register"
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc sram_arrival {sram corner} {
    return [clock_arrival [get_pins $sram/rclk] $corner]
}

# The larger miss of the two corners, each against its own result register
# mean plus the offset, with its sign. Bank-r27 aimed 8 ps early, after
# bank-r25's routed read clocks had come 6 to 12 ps later than its search
# (without legalization) had read; bank-r27's came 2 to 10 ps earlier than
# its own search, so the search aims at the offset itself.
set routing_allowance 0.0
proc sram_miss {sram offset} {
    estimate_parasitics -placement
    sta::worst_slack -max
    set worst {}
    foreach corner {slow fast} {
        set miss [expr {[sram_arrival $sram $corner] - [result_mean $corner] - $offset + $::routing_allowance}]
        if {$worst eq "" || abs($miss) > abs($worst)} {
            set worst $miss
        }
    }
    return $worst
}

# Levels of the tree lie about 30 ps apart, and the delay cells fill the
# steps between them.
set skew_masters {none BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx12_ASAP7_75t_L \
    HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc feed {name source master} {
    set block [ord::get_db_block]
    set branch [$block findInst $name]
    set skew_buffer [$block findInst ${name}_skew]
    [$branch findITerm A] disconnect
    [$skew_buffer findITerm A] disconnect
    [$skew_buffer findITerm Y] disconnect
    if {$master eq "none"} {
        [$branch findITerm A] connect $source
    } else {
        $skew_buffer swapMaster [[ord::get_db] findMaster $master]
        [$skew_buffer findITerm A] connect $source
        [$skew_buffer findITerm Y] connect [$block findNet ${name}_skew_net]
        [$branch findITerm A] connect [$block findNet ${name}_skew_net]
    }
}

set choices {}
dict for {name net} $branches {
    set branch [$block findInst $name]
    set sources {}
    set source [[$branch findITerm A] getNet]
    while {$source ne "NULL"} {
        lappend sources $source
        set driver [$source getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set source [[[$driver getInst] findITerm A] getNet]
    }
    dict set choices $name [list [lindex $sources 0] none $sources]
    set skew_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] ${name}_skew]
    set skew_net [odb::dbNet_create $block ${name}_skew_net]
    $skew_net setSigType CLOCK
    $skew_buffer setLocation {*}[$branch getLocation]
    $skew_buffer setPlacementStatus PLACED
}

# The branches load the nets that they choose, so each choice is made again
# with the others in place until none changes. Every pass reads the buffers
# where legalization put them: the rows in the u_way2/u_way3 channel are
# cut, and those two branches stand about 20 um from their SRAMs' clock
# pins, which cost u_way2 25 ps of wire in bank-r25's first route, unseen
# by a search on the unlegalized places.
detailed_placement
for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    dict for {name choice} $choices {
        lassign $choice chosen_source chosen_master sources
        set sram [string range $name 0 end-6]
        set offset [expr {[string match u_way* $sram] ? 17.0 : 0.0}]
        # Levels further up only come earlier, so the search stops at the
        # first level that is early without a cell, where the cells can make
        # up the rest. Later passes try only the chosen level.
        set levels $sources
        if {$pass > 0} {
            set levels [list $chosen_source]
        }
        set best {}
        foreach source $levels {
            set unbuffered {}
            foreach master $skew_masters {
                feed $name $source $master
                set miss [sram_miss $sram $offset]
                if {![llength $best] || abs($miss) < abs([lindex $best 0])} {
                    set best [list $miss $source $master]
                }
                if {$master eq "none"} {
                    set unbuffered $miss
                }
            }
            if {$unbuffered < 0} {
                break
            }
        }
        lassign $best miss source master
        feed $name $source $master
        if {$source ne $chosen_source || $master ne $chosen_master} {
            incr changed
        }
        dict set choices $name [list $source $master $sources]
        puts [format "Loop skew, pass %d: %s fed from %s through %s, %+.1f ps from its target" \
            $pass $sram [$source getName] $master $miss]
    }
    detailed_placement
    if {!$changed} {
        break
    }
}
dict for {name choice} $choices {
    if {[lindex $choice 1] eq "none"} {
        odb::dbInst_destroy [$block findInst ${name}_skew]
        odb::dbNet_destroy [$block findNet ${name}_skew_net]
    }
}
estimate_parasitics -placement
sta::worst_slack -max
foreach corner {slow fast} {
    set result_time [result_mean $corner]
    dict for {name net} $branches {
        set sram [string range $name 0 end-6]
        puts [format "Loop skew at %s: %s read clock %.1f ps after the result registers' mean" $corner $sram \
            [expr {[sram_arrival $sram $corner] - $result_time}]]
    }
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
