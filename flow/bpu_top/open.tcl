# LIBRARIES BY CORNER
# Setup is repaired at the slow corner and hold at the fast one. The SRAM
# has one typical view, which serves both under the SDC's macro derate.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} cells [list $::env(SLOW_LIBS) $::env(FAST_LIBS)] \
    bank [list $::env(BANK_SLOW) $::env(BANK_FAST)] {
    foreach lib $cells {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::env(SRAM_LIB)
    read_liberty -corner $corner $bank
}

# DATABASE
set top_dir $::env(TOP_DIR)
if {[info exists previous]} {
    read_db $top_dir/$previous.odb
} else {
    read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
    foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEF) $::env(BANK_LEF)] {
        read_lef $lef
    }
    read_verilog $top_dir/synth.v
    link_design bpu_top
}

# CELLS KEPT OUT OF REPAIR
# The same list as synthesis. DFFHQx4 has no scan twin.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]

# HOLD REPAIR
# Hold repair alone may use the LVT delay cells, which the list above bars
# with the other xp67 cells. From top-r12's tree database it then placed
# 1,080 HB4xp67 (110.2 um2) where BUFx2 took 2,196 (160.1 um2), with equal
# slack at both corners.
proc repair_hold {args} {
    unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
    set status [catch {repair_timing -hold {*}$args} message options]
    set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
    return -options $options $message
}

# CONSTRAINTS AND PARASITICS
read_sdc constraints/bpu_top.flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
