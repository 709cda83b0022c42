source [file join [file dirname [info script]] .. load.tcl]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M1 and M2 follow the rails. The M5 straps cross the whole block and are
# its supply pins, which the top joins from above.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The SRAM supply pins are M4 stripes across the macro. The block's M5
# straps run on over each macro and tie them in.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# WIDER VDD PINS
# The top joins this block's current to the supply pins on the row through
# the block's centre, and its VDD stacks land 3.036 um from that row (the
# top's VSS M8 strap lies on the row itself). Along 0.12 um pins that
# distance took 20 mV of the top's 33.5 mV VDD drop (top-r12), so each VDD
# strap grows on its east side, away from the VSS strap, to an odd
# multiple of M5's 24 nm as the kit wants. pdngen takes one strap width a
# layer, so strap and pin are redrawn here as one wider box each, and the
# M2 to M5 stacks stay where pdngen put them.
set vdd_strap_width 0.408
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set narrow [ord::microns_to_dbu 0.12]
set wide [ord::microns_to_dbu $vdd_strap_width]
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box getDX] == $narrow} {
            lappend straps [list $swire $box [$box xMin] [$box yMin] [$box yMax]]
        }
    }
}
foreach strap $straps {
    lassign $strap swire box x y0 y1
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $m5 $x $y0 [expr {$x + $wide}] $y1 STRIPE
}
set port [$block findBTerm VDD]
set pins {}
foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
        if {[$box getTechLayer] ne $m5 || [$box getDX] != $narrow} {
            error "VDD pin: a box on [[$box getTechLayer] getName], [$box getDX] wide"
        }
        lappend pins [list [$box xMin] [$box yMin] [$box yMax]]
    }
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
foreach entry $pins {
    lassign $entry x y0 y1
    odb::dbBox_create $pin $m5 $x $y0 [expr {$x + $wide}] $y1
}
$pin setPlacementStatus FIRM
if {[llength $straps] != 16 || [llength $pins] != 16} {
    error "VDD straps: redrew [llength $straps] straps and [llength $pins] pins, expected 16 each"
}
puts "VDD straps and pins redrawn at $vdd_strap_width um: [llength $straps]"

write_db $::env(OUTPUT_DB)
