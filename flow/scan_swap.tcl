source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# FLOP SWAP
# DFFHQN and SDFH both drive QN from their data, so D, CLK and QN keep
# their nets and the swap is exact while SE is low. A flop with a Q output
# or an asynchronous pin has no scan twin in the kit and stops the flow.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} $master_name -> drive vt]} {
        if {[regexp {^(DFF|ASYNC|DHL|DLL)} $master_name]} {
            error "[$inst getName] ($master_name) has no scan twin"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# CLOCK GATE TEST ENABLES
# Synthesis tied each gate's SE low. Shift must open every gate.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
}
puts "Scan swap: $swapped flops, $gates clock gates on scan_en"

write_db $::env(OUTPUT_DB)
