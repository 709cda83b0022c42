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
# No port is read with its driving cell. On clk and pclk, write_timing_model
# adds that cell's delay to every arc. On the data inputs the constraint
# arcs below are tabled over the pin's transition, which the reader sets
# from its own driver, and the cell would both override that transition
# and add its own delay to every arc.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source constraints/bpu_top.flow.sdc
read_spef $handoff/bpu_top_$corner.spef
puts [format "Corner %s, extracted: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
set clock_ports [get_ports {clk pclk}]
set data_inputs {}
foreach port [all_inputs] {
    if {$port ni $clock_ports} {
        lappend data_inputs $port
    }
}
# Data pin transitions in ps, as for the partition. The clock pins take
# the partition's range too, for want of a figure from the chip's tree.
set arc_slews {10 40 80 140 220 320}
set clock_slews {10 40 80}
set_input_transition [lindex $arc_slews 0] $data_inputs

# CONSTRAINT ARCS
# As for the partition (CONSTRAINT ARCS in flow/views.tcl), each data
# input's setup and hold arcs are timed from the port with every derate,
# for each data and clock pin transition, and checked against the model's
# own arcs before they are rewritten. Each port's delay is 0 from the clock
# that the SDC times it on, pclk for presetn, the APB inputs and scan_in[0],
# clk for the others. A port put on the other clock here stops the session,
# because the SDC's delay has a reference pin, which can't be replaced. The
# two clocks differ in period, so the constants are found for each related
# pin.
set pclk_inputs [get_ports -filter "direction == input" {presetn apb_* scan_in[0]}]
set clk_inputs {}
foreach port $data_inputs {
    if {$port ni $pclk_inputs} {
        lappend clk_inputs $port
    }
}
set_input_delay 0 -clock clk $clk_inputs
set_input_delay 0 -clock pclk $pclk_inputs

# scan_en reaches both clocks under the SDC's exceptions. Into clk its
# setup is a multicycle of nine periods, so its slacks are timed by path to
# clk alone, setup less the eight extra periods, which leaves the model's
# one-cycle constant. Into pclk the SDC bounds its paths by a max delay
# that ignores clock latency, which the model credits, and times no hold
# from clk, so those arcs are kept as write_timing_model wrote them.
set scan_enable [get_ports scan_en]
set scan_enable_offset [expr {8 * [get_property [get_clocks clk] period]}]
set kept_arcs {{scan_en pclk}}
proc path_slack {args} {
    set worst INF
    foreach end [find_timing_paths {*}$args -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "INF" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
proc port_slacks {ports} {
    set slacks [dict create]
    foreach port $ports {
        set name [get_full_name $port]
        foreach {key property} {setup_rise slack_max_rise setup_fall slack_max_fall
                                hold_rise slack_min_rise hold_fall slack_min_fall} {
            dict set slacks $name $key [get_property $port $property]
        }
    }
    foreach {key delay edge} {setup_rise max rise setup_fall max fall hold_rise min rise hold_fall min fall} {
        set slack [path_slack -${edge}_from $::scan_enable -to [get_clocks clk] -path_delay $delay]
        if {$delay eq "max" && $slack ne "INF"} {
            set slack [expr {$slack - $::scan_enable_offset}]
        }
        dict set slacks scan_en $key $slack
    }
    return $slacks
}
set derated [dict create]
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach slew $arc_slews {
        set_input_transition $slew $data_inputs
        dict set derated "$slew $clock_slew" [port_slacks $data_inputs]
    }
}
unset_timing_derate
set_input_transition 0 $clock_ports
set_input_transition [lindex $arc_slews 0] $data_inputs
set nominal [port_slacks $data_inputs]

# VIEWS
write_timing_model -library_name bpu_top_$corner -cell_name bpu_top $handoff/bpu_top_$corner.lib
source [file join [file dirname [info script]] .. model_arcs.tcl]
rewrite_constraint_arcs $handoff/bpu_top_$corner.lib $arc_slews $clock_slews $nominal $derated $kept_arcs
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/bpu_top.lef
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $handoff/bpu_top.v
}
