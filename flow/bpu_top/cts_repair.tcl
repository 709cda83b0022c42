set previous clock_tree
source flow/bpu_top/open.tcl
source flow/bpu_top/clock_report.tcl
set_routing_layers -signal M2-M7 -clock M4-M5
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# REPAIR
# Port budgets follow the tree, so the constraints are read again with the
# clocks propagated.
set ::clock_tree_built 1
source constraints/bpu_top.flow.sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
# Every input port has a minimum delay of 0 against the mean register,
# so with 5% derates on about 370 ps of latency each input register needs
# hold repair, as do the scan chains. The buffer budget is raised to let
# repair finish, and the hold buffer area is reported below.
repair_hold -hold_margin 5 -max_buffer_percent 30
detailed_placement -max_displacement {2500 500}
check_placement -verbose
# Mirroring runs at the start of the global-route stage, on this database
# read afresh, as for the place stage (flow/bpu_top/place.tcl).

# REPORTS
estimate_parasitics -placement
report_flat_clock {slow fast} [published_latency $::env(BANK_VIEWS)/clock_latency.txt]
foreach corner {slow fast} {
    report_clock_skew -corner $corner
    report_checks -path_delay max -corner $corner -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {slew cap fanout}
    puts [format "Corner %s after the tree: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        set master [$inst getMaster]
        set hold_area [expr {$hold_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr hold_count
    }
}
puts [format "Hold buffers: %d, %.1f um2" $hold_count $hold_area]

source flow/flow_checks.tcl
write_db $top_dir/cts_repair.odb
