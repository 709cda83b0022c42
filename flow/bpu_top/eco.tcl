set previous detail_route
source flow/bpu_top/open.tcl
source flow/eco_procs.tcl

# ECO STAGE
# As the partition's (flow/eco.tcl): timing on the routed database's own
# extracted parasitics, now with the routed partition's views, and setup
# repaired by threshold swaps alone. The patched database is written
# whatever the verdict; the final stage extracts and reports it again.
set block [ord::get_db_block]

eco_extract $::env(PLATFORM_DIR)/rcx_patterns.rules $top_dir/eco.spef
set ::clock_tree_built 1
source constraints/bpu_top.flow.sdc
eco_slack before
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout}

set_routing_layers -signal M2-M7 -clock M4-M5
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M6 0.0
# Setup is repaired by threshold swaps. The slew swaps of the partition's
# ECO are left out here: the flow's 280 ps target reaches the output ports,
# whose own slew comes from the 96 um of M6 beyond the column's buffers and
# which are no cells to swap, and the swap proc stops on a port.
set swaps [eco_vt_swaps $block]
eco_slack "after the swaps, estimate"
report_check_types -max_slew -max_capacitance -max_fanout -violators
eco_apply $top_dir/detail_route.odb $top_dir/eco.odb $swaps
