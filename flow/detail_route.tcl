source [file join [file dirname [info script]] load.tcl]

set reports [file dirname $::env(OUTPUT_DB)]

# FILL
# Decap and filler go in ahead of the router, which then routes around
# the decaps' M1 shapes. Placed after it, they can break spacing to wires.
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
set_routing_layers -signal M2-M5 -clock M4-M5
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
    error "detailed route: unrouted nets remain"
}
set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set report [open $reports/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "Detailed route: $markers violations"
report_design_area

# A route with violations is still saved, so that the repair stage and
# sign-off can read it. Sign-off's routing check fails on any marker.
write_db $::env(OUTPUT_DB)
if {$markers} {
    puts "WARNING: detailed route left $markers violations, see $reports/route_drc.rpt"
}
