read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {item ok detail} {
    global failures
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

# Repair buffers on a net are looked through: this gives every net that
# the given one reaches over buffers alone.
proc through_buffers {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach term [[lindex $found $index] getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend found $next
                }
            }
        }
    }
    return $found
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# UTILIZATION
# Cells, taps and SRAMs over the core, as sign-off counts it. The core is
# sized for 52% on the final layout, and the clock tree, hold buffers and
# later repair are still to come at placement (planned at 12% of the cell
# area, about 4 points). The band is therefore 47 to 53%.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isPlaced] && ![string match FILLER* [$master getName]]} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {$utilization >= 47.0 && $utilization <= 53.0}] [format "%.1f%%, band 47 to 53" $utilization]

# ASPECT
set aspect [expr {double([$die dy]) / [$die dx]}]
verdict aspect [expr {$aspect >= 1.0 && $aspect <= 1.2}] [format "height/width %.3f, planned 1.0 to 1.2" $aspect]

# SRAM ORIENTATION AND ROW
set designed {u_way0 MY u_way1 R0 u_way2 MY u_way3 R0 u_dir MY}
set ok [expr {[llength $macros] == 5}]
set found {}
foreach {name orient} $designed {
    set match {}
    foreach inst $macros {
        if {[regexp "(^|/)$name\[./\]" [$inst getName]]} {
            lappend match $inst
        }
    }
    if {[llength $match] != 1} {
        set ok 0
        lappend found "$name missing"
        continue
    }
    set inst [lindex $match 0]
    set box [$inst getBBox]
    set near_north [expr {[$core yMax] - [$box yMax] < round(0.54 * $dbu)}]
    if {[$inst getOrient] ne $orient || !$near_north || ![$inst isFixed]} {
        set ok 0
    }
    lappend found "$name [$inst getOrient]"
}
verdict sram_orientation $ok [join $found ", "]

# KEEP-OUTS
# Each SRAM carries a halo of at least 1 um, covered by a hard placement
# blockage and free of rows, so that no cell can be legalized into it.
set ok 1
set detail {}
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < $dbu} {
        set ok 0
        lappend detail "[$inst getName] has no halo"
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set b [$blockage getBBox]
        if {![$blockage isSoft] && [$b xMin] <= $x0 && [$b yMin] <= $y0 && [$b xMax] >= $x1 && [$b yMax] >= $y1} {
            set covered 1
        }
    }
    if {!$covered} {
        set ok 0
        lappend detail "[$inst getName] halo without a placement blockage"
    }
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
            set ok 0
            lappend detail "row [$row getName] inside the halo of [$inst getName]"
        }
    }
}
verdict keep_outs $ok [expr {$ok ? "[llength $macros] SRAMs with halos and blockages, no rows inside" : [join [lrange $detail 0 4] "; "]}]

# PINS
# Every signal pin lies on the east edge on M4, and clk is the southernmost.
set ok 1
set detail {}
set lowest {}
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$term getBPins]
    if {![llength $pins]} {
        set ok 0
        lappend detail "[$term getName] unplaced"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne "M4" || [$box xMax] != [$die xMax]} {
                set ok 0
                lappend detail "[$term getName] on $layer at ([expr {[$box xMin] / $dbu}], [expr {[$box yMin] / $dbu}])"
            }
            if {$lowest eq "" || [$box yMin] < [lindex $lowest 1]} {
                set lowest [list [$term getName] [$box yMin]]
            }
        }
    }
}
verdict east_edge_pins $ok [expr {$ok ? "every signal pin on the east edge on M4" : [join [lrange $detail 0 4] "; "]}]
verdict clock_pin_corner [expr {[lindex $lowest 0] eq "clk"}] "southernmost pin [lindex $lowest 0]"

# SCAN CHAINS
# Four chains, each from scan_in[i] through SI and QN to scan_out[i], cover
# every scan flop once. Scan flops and clock gates take SE from scan_en.
set enable_nets [through_buffers [[$block findBTerm scan_en] getNet]]
set scan_flops {}
set ok 1
set detail {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master]} {
        set ok 0
        lappend detail "[$inst getName] not swapped"
    }
    if {[string match SDFH* $master] || [string match ICG* $master]} {
        if {[[$inst findITerm SE] getNet] ni $enable_nets} {
            set ok 0
            lappend detail "[$inst getName] SE not on scan_en"
        }
    }
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
    }
}
set visited [dict create]
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set end [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    while {$net ne "NULL"} {
        set reached [through_buffers $net]
        if {$end in $reached} {
            break
        }
        set next {}
        foreach reached_net $reached {
            foreach term [$reached_net getITerms] {
                if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
                    lappend next [$term getInst]
                }
            }
        }
        if {[llength $next] != 1 || [dict exists $visited [lindex $next 0]]} {
            set net NULL
            break
        }
        set flop [lindex $next 0]
        dict set visited $flop 1
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    if {$net eq "NULL" || $length == 0} {
        set ok 0
        lappend detail "chain $chain broken after $length flops"
    }
    lappend lengths $length
}
if {[dict size $visited] != [llength $scan_flops]} {
    set ok 0
    lappend detail "[expr {[llength $scan_flops] - [dict size $visited]}] scan flops on no chain"
}
verdict scan_chains $ok [expr {$ok ? "lengths [join $lengths {, }] of [llength $scan_flops] flops" : [join [lrange $detail 0 4] "; "]}]

# ROUTING LAYERS
# The flow routes on M2 to M5, and nothing in the database lies above M5.
set max_layer [[[$block getTech] findLayer M5] getRoutingLevel]
set ok [expr {[info exists ::env(MAX_ROUTING_LAYER)] && $::env(MAX_ROUTING_LAYER) eq "M5"}]
set detail [list "flow setting [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : {missing}}]"]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_layer} {
                set ok 0
                lappend detail "[$net getName] on [$layer getName]"
            }
        }
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $max_layer} {
                set ok 0
                lappend detail "[$term getName] pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict routing_layers $ok [join [lrange $detail 0 4] "; "]

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
