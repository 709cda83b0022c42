# The top's ECO cell round (flow/eco_cells.tcl) with every step but the
# edits: fillers removed, cells locked, incremental global route, detailed
# placement, cells unlocked, fillers placed again, global_connect, then the
# detailed router on the routed database with no net touched, or with the
# nets of a window destroyed (WINDOW_HALF_UM > 0). STEPS is a comma list of
# fill, lock, grt, dpl and connect; ITERS caps the router's passes. Run as
# runs/bpu_top/eco_window_reroute.tcl is (runs/bpu_top/eco_reroute_top_r16.txt).
set previous detail_route
source flow/bpu_top/open.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M5
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M6 0.0
set fill {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${cell}_ASAP7_75t_$vt
    }
}
set steps [split $::env(STEPS) ,]
puts "Round steps: $steps"
if {"fill" in $steps} { remove_fillers }
set locked {}
if {"lock" in $steps} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
    }
}
if {"grt" in $steps} { global_route -start_incremental }
if {"dpl" in $steps} { detailed_placement }
foreach inst $locked { $inst setPlacementStatus PLACED }
set core [$block getCoreArea]
set cx [expr {([$core xMin] + [$core xMax]) / 2}]
set cy [expr {([$core yMin] + [$core yMax]) / 2}]
set half [ord::microns_to_dbu $::env(WINDOW_HALF_UM)]
set nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || $half == 0} { continue }
    set box [$inst getBBox]
    if {[$box xMax] < $cx - $half || [$box xMin] > $cx + $half || [$box yMax] < $cy - $half || [$box yMin] > $cy + $half} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} { continue }
        lappend nets [$net getName]
    }
}
set nets [lsort -unique $nets]
foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "Round: [llength $nets] nets destroyed"
if {"grt" in $steps} { global_route -end_incremental }
if {"fill" in $steps} { filler_placement -prefix FILL_ $fill }
check_placement -verbose
if {"connect" in $steps} { global_connect }
detailed_route -output_drc $::env(TOP_DIR)/round_[join $steps _]_drc.rpt -droute_end_iter $::env(ITERS) -verbose 1
puts "Round: routed [design_is_routed]"
