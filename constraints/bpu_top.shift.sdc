# MODE
# Scan shift holds the scan enable high and runs both clocks at 100 MHz,
# with every port budget at 4 ns.
set_case_analysis 1 [get_ports scan_en]
set scan_mode shift
set clock_period 10000
set shift_delay 4000

source [file join [file dirname [info script]] bpu_top.flow.sdc]
