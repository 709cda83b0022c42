source [file join [file dirname [info script]] load.tcl]

estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs

# ELECTRICAL AND SETUP REPAIR
# Both corners are loaded, so repair sees slow setup and fast slews alike.
# Setup is repaired to 10 ps of margin, which legalization would otherwise
# take back. Hold waits for the clock tree.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

write_db $::env(OUTPUT_DB)
