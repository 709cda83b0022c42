# MODE
# Scan shift holds the scan enable high and runs the clock at 100 MHz.
set_case_analysis 1 [get_ports scan_en]
set clock_period 10000

source [file join [file dirname [info script]] bpu_bank.flow.sdc]
