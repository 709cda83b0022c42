set failures 0
set level cells

proc verdict {item figure ok {reason ""}} {
    global failures level
    set item ${level}_$item
    if {$ok} {
        puts "PASS $item $figure"
    } else {
        puts "FAIL $item $figure $reason"
        incr failures
    }
}

proc finish {} {
    global failures
    exit [expr {$failures ? 1 : 0}]
}

proc area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# DATABASE
if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
    verdict database none 0 "no readable database in CHECK_DB"
    finish
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
    verdict database none 0 "$::env(CHECK_DB) unreadable: $message"
    finish
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set level [$block getName]
puts "Database $::env(CHECK_DB), block $level"

# CELL CENSUS
# Taps, fill and decap are left out of the cell counts, as sign-off counts
# cell area. Hold buffers keep the names that repair_timing -hold gives
# them.
set cells 0
set slvt 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set used_area 0.0
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend blocks $inst
        set used_area [expr {$used_area + [area $master]}]
        continue
    }
    # Decap goes in with the filler into all the space left before
    # detailed route, so it counts as fill here, as it does in the flow's
    # own utilization figure.
    if {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    set used_area [expr {$used_area + [area $master]}]
    if {[string match TAPCELL* $name]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [area $master]}]
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
    # Repair names a hold buffer inside a module after the module too.
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + [area $master]}]
    }
}
if {$cells == 0} {
    verdict cells 0 0 "no standard cells in $level"
    finish
}
puts [format "Standard cells %d, %.1f um2, of which SLVT %d and hold buffers %d (%.1f um2)" \
    $cells [expr {$cell_area / $dbu / $dbu}] $slvt $hold_cells [expr {$hold_area / $dbu / $dbu}]]

# SLVT AND HOLD SHARES
set slvt_pct [expr {100.0 * $slvt / $cells}]
verdict slvt_share [format %.1f%% $slvt_pct] [expr {$slvt_pct <= 32.0}] "over 32% of cells"
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
verdict hold_area [format %.2f%% $hold_pct] [expr {$hold_pct < 10.0}] "not under 10% of standard-cell area"

# PARTITION FLOORPLAN
# Utilization counts every cell but fill and decap, and the SRAMs, over
# the core. The
# core is sized at floorplan from the netlist and an estimate of 12% cell
# growth for the clock tree and repair, about four points of utilization. We
# accept half of that estimate going astray, so 50 to 54%.
if {$level eq "bpu_bank"} {
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $used_area / ([$core dx] * double([$core dy]))}]
    verdict utilization [format %.2f%% $utilization] [expr {$utilization >= 50.0 && $utilization <= 54.0}] \
        "outside 52% +/- 2 points"
    set die [$block getDieArea]
    set aspect [expr {double([$die dy]) / [$die dx]}]
    verdict aspect [format %.3f $aspect] [expr {$aspect >= 1.0 && $aspect <= 1.2}] "height/width outside 1.0 to 1.2"
    finish
}

# TOP OUTLINE
# The die is set on the site and row grid, which moves the ratio by far less
# than the 0.5% allowed.
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect [format %.4f $aspect] [expr {abs($aspect - 2.0) <= 0.01}] "width/height not 2:1 within 0.5%"

# CHANNELS
# A channel is the gap between two partitions that face each other with no
# SRAM in it. The center column holds the top's SRAMs and is not a channel.
set partitions {}
set srams {}
foreach inst $blocks {
    if {[[$inst getMaster] getName] eq "bpu_bank"} {
        lappend partitions $inst
    } else {
        lappend srams $inst
    }
}
if {[llength $partitions] != 4} {
    verdict channels none 0 "found [llength $partitions] partitions, expected 4"
    finish
}
set channels 0
foreach first $partitions {
    foreach second [lrange $partitions [expr {[lsearch $partitions $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
        set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
        if {$x_overlap > 0 && $y_overlap <= 0} {
            set gap [expr {-$y_overlap}]
            set box [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
                [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
        } elseif {$y_overlap > 0 && $x_overlap <= 0} {
            set gap [expr {-$x_overlap}]
            set box [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
                [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
        } else {
            continue
        }
        lassign $box x0 y0 x1 y1
        set column 0
        foreach sram $srams {
            set s [$sram getBBox]
            if {[$s xMin] < $x1 && [$s xMax] > $x0 && [$s yMin] < $y1 && [$s yMax] > $y0} {
                set column 1
            }
        }
        if {$column} {
            continue
        }
        incr channels
        set width [expr {$gap / $dbu}]
        verdict channel_[$first getName]_[$second getName] [format %.2fum $width] [expr {$width <= 12.0}] "wider than 12 um"
    }
}
if {$channels == 0} {
    verdict channels 0 0 "no channel between partitions found"
}
finish
