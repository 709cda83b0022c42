read_db $::env(INPUT_DB)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name {lookup_pc[0]} -layer M5 -pin_size {0.024 0.24} \
    -location [list [expr {[$die xCenter] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -force_to_die_boundary
write_db $::env(OUTPUT_DB)
