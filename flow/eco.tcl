source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# ECO STAGE
# Timing is read on the routed database's own extracted parasitics. While
# setup or hold fails, a round repairs it and reroutes the touched nets, at
# most two rounds. The database is written whatever the verdict, and the
# final stage reports what is left.
set reports [file dirname $::env(OUTPUT_DB)]
set base [file rootname $::env(OUTPUT_DB)]
set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

set fill {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${cell}_ASAP7_75t_$vt
    }
}
# The global router's settings of the global route stage.
set_global_routing_layer_adjustment M2-M5 0.25
set route_args [list -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1]

proc read_constraints {} {
    set ::clock_tree_built 1
    source $::env(SDC)
    set_false_path -setup -from [get_ports scan_en]
}

set round 0
while 1 {
    eco_extract $rules $base.spef
    read_constraints
    lassign [eco_slack "round $round"] setup hold
    if {($setup >= 0 && $hold >= 0) || $round == 2} {
        break
    }
    incr round
    eco_round $block $fill $route_args
}
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout}
report_design_area
set markers [eco_markers $reports/eco_drc.rpt]
puts "ECO: $round rounds, $markers routing violations"
write_db $::env(OUTPUT_DB)
