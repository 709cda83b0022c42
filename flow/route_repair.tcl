source [file join [file dirname [info script]] load.tcl]

set reports [file dirname $::env(OUTPUT_DB)]
set block [ord::get_db_block]

# MARKER REPAIR
# The detailed router can end with a marker that none of its passes mends,
# on a net that it led into the 0.1 um M4 strip between an SRAM's edge and
# its obstruction (bank-r15, bank-r16). Each round destroys the wires of
# every net that a marker names and of every net on a cell within 1.5 um
# of it (on an SRAM, of every pin within 1.5 um), keeps their guides, and
# routes them again around the rest. With its neighbours' wires gone the
# router can move them aside, which the full route's later passes did not.
proc marker_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

proc marker_nets {block report radius} {
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
        lappend nets $name
    }
    set number {(-?[0-9.]+)}
    set pattern "bbox = \\($number, $number\\) - \\($number, $number\\)"
    foreach {all x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
        set left [expr {[ord::microns_to_dbu $x0] - $radius}]
        set bottom [expr {[ord::microns_to_dbu $y0] - $radius}]
        set right [expr {[ord::microns_to_dbu $x1] + $radius}]
        set top [expr {[ord::microns_to_dbu $y1] + $radius}]
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[[$inst getMaster] isBlock]} {
                    set box [$iterm getBBox]
                    if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} {
                        continue
                    }
                }
                lappend nets [$net getName]
            }
        }
    }
    return [lsort -unique $nets]
}

set_routing_layers -signal M2-M5 -clock M4-M5
set report $reports/route_drc.rpt
set markers [marker_count $report]
puts "Marker repair: $markers violations from detailed route"
set round 0
while {$markers > 0 && $round < 3} {
    incr round
    set nets [marker_nets $block $report [ord::microns_to_dbu 1.5]]
    if {[llength $nets] == 0} {
        error "marker repair: $markers violations name no net ($report)"
    }
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "Marker repair round $round: [llength $nets] nets rerouted: $nets"
    set report $reports/route_repair_drc_$round.rpt
    file delete $report
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    if {![design_is_routed]} {
        error "marker repair: unrouted nets remain"
    }
    set markers [marker_count $report]
    puts "Marker repair round $round: $markers violations"
}
if {[file exists $report]} {
    file copy -force $report $reports/route_repair_drc.rpt
} else {
    close [open $reports/route_repair_drc.rpt w]
}

write_db $::env(OUTPUT_DB)
if {$markers} {
    puts "WARNING: $markers violations remain after marker repair, see $reports/route_repair_drc.rpt"
}
