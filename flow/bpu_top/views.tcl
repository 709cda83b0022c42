set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF)
set top_dir $::env(TOP_DIR)
file mkdir $handoff

# LIBRARIES OF ONE CORNER
# Each view is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $corner
set cell_libs [dict create slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS]
foreach lib $::env([dict get $cell_libs $corner]) {
    read_liberty $lib
}
read_liberty $::env(SRAM_LIB)
read_liberty $::env(BANK_VIEWS)/bpu_bank_$corner.lib
read_db $top_dir/final.odb

# PARASITICS
# The kit has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $handoff/bpu_top_$corner.spef

# CONSTRAINTS
# clk and pclk are read without their driving cell, because
# write_timing_model adds that cell's delay to every arc.
rename set_driving_cell set_driving_cell_ports
proc set_driving_cell {args} {
    set names {}
    foreach port [lindex $args end] {
        lappend names [get_full_name $port]
    }
    set ports [lsearch -all -inline -not -regexp $names {^p?clk$}]
    set_driving_cell_ports {*}[lrange $args 0 end-1] [get_ports $ports]
}
set ::clock_tree_built 1
source constraints/bpu_top.flow.sdc
read_spef $handoff/bpu_top_$corner.spef
puts [format "Corner %s, extracted: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# VIEWS
write_timing_model -library_name bpu_top_$corner -cell_name bpu_top $handoff/bpu_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/bpu_top.lef
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $handoff/bpu_top.v
}
