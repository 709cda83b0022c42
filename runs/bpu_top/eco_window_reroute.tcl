# Reroute of a window of nets on the top's routed database, no cell changed:
# the wires of every signal net with a pin on a cell inside a square of
# 2 x WINDOW_HALF_UM around the core's centre are destroyed, guides kept,
# and the detailed router routes them around the rest, as the partition's
# marker repair does (runs/bpu_top/eco_reroute_top_r16.txt). Run from the
# repository root with the environment of the top's stages (flow/top.mk:
# PLATFORM_DIR, the library lists, BANK_LEF, BANK_SLOW, BANK_FAST) and
# TOP_DIR at a folder that holds the routed detail_route.odb. The variant
# with the incremental global route around the wire destruction added the
# ECO stage's three layer adjustments after set_routing_layers and
# 'global_route -start_incremental' / '-end_incremental' around the loop
# that destroys the wires.
set previous detail_route
source flow/bpu_top/open.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M5
set core [$block getCoreArea]
set cx [expr {([$core xMin] + [$core xMax]) / 2}]
set cy [expr {([$core yMin] + [$core yMax]) / 2}]
set half [ord::microns_to_dbu $::env(WINDOW_HALF_UM)]
set nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {[$box xMax] < $cx - $half || [$box xMin] > $cx + $half || [$box yMax] < $cy - $half || [$box yMin] > $cy + $half} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} { continue }
        lappend nets [$net getName]
    }
}
set nets [lsort -unique $nets]
set destroyed 0
foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
}
puts "Window reroute: [llength $nets] nets in the window, $destroyed wires destroyed, guides kept"
set guides 0
foreach name $nets { incr guides [llength [[$block findNet $name] getGuides]] }
puts "Window reroute: $guides guides on those nets"
detailed_route -output_drc $::env(TOP_DIR)/window_drc.rpt -droute_end_iter 24 -verbose 1
puts "Window reroute: routed [design_is_routed]"
