source [file join [file dirname [info script]] load.tcl]

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# SLOW CORNER SLACK
estimate_parasitics -placement
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout}
puts [format "Slow corner after placement: WNS %.1f ps, TNS %.1f ps" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]

source [file join [file dirname [info script]] flow_checks.tcl]

write_db $::env(OUTPUT_DB)
