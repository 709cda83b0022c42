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
# strap is 0.408 um wide, an odd multiple of M5's 24 nm as the kit wants,
# grown on its east side, away from the VSS strap. Over the SRAM row the
# straps stay 0.12 um: there M5 is the only layer that crosses the macros,
# and with wide straps there too the lookup address nets to the four ways
# detoured and read -50.3 ps at the slow corner once extracted.
#
# M5 may not bend, so a strap that crosses the SRAM row is two rectangles,
# a wide one below and a narrow one above, 48 nm apart at the VSS rail
# between its second and third highest rail stacks. The narrow part keeps
# two rail stacks, which join it to the block's grid, and the top's M8
# stacks over the SRAM row feed it as a pin of its own. pdngen takes one
# strap width a layer, so the straps and the pins' boxes are redrawn here,
# and the M2 to M5 stacks stay where pdngen put them.
set vdd_strap_width 0.408
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set narrow [ord::microns_to_dbu 0.12]
set wide [ord::microns_to_dbu $vdd_strap_width]
set gap [ord::microns_to_dbu 0.048]
set halo [ord::microns_to_dbu 1.08]
set sram_x0 1e12
set sram_y0 1e12
set sram_x1 -1e12
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set box [$inst getBBox]
    set sram_x0 [expr {min($sram_x0, [$box xMin] - $halo)}]
    set sram_y0 [expr {min($sram_y0, [$box yMin] - $halo)}]
    set sram_x1 [expr {max($sram_x1, [$box xMax] + $halo)}]
}

# Straps and their rail stacks
set vdd [$block findNet VDD]
set straps {}
set stacks {}
foreach swire [$vdd getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[[$via getTopLayer] getName] eq "M5"} {
                lappend stacks [list [$box xMin] [$box yMin] [$box yMax]]
            }
        } elseif {[$box getTechLayer] eq $m5 && [$box getDX] == $narrow} {
            lappend straps [list $swire $box]
        }
    }
}
if {[llength $straps] != 16} {
    error "VDD straps: found [llength $straps], expected 16"
}

set shapes {}
set split 0
foreach strap $straps {
    lassign $strap swire box
    set x [$box xMin]
    set y0 [$box yMin]
    set y1 [$box yMax]
    odb::dbSBox_destroy $box
    if {$x + $wide <= $sram_x0 || $x >= $sram_x1 || $y1 <= $sram_y0} {
        lappend shapes [list $swire $x $y0 [expr {$x + $wide}] $y1]
        continue
    }
    set below {}
    foreach stack $stacks {
        lassign $stack stack_x stack_y0 stack_y1
        if {$stack_x >= $x && $stack_x < $x + $narrow && $stack_y1 < $sram_y0} {
            lappend below [list $stack_y0 $stack_y1]
        }
    }
    set below [lsort -integer -decreasing -index 0 $below]
    if {[llength $below] < 3} {
        error "VDD strap at $x: [llength $below] rail stacks under the SRAM row"
    }
    set middle [expr {([lindex $below 2 1] + [lindex $below 1 0]) / 2}]
    set cut_low [expr {$middle - $gap / 2}]
    set cut_high [expr {$middle + $gap / 2}]
    lappend shapes [list $swire $x $y0 [expr {$x + $wide}] $cut_low]
    lappend shapes [list $swire $x $cut_high [expr {$x + $narrow}] $y1]
    incr split
}
foreach shape $shapes {
    lassign $shape swire x0 y0 x1 y1
    odb::dbSBox_create $swire $m5 $x0 $y0 $x1 $y1 STRIPE
}

# Pins on the same rectangles
set port [$block findBTerm VDD]
foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
foreach shape $shapes {
    lassign $shape swire x0 y0 x1 y1
    odb::dbBox_create $pin $m5 $x0 $y0 $x1 $y1
}
$pin setPlacementStatus FIRM
# Every stack must still end inside an M5 rectangle
set orphans 0
foreach swire [$vdd getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia]} {
            continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
            set via [$box getTechVia]
        }
        if {[[$via getTopLayer] getName] ne "M5"} {
            continue
        }
        set inside 0
        foreach shape $shapes {
            lassign $shape swire x0 y0 x1 y1
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            incr orphans
        }
    }
}
if {$orphans > 0} {
    error "VDD straps: $orphans vias to M5 lie outside the redrawn straps"
}
puts "VDD straps widened to $vdd_strap_width um: [llength $straps], $split of them split under the SRAM row"

# RAIL STACK PADS
source [file join [file dirname [info script]] .. via_pads.tcl]
grow_via_pads $block

write_db $::env(OUTPUT_DB)
