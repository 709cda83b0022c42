# Reproduction of the ECO round with new and resized cells on the top's
# routed database (flow/eco_cells.tcl), as the top's ECO stage ran it on
# top-r8 before it went back to threshold swaps: the detailed router's
# first pass ended with 1,659,534 violations, 348 nets failed its
# connectivity check, and it stopped on signal 11
# (runs/bpu_top/eco_cell_round_top_r8.txt). Run from the repository root
# with the environment of the top's ECO stage (make -n top-eco prints it)
# and TOP_DIR at a folder that holds the routed detail_route.odb; it
# writes eco_cells.odb there if the route ends.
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
if {1} {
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
    write_db $top_dir/eco_cells.odb
    # The process corner is defined once per session.
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $top_dir/eco_after.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $top_dir/eco_after.spef
    }
    eco_slack "after the cell round, extracted"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
