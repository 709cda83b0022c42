set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES OF ONE CORNER
# Each view is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output.
source $platform/liberty_suppressions.tcl
define_corners $corner
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
foreach vt {LVT SLVT} {
    foreach lib [list \
        asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib \
        asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz] {
        read_liberty $lib_dir/$lib
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(INPUT_DB)

# PARASITICS
# The kit has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/bpu_bank_$corner.spef

# CONSTRAINTS
# clk is read without its driving cell, because write_timing_model adds
# that cell's delay to every arc and the top would read hold about 25 ps
# too well.
rename set_driving_cell set_driving_cell_ports
proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ne "clk"} {
            lappend ports $port
        }
    }
    set_driving_cell_ports {*}[lrange $args 0 end-1] $ports
}
read_spef $views/bpu_bank_$corner.spef
set ::clock_tree_built 1
source $::env(SDC)

# INSERTION DELAY
source [file join [file dirname [info script]] clock_report.tcl]
report_insertion $corner
set latency [open $views/clock_latency_$corner.txt w]
foreach row [insertion_delay $corner] {
    lassign $row group count low mean high
    puts $latency [format "%-8s %-6s %5d %7.1f %7.1f %7.1f" $corner $group $count $low $mean $high]
}
close $latency
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
puts [format "Corner %s, extracted: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# VIEWS
write_timing_model -library_name bpu_bank_$corner -cell_name bpu_bank $views/bpu_bank_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/bpu_bank.lef
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $views/bpu_bank.v
}
