# MODE
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]
set scan_mode func

source [file join [file dirname [info script]] bpu_bank.flow.sdc]
