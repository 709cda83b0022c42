# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_name fakeregfile_128x64

# LIBRARIES BY CORNER
# The SRAM has one typical view, which serves both corners under the SDC's
# macro derate.
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} kit_corner {SS FF} {
    foreach vt {LVT SLVT} {
        foreach lib [list \
            asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz \
            asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
            asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz \
            asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib \
            asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz] {
            read_liberty -corner $corner $lib_dir/$lib
        }
    }
    read_liberty -corner $corner $lib_dir/$macro_name.lib
}

# DESIGN
# A stage starts from the database of the stage before it, the floorplan
# from the synthesized netlist.
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
    set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/$macro_name.lef
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
}

# CONSTRAINTS
# A constraint that matches nothing stops the flow.
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA.*} $sdc_messages warning]} {
    error "constraints: $warning"
}

# PARASITIC ESTIMATES
source $platform/setRC.tcl

# FLOW LIMITS
# Scan flops and clock gates may be resized here, unlike in synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
