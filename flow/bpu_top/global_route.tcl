set previous cts_repair
source flow/bpu_top/open.tcl
source flow/bpu_top/clock_report.tcl
set block [ord::get_db_block]

# MIRRORING
# The tree-repair stage's legalized cells are mirrored here, on its
# database read afresh, so that the result repeats run to run
# (flow/bpu_top/place.tcl).
optimize_mirroring
check_placement -verbose

# CONSTRAINTS AFTER THE TREE
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
source constraints/bpu_top.flow.sdc

# INPUT HOLD MARGIN
# The core inputs' hold read 19 ps worse once extracted than after global
# route on top-r6 (fetch_in[51] into station 1, +2.8 to -16.0 ps at the
# fast corner), and the routed database takes no new cells. Repair here
# sees their minimum delay 10 ps below the budget's, which with its own
# 10 ps margin covers that loss. With 20 ps the repair ran out of buffers.
# The scan inputs get the same margin: top-r7's only hold miss at sign-off
# was scan_in[1] into its chain's first flop (-5.6 ps at SS).
proc input_hold_margin {} {
    set_input_delay {*}$::core -min -10 [get_ports {fetch_in* pred_ready redirect_* retire_* rst_n}]
    set scan_core [lsearch -all -inline -not -exact [get_ports scan_in[*]] [get_ports scan_in[0]]]
    set_input_delay {*}$::core -min -10 $scan_core
    set_input_delay {*}$::apb -min -10 [get_ports scan_in[0]]
}

# PARTITION CLOCK NETS
# The tree builder's nets carry a non-default rule, and the global router
# keeps those on the clock layers. The partition branch, which the tree
# stage builds by hand, had none: half of its centre net went on M4 and
# half on M6 (top-r6), and the west partitions' clock pins came 16 ps
# after the east ones once extracted. The hand-built clock nets take the
# root net's rule.
set root_rule [[$block findNet clknet_0_clk] getNonDefaultRule]
if {$root_rule eq "NULL"} {
    error "clock nets: clknet_0_clk has no non-default rule"
}
set ruled 0
foreach net [$block getNets] {
    if {[regexp {^(partition_|tree_delay_|gate_delay_|far_sink_)} [$net getName]] &&
        [$net getSigType] eq "CLOCK"} {
        $net setNonDefaultRule $root_rule
        incr ruled
    }
}
puts "Hand-built clock nets given the root rule: $ruled"

# UPDATE BUS REPEATERS
# The update buses leave u_retire in the middle of the column for the four
# partitions' pins at the column edges, about 90 um to each side, on one
# driver whose output read 0.37 to 0.39 ns at SS (top-r6, top-r7). Each
# side gets a repeater at its column edge, midway between its two
# partitions' pins.
set column_left 0
set column_right 1e12
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bpu_bank"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] == 0} {
        set column_left [expr {max($column_left, [$box xMax])}]
    } else {
        set column_right [expr {min($column_right, [$box xMin])}]
    }
}
set dbu [$block getDbUnitsPerMicron]
set repeaters 0
foreach net [$block getNets] {
    set sides [dict create]
    set other 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "bpu_bank" || ![string match update_* [[$iterm getMTerm] getName]]} {
            incr other
            continue
        }
        lassign [$iterm getAvgXY] found x y
        dict lappend sides [expr {$x < ($column_left + $column_right) / 2 ? "west" : "east"}] [list $iterm $y]
    }
    if {$other || [dict size $sides] != 2} {
        continue
    }
    dict for {side loads} $sides {
        set sum 0
        foreach load $loads {
            set sum [expr {$sum + [lindex $load 1]}]
        }
        set y [expr {$sum / [llength $loads]}]
        set x [expr {$side eq "west" ? $column_left + $dbu : $column_right - 3 * $dbu}]
        set name update_repeater_$repeaters
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
        set output [odb::dbNet_create $block ${name}_net]
        foreach load $loads {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        incr repeaters
    }
}
puts "Update bus repeaters: $repeaters"
detailed_placement -max_displacement {2500 500}
estimate_parasitics -placement

# GLOBAL ROUTE
# Signals use M2 to M7 all over the die. The clock stays on M4 and M5.
set_routing_layers -signal M2-M7 -clock M4-M5
set_global_routing_layer_adjustment M2-M7 0.25
# M2 carries the cells' pin access. At 0.25 global route filled 43% of it,
# and detailed route left most of its violations there (top-r5): half of
# it is kept back, and the long horizontal wires go to M4 and M6.
set_global_routing_layer_adjustment M2 0.5
# M6 carries straight wires and holds no cell pins, so it needs no reserve
# for pin access. Derated like
# the others, it left 103 units of overflow at the west pin edge (top-r3);
# underated, none.
set_global_routing_layer_adjustment M6 0.0
# The router is CUGR. With the mesh's via stacks every 3.036 um over the
# partitions, the default router (FastRoute) saw 4,567 units of M6
# overflow before its extra iterations, most of it in gcells over the
# partitions that it counted at zero or one track while free tracks ran
# through them, and after 29 extra iterations it sent the west inputs
# from their pins to the column edge in zigzags over M6 and M7: the
# summed guide extent of 735 west input nets was a median 2.1 times
# their half perimeter (up to 4.2), with 42 um of M7 each, and their
# column-edge buffers read up to 413 ps of slew once extracted (top-r10,
# top-r11). CUGR routed the same database's nets at 1.03 times (at most
# 1.30, no M7), with 11% less wire (754,550 against 846,664 um), in
# seconds; it left 69 units of overflow (its bottleneck in the center
# column at about x 218, y 61 um), which detailed route is left to clear
# (runs/bpu_top/global_route_cugr.txt). The incremental rounds below use
# the default router on the nets that repair changes.
global_route -use_cugr -allow_congestion -verbose

# PARTITION CLOCK BALANCE
# The tree stage balances the two partition pairs on placement estimates.
# Global route can then send one of the two long trunks from the centre
# buffer around congestion in the centre column: in top-r20 the east trunk
# went 38 um north and back, the four partition pins read 36 ps apart at
# this stage, and the east pair came 24 ps after the west one once routed,
# 11.5 ps after the ECO's threshold swaps, which cost the S2 loop's skew
# as much. The earlier pair's branch buffer now gets up to three delay
# cells after it, each one the cell that leaves the smaller difference
# between the pairs at the worse corner, before any repair reads the
# clock. The centre buffer's net is left as it is, since any change to
# its pins routes both trunks again.
proc pair_difference {corner} {
    set times {}
    foreach pair {{u_bank0 u_bank1} {u_bank2 u_bank3}} {
        set sum 0.0
        foreach bank $pair {
            set sum [expr {$sum + [clock_arrival [get_pins $bank/clk] $corner]}]
        }
        lappend times [expr {$sum / 2.0}]
    }
    return [expr {[lindex $times 1] - [lindex $times 0]}]
}
proc worse_difference {} {
    set worst 0.0
    foreach corner {slow fast} {
        set difference [pair_difference $corner]
        if {abs($difference) > abs($worst)} {
            set worst $difference
        }
    }
    return $worst
}
estimate_parasitics -global_routing
set difference [worse_difference]
puts [format "Partition clock pairs after global route: east minus west %+.1f ps at slow, %+.1f ps at fast" \
    [pair_difference slow] [pair_difference fast]]
# A cell's delay is about 1.6 times larger at the slow corner than at the
# fast one, and a detour's is nearly the same at both, so the choice is
# wide and a second or third cell can split the difference.
set delay_masters {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx12} {
    foreach vt {L SL} {
        lappend delay_masters ${size}_ASAP7_75t_$vt
    }
}
lappend delay_masters HB1xp67_ASAP7_75t_L
set early [expr {$difference > 0 ? "west" : "east"}]
set inserted 0
set branch [$block findInst partition_clock_$early]
# A cell is tried only where the pairs differ by more than 8 ps. On
# bank-r28's views they read +4.2 ps after global route, and every cell
# added 13.8 ps or more at the worse corner, so none could bring the
# difference below where it was. The step that takes a tried cell out
# again, below, left the estimator in a stale state there (EST-0104 in
# repair_design, mended below).
for {set stage 0} {$stage < 3 && abs($difference) > 8.0} {incr stage} {
    # The router's incremental round must be open before any net changes.
    global_route -start_incremental
    set name partition_clock_${early}_delay_$stage
    set branch_output [$branch findITerm Y]
    set load_net [$branch_output getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_masters 0]] $name]
    set input_net [odb::dbNet_create $block ${name}_net]
    $input_net setSigType CLOCK
    $input_net setNonDefaultRule $root_rule
    $branch_output disconnect
    $branch_output connect $input_net
    [$cell findITerm A] connect $input_net
    [$cell findITerm Y] connect $load_net
    lassign [$branch getLocation] x y
    $cell setLocation $x [expr {$y + round(0.27 * $dbu) * ($stage + 1)}]
    $cell setPlacementStatus PLACED
    # The new nets are routed before the trials, so that every net is timed
    # on its route. A trial only swaps the cell.
    detailed_placement -max_displacement {2500 500}
    global_route -end_incremental -congestion_report_file $top_dir/congestion_clock_balance.rpt
    estimate_parasitics -global_routing
    set best {}
    foreach master $delay_masters {
        $cell swapMaster [[ord::get_db] findMaster $master]
        set trial [worse_difference]
        puts [format "Partition clock balance: %s as %s leaves %+.1f ps" $name $master $trial]
        if {![llength $best] || abs($trial) < abs([lindex $best 0])} {
            set best [list $trial $master]
        }
    }
    lassign $best trial master
    if {abs($trial) >= abs($difference) - 2.0} {
        global_route -start_incremental
        odb::dbInst_destroy $cell
        $branch_output disconnect
        odb::dbNet_destroy $input_net
        $branch_output connect $load_net
        global_route -end_incremental
        # The estimate is read again from placement before the routes: read
        # from the routes alone, it kept a stale state for the removed
        # cell's nets, and repair_design below stopped on it (EST-0104,
        # inconsistent parasitics state, on bank-r28's views, where the
        # pairs read +4.2 ps and every cell overshot by 9.6 ps or more).
        estimate_parasitics -placement
        estimate_parasitics -global_routing
        puts "Partition clock balance: $name left out"
        break
    }
    $cell swapMaster [[ord::get_db] findMaster $master]
    set difference $trial
    incr inserted
    puts [format "Partition clock balance: %s is a %s, %+.1f ps left" $name $master $difference]
}
# An incremental round with nothing to place left one net's route short of
# a pin, and the repair below stopped on it (RSZ-0074, top-r21).
if {$inserted} {
    global_route -start_incremental
    detailed_placement -max_displacement {2500 500}
    global_route -end_incremental -congestion_report_file $top_dir/congestion_clock_balance.rpt
    # Read from placement first, as where a cell is taken out: after the
    # trials' master swaps, the estimate from the routes alone left the
    # same stale state, and the repair below stopped on EST-0104.
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}
puts [format "Partition clock pairs after the balance: east minus west %+.1f ps at slow, %+.1f ps at fast" \
    [pair_difference slow] [pair_difference fast]]

# REPAIR ON ROUTED ESTIMATES
# The port delays follow the registers nearest the mean arrival of each
# clock, which the routed estimate can change, so the constraints are read
# again before any repair.
estimate_parasitics -global_routing
source constraints/bpu_top.flow.sdc
input_hold_margin
repair_design
global_route -start_incremental
detailed_placement -max_displacement {2500 500}
global_route -end_incremental -congestion_report_file $top_dir/congestion_repair_design.rpt

# The repairs run inside an incremental round, so that their nets are
# routed before repair_design reads the routes: on top-r21's netlist it
# stopped on a net that repair_timing had given a seventh pin (RSZ-0074,
# found route to 6 pins, expected 7).
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_hold -hold_margin 10 -max_buffer_percent 15
detailed_placement -max_displacement {2500 500}
global_route -end_incremental -congestion_report_file $top_dir/congestion_repair_hold.rpt
estimate_parasitics -global_routing
# Repeaters that the first repair put over the partitions, where the top
# has no rows, are legalized into the center column or the channels, and
# their wires came out long again: 100 slew violations over 320 ps and
# -36 ps at fetch_out[7] in a run without this second repair. It reads
# placement estimates: on top-r21's netlist the incremental rounds left
# one net's route short of a pin, and repair_design stopped on it from the
# routes (RSZ-0074), which the estimate from routes reads past. It runs
# inside the router's incremental round: run before the round was opened,
# its two buffers on bank-r28's views made the round's end stop on signal
# 11, twice; opened first, the round ended and the slow WNS read -9.5 ps.
estimate_parasitics -placement
global_route -start_incremental
repair_design
detailed_placement -max_displacement {2500 500}
global_route -end_incremental -congestion_report_file $top_dir/congestion_repair_timing.rpt

# SLEW MISSES THAT REPAIR LEAVES
# repair_design passed over the update buses' drivers in u_retire (one
# BUFx2 for the same bit of all four partitions, 55 fF) although the
# checker read them at 355 to 388 ps (top-r6), and the timer finds no path
# through those drivers, constrained or not. The driver of every pin still
# over its limit is sized up one step at a time until the pin meets it.
proc slew_violators {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set report [utl::teeStringEnd]
    return [regexp -all -inline -line {^\S+(?=\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\))} $report]
}
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
# Each pass ends the router's incremental round before the next reading:
# inside the round the estimate lost the resized nets' wires and read no
# miss after two steps (top-r7).
for {set pass 0} {$pass < 6} {incr pass} {
    set drivers {}
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set inst [[sta::sta_to_db_pin $driver] getInst]
            if {[lsearch -exact $drivers $inst] < 0} {
                lappend drivers $inst
            }
        }
    }
    puts "Slew pass $pass: [llength $drivers] drivers of pins over the limit"
    if {![llength $drivers]} {
        break
    }
    global_route -start_incremental
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(S?L)$} $master -> size flavour]} {
            puts "Slew: [$inst getName] is a $master and is left as it is"
            continue
        }
        set next [lsearch -exact $buffer_sizes $size]
        if {$next < 0 || $next == [llength $buffer_sizes] - 1} {
            continue
        }
        set bigger [lindex $buffer_sizes [expr {$next + 1}]]_ASAP7_75t_$flavour
        replace_cell [$inst getName] $bigger
        puts "Slew: [$inst getName] $master to $bigger"
    }
    detailed_placement -max_displacement {2500 500}
    global_route -end_incremental -congestion_report_file $top_dir/congestion_slew.rpt
    estimate_parasitics -global_routing
}
check_placement -verbose

# REPORTS
# The reports use the budgets as they stand, without the input margin.
estimate_parasitics -global_routing
source constraints/bpu_top.flow.sdc
report_flat_clock {slow fast} [published_latency $::env(BANK_VIEWS)/clock_latency.txt]
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {slew cap fanout}
    puts [format "Corner %s after global route: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

source flow/flow_checks.tcl
write_db $top_dir/global_route.odb
