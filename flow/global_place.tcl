source [file join [file dirname [info script]] load.tcl]

# GLOBAL PLACEMENT
# Timing-driven with both corners loaded; the SRAMs stay where the
# floorplan put them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

write_db $::env(OUTPUT_DB)
