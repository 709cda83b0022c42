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
# No port is read with its driving cell. On clk, write_timing_model adds
# that cell's delay to every arc, and the top would read hold about 25 ps
# too well. On the data inputs the constraint arcs below are timed over a
# range of input transitions, which a driving cell would override.
proc set_driving_cell {args} {}
read_spef $views/bpu_bank_$corner.spef
set ::clock_tree_built 1
source $::env(SDC)
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
# Data pin transitions, in ps, over which the constraint arcs are tabled,
# from a driver beside the pin to the library's 320 ps limit, and clock pin
# transitions, over what the top's partition branch delivers (52 ps at SS
# and 59 ps at FF in top-r7).
set arc_slews {10 40 80 140 220 320}
set clock_slews {10 40 80}
set_input_transition [lindex $arc_slews 0] $data_inputs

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

# CONSTRAINT ARCS
# write_timing_model times the data inputs' setup and hold arcs without
# the SDC's derates, and writes each as one figure at the slew that the
# session gives the port. On bank-r9's slow view the arc of lookup_pc[8]
# read -42.2 ps with or without the derates and -19.2 ps timed with them,
# and flat timing of top-r7 with bank-r9 found the lookup address into
# u_bank2's way SRAMs 34 ps worse than the top's sign-off through that
# view (-23.0 against +11.1 ps): the derates, and a 152 ps transition at
# the pin against the view's sharp one. Each arc is therefore timed here
# from its port with every derate, for each transition in arc_slews: with
# the port's delay at 0 from clk, and for each transition in clock_slews at
# the clock pin, which moves the partition's own clock, a setup arc is the period less the setup
# uncertainty less the port's setup slack, and a hold arc is the port's
# hold slack negated, less the hold uncertainty. The model's own arcs,
# timed the same way without derates and with an ideal clock pin (as
# write_timing_model times them), give the two constants, and must
# agree with them within 0.5 ps on every port, or the view is not written.
set_input_delay 0 -clock clk $data_inputs
proc port_slacks {ports} {
    set slacks [dict create]
    foreach port $ports {
        set name [get_full_name $port]
        foreach {key property} {setup_rise slack_max_rise setup_fall slack_max_fall
                                hold_rise slack_min_rise hold_fall slack_min_fall} {
            dict set slacks $name $key [get_property $port $property]
        }
    }
    return $slacks
}
set derated [dict create]
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    foreach slew $arc_slews {
        set_input_transition $slew $data_inputs
        dict set derated "$slew $clock_slew" [port_slacks $data_inputs]
    }
}
unset_timing_derate
set_input_transition 0 [get_ports clk]
set_input_transition [lindex $arc_slews 0] $data_inputs
set nominal [port_slacks $data_inputs]

# VIEWS
write_timing_model -library_name bpu_bank_$corner -cell_name bpu_bank $views/bpu_bank_$corner.lib
source [file join [file dirname [info script]] model_arcs.tcl]
rewrite_constraint_arcs $views/bpu_bank_$corner.lib $arc_slews $clock_slews $nominal $derated
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/bpu_bank.lef
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $views/bpu_bank.v
}
