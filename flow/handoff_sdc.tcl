set level $::env(LEVEL)
set mode $::env(MODE)

# LIBRARIES
# All three corners are loaded, so that the register which the port delays
# are counted from lies nearest the mean clock arrival at every corner.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast typical
foreach corner {slow fast typical} cells [list $::env(SLOW_LIBS) $::env(FAST_LIBS) $::env(TYPICAL_LIBS)] {
    foreach lib $cells {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::env(SRAM_LIB)
    if {$level eq "bpu_top"} {
        read_liberty -corner $corner $::env(BANK_VIEWS)/bpu_bank_$corner.lib
    }
}
read_db $::env(INPUT_DB)

# PARASITICS
# The clock arrival comes from the level's own extraction. The kit has one
# set of rules, which serves every corner.
foreach corner {slow fast typical} {
    read_spef -corner $corner $::env(SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
source constraints/$level.$mode.sdc

# OUTPUT
file mkdir [file dirname $::env(OUTPUT)]
write_sdc -no_timestamp $::env(OUTPUT)
