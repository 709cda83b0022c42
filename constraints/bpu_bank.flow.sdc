# The flow leaves scan_en free so that shift paths get hold repair. The
# functional mode sets its case analysis and then sources this file.

# CLOCK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays and setup take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# FLOW SLEW TARGET
# The flow repairs slew to 280 ps, under the library's 320 ps that sign-off
# holds. The scan enable's net in the partition read 223 ps at global
# route and 334 ps once routed and extracted (bank-r8). The sign-off modes
# set scan_mode and keep the library's limit.
if {![info exists scan_mode]} {
    set_max_transition 280 [current_design]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half_period 555.5

# BUDGETS
# The S2 loop runs from a result flop through the top's select into the
# SRAMs of every partition in one cycle, and is shared as follows.
#
#   loop share                               loop   lookup in   result out
#   result flop to pin                        100                  100
#   top, pin to pin                           520
#   pin to SRAM address, setup derated 10%    190      190
#   data OCV, 5% of 810                        40        8            5
#   clock OCV and loop skew, flat check only   63
#   setup uncertainty                          27       27           27
#   margin                                    171       40           30
#   budget inside the partition                        265          162
#   port delay (1111 less the budget)                  846          949
#
# The lookup minimum is the top's measured minimum, 108 ps at the fast
# corner in flat timing of the placed top after its clock tree, less 8 ps.
# Hold into the SRAMs is then repaired in the top, and the partition keeps
# no hold buffers on the loop.
#
#   other ports                    max       min   reason
#   update_ready out               784       0     from registers alone, 300 inside the partition
#   update_ in                     650       60    the top waits for every bank's ready, 350 after it
#   lookup_free, lookup_redirect   300       60    top register, 60 clock to Q and 200 of wire
#   rst_n                          200       60    top reset register and its buffered net
#   scan_en, scan_in               half      60    top port or chain flop
#   scan_out                       half      0     next chain flop in the top

# LOOKUP FROM THE TOP
set lookup [get_ports {lookup_enable lookup_pc[*] lookup_dir_index[*] lookup_dir_tag[*]}]
set_input_delay {*}$outside -max 846 $lookup
set_input_delay {*}$outside -min 100 $lookup
set lookup_control [get_ports {lookup_free lookup_redirect}]
set_input_delay {*}$outside -max 300 $lookup_control
set_input_delay {*}$outside -min 60 $lookup_control

# RESULT TO THE TOP
set result [get_ports result_*]
set_output_delay {*}$outside -max 949 $result
set_output_delay {*}$outside -min 0 $result

# UPDATE FROM THE TOP
set update [get_ports {update_valid update_btb_* update_dir_*}]
set_input_delay {*}$outside -max 650 $update
set_input_delay {*}$outside -min 60 $update
set_output_delay {*}$outside -max 784 [get_ports update_ready]
set_output_delay {*}$outside -min 0 [get_ports update_ready]

# RESET AND SCAN
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min 60 [get_ports rst_n]
set control [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $half_period $control
set_input_delay {*}$outside -min 60 $control
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
