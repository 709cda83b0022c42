source [file join [file dirname [info script]] load.tcl]

# GLOBAL PLACEMENT
# Timing-driven with both corners loaded. The SRAMs are fixed since the
# floorplan.
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

write_db $::env(OUTPUT_DB)
