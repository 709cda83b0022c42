set previous global_route
source flow/bpu_top/open.tcl
set_routing_layers -signal M2-M7 -clock M4-M5

# FILL
# Decap and filler go in ahead of the router, which then routes around the
# decaps' M1 shapes. Rows exist only in the center column and channels, so
# the spare area there takes the decap.
# Each flavour needs its own fill to continue its implant.
set fill {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${cell}_ASAP7_75t_$vt
    }
}
filler_placement -prefix FILL_ $fill
check_placement -verbose
global_connect

# DETAILED ROUTE
# The violations are written after every iteration, since the router
# writes them otherwise only at its end (top-r5 was stopped after about
# four hours with 3,159 left and no report).
detailed_route -output_drc $top_dir/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
    error "detailed route: unrouted nets remain"
}
set markers 0
if {[file exists $top_dir/route_drc.rpt]} {
    set report [open $top_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "Detailed route: $markers violations"
report_design_area

# A route with violations is still saved, so that the repair stage and
# sign-off can read it. Sign-off's routing check fails on any marker.
write_db $top_dir/detail_route.odb
if {$markers} {
    puts "WARNING: detailed route left $markers violations, see $top_dir/route_drc.rpt"
}
