set previous detail_route
source flow/bpu_top/open.tcl
source flow/eco_procs.tcl
source flow/eco_cells.tcl

# ECO ROUND
# The first of the ECO's three steps. Timing, slew and hold are read on
# the routed database's own extracted parasitics, with the routed
# partition's views; where they need it, a round with new and resized
# cells repairs them (eco_cell_patch), destroys the wires of every net
# whose pins changed and ends the incremental global route. The database
# is written before any detailed route, with the touched nets' names in
# eco_round.nets (first line "# round", or "# no round" where no round
# was needed and the routed wires stay). The second step routes it in
# sessions of its own (flow/bpu_top/eco_route.sh), the third extracts it
# and repairs setup by threshold swaps (flow/bpu_top/eco.tcl).
# The parasitics come from a session of their own (flow/bpu_top/
# eco_extract.tcl): with extract_parasitics run in this session before the
# round, the router read the routed wires of hundreds of nets as broken and
# crashed (top-r8; runs/bpu_top/eco_reroute_top_r16.txt).
# The round runs only for what the threshold swaps after it cannot mend:
# hold under 2 ps, or a cell pin over sign-off's 320 ps slew limit. Pins
# between the flow's 280 ps and 320 ps are left to the slew-swap stage,
# which in top-r9 took 74 such pins down to 9, one of them (a constant
# net, since fixed at placement) over 320 ps; the flow's extraction read
# top-r8's slew as sign-off did. Without a round the routed wires are kept.
set block [ord::get_db_block]

foreach corner {slow fast} {
    read_spef -corner $corner $top_dir/eco.spef
}
set ::clock_tree_built 1
source constraints/bpu_top.flow.sdc
lassign [eco_slack before] setup hold
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout}
set slew_pins [eco_slew_pins $top_dir/eco_slew_before.rpt]
puts "ECO: [llength $slew_pins] cell pins over the flow's slew limit before the round"
# The worst slew, in ps, of those pins, from the same report. A pin whose
# net no cell drives (a west input's wire from its port to the column-edge
# buffer) is left out: only the driving cell of the SDC and the wire set
# its slew, and no cell round can change either; such pins are listed.
set signoff_slew 320.0
set worst_slew 0.0
set read 0
set report [open $top_dir/eco_slew_before.rpt]
foreach {line name slew} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} [read $report]] {
    if {[lsearch -exact $slew_pins $name] < 0} {
        continue
    }
    incr read
    set net [get_nets -of_objects [get_pins $name]]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == output"]] == 0} {
        puts [format "ECO: %s at %.1f ps is on a net that a port drives" $name $slew]
    } elseif {$slew > $worst_slew} {
        set worst_slew $slew
    }
}
close $report
if {$read < [llength $slew_pins]} {
    error "ECO: slew read for $read of the [llength $slew_pins] pins over the limit"
}
puts [format "ECO: worst slew of a cell-driven pin %.1f ps, hold %.1f ps" $worst_slew $hold]

set list [open $top_dir/eco_round.nets w]
if {$worst_slew <= $signoff_slew && $hold >= 2.0} {
    puts "ECO: no cell round, since no cell pin is over $signoff_slew ps and hold is [format %.1f $hold] ps"
    puts $list "# no round"
} else {
    set_routing_layers -signal M2-M7 -clock M4-M5
    set_global_routing_layer_adjustment M2-M7 0.25
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M6 0.0

    # CELL ROUND
    # Slew is repaired to the flow's 280 ps less 10%: extraction of the routed
    # database read the long update-bus and fetch-bus wires at least 76 ps
    # slower than global route had (top-r8, 21 pins over sign-off's 320 ps at
    # SS, worst 0.356 ns), and this round reads them extracted. Hold is
    # repaired with 12 ps of margin, since the new route moves every wire,
    # the clock's too: with 8 ps, one scan shift path in station 1 read
    # +1.9 ps or better before the round and -13.7 ps at FF at sign-off
    # (top-r10). Keeping the clock nets' wires through the reroute was
    # tried in top-r12: the router then ended with 53,781 violations and
    # stopped on a connectivity error at those clock nets (DRT-0206). With
    # 20 ps, 2,506 endpoints were under the margin and the pass stopped at
    # its limit of 2% new buffers (658, hold at +10.9 ps; top-r12), about
    # 1.2 points of the 10% hold-buffer area.
    set fill {}
    foreach vt {L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill ${cell}_ASAP7_75t_$vt
        }
    }
    set touched [eco_cell_patch $block $fill 12 5 $top_dir/eco.spef]
    report_design_area
    puts $list "# round"
    foreach name $touched {
        puts $list $name
    }
}
close $list
write_db $top_dir/eco_round.odb
