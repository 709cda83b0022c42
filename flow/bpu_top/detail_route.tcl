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
# The router writes its violations only at its end: with
# -drc_report_iter_step a run from top-r5's global route wrote nothing
# after its first pass. The iterations are capped at 24, so that a route
# that stalls still ends with a database and a report; the bank's route
# reached no violation by its 7th.
detailed_route -output_drc $top_dir/route_drc.rpt -droute_end_iter 24 -verbose 1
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
