source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# ECO STAGE
# Timing is read on the routed database's own extracted parasitics, and
# setup is repaired by threshold swaps alone (see flow/eco_procs.tcl). The
# patched database is written whatever the verdict; the final stage
# extracts and reports it again.
set base [file rootname $::env(OUTPUT_DB)]
set block [ord::get_db_block]

eco_extract $platform/rcx_patterns.rules $base.spef
set ::clock_tree_built 1
source $::env(SDC)
set_false_path -setup -from [get_ports scan_en]
eco_slack before
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout}

set_global_routing_layer_adjustment M2-M5 0.25
set swaps [eco_vt_swaps $block]
lappend swaps {*}[eco_slew_swaps $block $base.slew.rpt]
eco_slack "after the swaps, estimate"
report_check_types -max_slew -max_capacitance -max_fanout -violators
eco_apply $::env(INPUT_DB) $::env(OUTPUT_DB) $swaps
