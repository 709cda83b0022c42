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
# multiple of M5's 24 nm as the kit wants. Over the SRAM row the straps
# stay 0.12 um: there M5 is the only layer that crosses the macros, and
# with wide straps there too the lookup address nets to the four ways
# detoured and read -50.3 ps at the slow corner once extracted. pdngen
# takes one strap width a layer, so the wide parts are added here, to the
# straps and as the pins' boxes, and the M2 to M5 stacks stay where pdngen
# put them.
set vdd_strap_width 0.408
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set narrow [ord::microns_to_dbu 0.12]
set wide [ord::microns_to_dbu $vdd_strap_width]
set halo [ord::microns_to_dbu 1.08]
set sram_x0 1e12
set sram_y0 1e12
set sram_x1 -1e12
set sram_y1 -1e12
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set box [$inst getBBox]
    set sram_x0 [expr {min($sram_x0, [$box xMin] - $halo)}]
    set sram_y0 [expr {min($sram_y0, [$box yMin] - $halo)}]
    set sram_x1 [expr {max($sram_x1, [$box xMax] + $halo)}]
    set sram_y1 [expr {max($sram_y1, [$box yMax] + $halo)}]
}

# Each strap's wide and narrow spans, end to end.
proc strap_spans {x y0 y1} {
    global sram_x0 sram_x1 sram_y0 sram_y1 wide
    if {$x + $wide <= $sram_x0 || $x >= $sram_x1 || $y1 <= $sram_y0 || $y0 >= $sram_y1} {
        return [list [list wide $y0 $y1]]
    }
    set spans {}
    if {$sram_y0 > $y0} {
        lappend spans [list wide $y0 $sram_y0]
    }
    lappend spans [list narrow [expr {max($y0, $sram_y0)}] [expr {min($y1, $sram_y1)}]]
    if {$sram_y1 < $y1} {
        lappend spans [list wide $sram_y1 $y1]
    }
    return $spans
}

set straps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box getDX] == $narrow} {
            lappend straps [list $swire [$box xMin] [$box yMin] [$box yMax]]
        }
    }
}
set narrow_spans 0
foreach strap $straps {
    lassign $strap swire x y0 y1
    foreach span [strap_spans $x $y0 $y1] {
        lassign $span kind from to
        if {$kind eq "wide"} {
            odb::dbSBox_create $swire $m5 $x $from [expr {$x + $wide}] $to STRIPE
        } else {
            incr narrow_spans
        }
    }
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
    foreach span [strap_spans $x $y0 $y1] {
        lassign $span kind from to
        odb::dbBox_create $pin $m5 $x $from [expr {$x + ($kind eq "wide" ? $wide : $narrow)}] $to
    }
}
$pin setPlacementStatus FIRM
if {[llength $straps] != 16 || [llength $pins] != 16} {
    error "VDD straps: found [llength $straps] straps and [llength $pins] pins, expected 16 each"
}
puts "VDD straps widened to $vdd_strap_width um: [llength $straps], $narrow_spans kept narrow over the SRAM row"

write_db $::env(OUTPUT_DB)
