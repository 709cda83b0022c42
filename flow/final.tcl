source [file join [file dirname [info script]] load.tcl]

set base [file rootname $::env(OUTPUT_DB)]

# FINAL DATABASE
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(OUTPUT_DB)
write_def $base.def
write_verilog $base.v

# EXTRACTED TIMING
# The kit has one set of extraction rules, so both corners read the same
# parasitics. Timing is reported in the functional mode.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $base.spef
foreach corner {slow fast} {
    read_spef -corner $corner $base.spef
}
# The constraints are read after the parasitics, since the port delays
# follow the register nearest the mean clock arrival, which the extracted
# wires decide.
set ::clock_tree_built 1
source [file join [file dirname $::env(SDC)] bpu_bank.func.sdc]
source [file join [file dirname [info script]] clock_report.tcl]
report_insertion {slow fast}
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {slew cap fanout}
    puts [format "Corner %s, extracted: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
