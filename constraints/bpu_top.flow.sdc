# Sign-off modes set case analysis on scan_en and scan_mode before sourcing
# this file, and shift also sets clock_period and shift_delay. The flow
# leaves scan_en free so that shift paths get hold repair.

if {![info exists clock_period]} {
    set clock_period 1111
}

# CLOCKS
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays and setup take 10%. The
# partitions are read from views written at each corner and keep 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# FLOW SLEW TARGET
# The flow repairs slew to 280 ps, under the library's 320 ps that sign-off
# holds. The scan enable's net in the partition read 223 ps at global
# route and 334 ps once routed and extracted (bank-r8), so the repair that
# counts is the ECO's, on extracted parasitics. The sign-off modes set
# scan_mode and keep the library's limit.
if {![info exists scan_mode]} {
    set_max_transition 280 [current_design]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Scan shift times every port at one delay.
proc budget {delay} {
    if {[info exists ::shift_delay]} {
        return $::shift_delay
    }
    return $delay
}

# CLOCK AND RESET
set_input_delay {*}$core -max [budget 555] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max [budget 555] [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]

# REDIRECT
set redirect [get_ports redirect_*]
set_input_delay {*}$core -max [budget 555] $redirect
set_input_delay {*}$core -min 0 $redirect

# RETIRE UPDATE
set retire [get_ports {retire_valid retire_record0[*] retire_record1[*]}]
set_input_delay {*}$core -max [budget 500] $retire
set_input_delay {*}$core -min 0 $retire
set_output_delay {*}$core -max [budget 500] [get_ports retire_ready]
set_output_delay {*}$core -min 0 [get_ports retire_ready]

# PREDICTION
set_input_delay {*}$core -max [budget 444] [get_ports pred_ready]
set_input_delay {*}$core -min 0 [get_ports pred_ready]
set prediction [get_ports -filter "direction == output" pred_*]
set_output_delay {*}$core -max [budget 444] $prediction
set_output_delay {*}$core -min 0 $prediction

# FETCH DATA BUS
set_input_delay {*}$core -max [budget 444] [get_ports fetch_in*]
set_input_delay {*}$core -min 0 [get_ports fetch_in*]
set_output_delay {*}$core -max [budget 444] [get_ports fetch_out*]
set_output_delay {*}$core -min 0 [get_ports fetch_out*]

# APB
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max [budget 5000] $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max [budget 5000] $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# SCAN
# Chain 0 holds the APB domain and shifts on pclk, so its ports are timed
# against pclk.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports scan_out*]
set scan_inputs [lsearch -all -inline -not -exact $scan_inputs [get_ports scan_in[0]]]
set scan_outputs [lsearch -all -inline -not -exact $scan_outputs [get_ports scan_out[0]]]
set_input_delay {*}$core -max [budget 555] $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max [budget 555] $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_input_delay {*}$apb -max [budget 555] [get_ports scan_in[0]]
set_input_delay {*}$apb -min 0 [get_ports scan_in[0]]
set_output_delay {*}$apb -max [budget 555] [get_ports scan_out[0]]
set_output_delay {*}$apb -min 0 [get_ports scan_out[0]]
# In the flow scan_en is free, and each partition takes half a core period
# for its own enable tree, which leaves the top's wire nothing. scan_en
# only changes between shift cycles at 100 MHz, and both sign-off modes
# hold it constant, so the flow gives its paths the shift period (nine core
# periods) and no hold check. Its paths into the APB flops would otherwise
# take the one-period bound of the clock crossing below, which a more
# specific bound replaces.
if {![info exists scan_mode]} {
    set_multicycle_path -setup 9 -from [get_ports scan_en]
    set_multicycle_path -hold 8 -from [get_ports scan_en]
    set_max_delay -ignore_clock_latency 9999 -from [get_ports scan_en] -to [get_clocks pclk]
}

# CLOCK CROSSINGS
# The APB request and its held address and data cross to clk, and the
# acknowledge and held read data cross back, each behind a two-flop
# synchronizer. Bound both directions to one core period, so that the held
# data settles before the synchronized strobe samples it, and drop hold,
# which means nothing between asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clock_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clock_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The read data held in the core domain drives apb_prdata directly, and is
# stable from before the synchronized acknowledge raises apb_pready. Bound
# it like any pclk path, to one APB period less the port budget.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_ports apb_prdata*] 10000
