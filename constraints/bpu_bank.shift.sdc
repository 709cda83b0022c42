# MODE
# Scan shift holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# EVERY PORT
# Shift has half the 10 ns period on each side of every port. The inputs'
# minimum delays are the functional mode's, because in shift the same top
# registers drive them through the same logic: 100 ps on the lookup inputs,
# which drive the SRAMs' address and enable pins and whose hold the top
# repairs, and 60 ps on the other data inputs. scan_en is held high. Flat
# timing checks them in shift.
set inputs [all_inputs -no_clocks]
set lookup [get_ports {lookup_enable lookup_pc[*] lookup_dir_index[*] lookup_dir_tag[*]}]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -min 60 \
    [get_ports {lookup_free lookup_redirect update_valid update_btb_* update_dir_* rst_n scan_in[*]}]
set_input_delay {*}$outside -min 100 $lookup
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
