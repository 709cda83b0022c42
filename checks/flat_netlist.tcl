set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(FLAT_DB)
set block [ord::get_db_block]

# NET NAMES
# OpenSTA reads a SPEF node named like an instance as that instance's pin, so
# a net that shares its name with a cell (the partition's SRAM clock buffers)
# loses its parasitics. A net named like a port that it does not reach (the
# scan_out ties left behind by stitching) becomes a second driver of that
# port in Verilog. Both are renamed in the copy written here, and each port's
# net then takes the port's name, so that no assign splits it.
foreach net [$block getNets] {
    set name [$net getName]
    set port [$block findBTerm $name]
    if {[$block findInst $name] ne "NULL" || ($port ne "NULL" && [$port getNet] ne $net)} {
        $net rename ${name}_net
    }
}

foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net ne "NULL" && [$net getName] ne [$port getName] && [$block findNet [$port getName]] eq "NULL"} {
        $net rename [$port getName]
    }
}

# NETLIST
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(FLAT_NETLIST)

# PARASITICS
# A routed database is extracted. Before routing, the wires are estimated from
# placement with the clock on M5, as the clock tree stage estimates them.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(FLAT_SPEF)
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
}
set source [open $::env(FLAT_SPEF).source w]
puts $source "[expr {$routed ? "extracted" : "estimated from placement"}] from $::env(FLAT_DB)"
close $source
