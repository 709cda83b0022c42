set previous detail_route
source flow/bpu_top/open.tcl
source flow/eco_procs.tcl

# ECO STAGE
# As the partition's (flow/eco.tcl): timing on the routed database's own
# extracted parasitics, at most two rounds of repair with only the touched
# nets rerouted, and the database written whatever the verdict.
set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set fill {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${cell}_ASAP7_75t_$vt
    }
}

# The global router's settings of the global route stage.
set_routing_layers -signal M2-M7 -clock M4-M5
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.0
set route_args [list -output_drc $top_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1]

proc read_constraints {} {
    set ::clock_tree_built 1
    source constraints/bpu_top.flow.sdc
}

set round 0
while 1 {
    eco_extract $rules $top_dir/eco.spef
    read_constraints
    lassign [eco_slack "round $round"] setup hold
    if {($setup >= 0 && $hold >= 0) || $round == 2} {
        break
    }
    incr round
    eco_round $block $fill $route_args {-max_displacement {2500 500}}
}
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout}
report_design_area
set markers [eco_markers $top_dir/eco_drc.rpt]
puts "ECO: $round rounds, $markers routing violations"
write_db $top_dir/eco.odb
