set previous eco_route
source flow/bpu_top/open.tcl
source flow/eco_procs.tcl

# ECO STAGE
# The last of the ECO's three steps: the round (flow/bpu_top/
# eco_round.tcl) repaired slew and hold with new and resized cells and the
# route (flow/bpu_top/eco_route.sh) routed the touched nets, or every
# net, again. Here the rerouted database is extracted and timed, and
# setup is repaired by threshold swaps where it misses, as in the
# partition's ECO (flow/eco.tcl). Without a round the routed database is
# timed on the ECO's own extraction (eco.spef). The final stage extracts
# and reports the database again.
set block [ord::get_db_block]
set round [open $top_dir/eco_round.nets]
set first [gets $round]
close $round
if {$first eq "# round"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $top_dir/eco_after.spef
    set spef $top_dir/eco_after.spef
    set label "after the cell round, extracted"
} elseif {$first eq "# no round"} {
    set spef $top_dir/eco.spef
    set label "without a round, extracted"
} else {
    error "ECO: eco_round.nets starts with '$first'"
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source constraints/bpu_top.flow.sdc
lassign [eco_slack $label] setup hold
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SETUP BY THRESHOLD SWAPS
set swaps {}
if {$setup < 5} {
    set swaps [eco_vt_swaps $block]
    eco_slack "after the swaps, estimate"
}
eco_apply $top_dir/eco_route.odb $top_dir/eco.odb $swaps
if {[file exists $top_dir/eco_drc.rpt]} {
    set report [open $top_dir/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    if {$markers} {
        puts "WARNING: the ECO's detailed route left $markers violations, see $top_dir/eco_drc.rpt"
    }
}
