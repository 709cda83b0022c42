# The top's ECO cell round (flow/eco_cells.tcl) with its steps chosen one
# by one, on the routed database: extraction as the ECO stage's
# eco_extract runs it (extract), fillers removed and placed again (fill),
# every placed cell LOCKED and PLACED again afterwards (lock), the
# incremental global route around the edits (grt), detailed placement
# (dpl) and global_connect (connect), given as a comma list in STEPS.
# NEW_BUFFERS (default 0) inserts that many BUFx2 with insert_buffer on
# nets driven inside the window, in place of the round's repairs. The wires
# of every signal net with a pin on a cell inside a square of
# 2 x WINDOW_HALF_UM around the core's centre, and of the new nets, are
# destroyed with their guides kept, and the detailed router runs on the
# routed database; ITERS caps its passes. Run from the repository root
# with the environment of the top's stages (flow/top.mk) and TOP_DIR at a
# folder that holds the routed detail_route.odb
# (runs/bpu_top/eco_reroute_top_r16.txt).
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
if {"extract" in $steps} {
    # As the ECO stage's eco_extract does before its round.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    puts "Round: extracted"
}

puts "Round steps: $steps"
if {"fill" in $steps} { remove_fillers }
set locked {}
if {"lock" in $steps} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
    }
}
if {"grt" in $steps} { global_route -start_incremental }
set new_nets {}
if {[info exists ::env(NEW_BUFFERS)] && $::env(NEW_BUFFERS) > 0} {
    set core [$block getCoreArea]
    set cx [expr {([$core xMin] + [$core xMax]) / 2}]
    set cy [expr {([$core yMin] + [$core yMax]) / 2}]
    set half [ord::microns_to_dbu $::env(WINDOW_HALF_UM)]
    set count 0
    foreach inst [$block getInsts] {
        if {$count >= $::env(NEW_BUFFERS)} { break }
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] || [$box xMax] < $cx - $half || [$box xMin] > $cx + $half || [$box yMax] < $cy - $half || [$box yMin] > $cy + $half} { continue }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 3} { continue }
            set name [$net getName]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $name] -buffer_name eco_trial_buf$count -net_name eco_trial_net$count
            lappend new_nets $name
            incr count
            break
        }
    }
    puts "Round: $count buffers inserted on [join $new_nets { }]"
}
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
foreach n [$block getNets] { if {[string match eco_trial_net* [$n getName]]} { lappend nets [$n getName] } }
set nets [lsort -unique [concat $nets $new_nets]]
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
