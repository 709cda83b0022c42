set previous detail_route
source flow/bpu_top/open.tcl
source flow/eco_procs.tcl
source flow/eco_cells.tcl

# ECO STAGE
# Timing on the routed database's own extracted parasitics, with the routed
# partition's views. Where hold or a cell pin's slew misses, a round with
# new and resized cells repairs them and reroutes the touched nets
# (eco_cell_round); else setup is repaired by threshold swaps alone, as in
# the partition's ECO (flow/eco.tcl). The final stage extracts and reports
# the database again.
set block [ord::get_db_block]

eco_extract $::env(PLATFORM_DIR)/rcx_patterns.rules $top_dir/eco.spef
set ::clock_tree_built 1
source constraints/bpu_top.flow.sdc
lassign [eco_slack before] setup hold
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout}

set_routing_layers -signal M2-M7 -clock M4-M5
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M6 0.0

# The flow's extraction read top-r7's one hold miss 1.0 ps worse than
# sign-off did (-6.6 against -5.6 ps), so a round starts below 2 ps of hold
# and repairs to 5 ps. Slew counts at the flow's 280 ps limit.
set slew_pins [eco_slew_pins $top_dir/eco_slew.rpt]
puts "ECO: [llength $slew_pins] cell pins over their slew limit"
if {$hold < 2.0 || [llength $slew_pins]} {
    set fill {}
    foreach vt {L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill ${cell}_ASAP7_75t_$vt
        }
    }
    file delete $top_dir/eco_drc.rpt
    eco_cell_round $block $fill 5 5 [list -output_drc $top_dir/eco_drc.rpt -droute_end_iter 24 -verbose 1]
    set markers 0
    if {[file exists $top_dir/eco_drc.rpt]} {
        set report [open $top_dir/eco_drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $report]]
        close $report
    }
    puts "ECO detailed route: $markers violations"
    write_db $top_dir/eco.odb
    # The process corner is defined once per session.
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $top_dir/eco_after.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $top_dir/eco_after.spef
    }
    eco_slack "after the cell round, extracted"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
} else {
    # Setup is repaired by threshold swaps. The slew swaps of the
    # partition's ECO are left out here: the flow's 280 ps target reaches
    # the output ports, whose own slew comes from the 96 um of M6 beyond the
    # column's buffers and which are no cells to swap, and the swap proc
    # stops on a port.
    set swaps [eco_vt_swaps $block]
    eco_slack "after the swaps, estimate"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    eco_apply $top_dir/detail_route.odb $top_dir/eco.odb $swaps
}
