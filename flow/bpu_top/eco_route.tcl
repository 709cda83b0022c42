set previous eco_round
source flow/bpu_top/open.tcl
source flow/eco_cells.tcl

# ECO ROUTE ATTEMPT
# One detailed route of the ECO round's database (flow/bpu_top/
# eco_round.tcl), in a session of its own; flow/bpu_top/eco_route.sh runs
# the attempts. ECO_REROUTE is "touched" or "all":
# - touched: the round has already destroyed the wires of the nets whose
#   pins changed. Where an earlier attempt stopped on DRT-1231 (a pin of a
#   net that the round had not touched, which the router ripped up and then
#   found no access point for; runs/bpu_top/eco_touched_top_r17.txt), the
#   file ECO_PINS names those pins: the nets of each such pin's cell and of
#   every cell within ECO_NEIGHBOUR_UM of it lose their wires too, so that
#   the router treats them as nets to route from the start.
# - all: every signal and clock net loses its wires, guides kept, and the
#   whole database is routed again.
# Writes eco_route.odb and, from the router, eco_drc.rpt.
set block [ord::get_db_block]
set mode $::env(ECO_REROUTE)
if {$mode ni {touched all}} {
    error "ECO route: ECO_REROUTE is touched or all, not $mode"
}
set_routing_layers -signal M2-M7 -clock M4-M5

# The ITerm of a pin name as the router prints it (instance/terminal),
# with or without the escapes that the database keeps before brackets.
proc eco_find_iterm {block name} {
    set slash [string last / $name]
    if {$slash < 0} {
        error "ECO route: $name is not instance/terminal"
    }
    set term [string range $name [expr {$slash + 1}] end]
    set base [string range $name 0 [expr {$slash - 1}]]
    foreach candidate [list $base [string map {\\ {}} $base] \
                           [string map {[ \\[ ] \\]} [string map {\\ {}} $base]]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm $term]
            if {$iterm ne "NULL"} {
                return $iterm
            }
        }
    }
    error "ECO route: no pin $name in the database"
}

proc eco_signal_net {net} {
    return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

file delete $top_dir/eco_drc.rpt
set round [open $top_dir/eco_round.nets]
set first [gets $round]
close $round
if {$first ni {"# round" "# no round"}} {
    error "ECO route: eco_round.nets starts with '$first'"
}
if {$first eq "# no round"} {
    puts "ECO route: no cell round, routed wires kept"
    write_db $top_dir/eco_route.odb
    exit
}

if {$mode eq "all"} {
    eco_destroy_all_wires $block
} else {
    set names {}
    if {[info exists ::env(ECO_PINS)] && [file exists $::env(ECO_PINS)]} {
        set file [open $::env(ECO_PINS)]
        foreach line [split [read $file] \n] {
            if {[string trim $line] ne ""} {
                lappend names [string trim $line]
            }
        }
        close $file
    }
    set reach [expr {round($::env(ECO_NEIGHBOUR_UM) * [$block getDefUnits])}]
    set nets [dict create]
    foreach name $names {
        set iterm [eco_find_iterm $block $name]
        set box [[$iterm getInst] getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        set cells 0
        foreach inst [$block getInsts] {
            set other [$inst getBBox]
            if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
                continue
            }
            incr cells
            foreach other_iterm [$inst getITerms] {
                set net [$other_iterm getNet]
                if {[eco_signal_net $net]} {
                    dict set nets [$net getName] $net
                }
            }
        }
        set net [$iterm getNet]
        puts "ECO route: pin $name on net [expr {$net eq "NULL" ? "none" : [$net getName]}], $cells cells within $::env(ECO_NEIGHBOUR_UM) um of its cell"
    }
    set destroyed 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "ECO route: [llength $names] pins from earlier attempts, wires of $destroyed more nets destroyed"
}

detailed_route -output_drc $top_dir/eco_drc.rpt -droute_end_iter 24 -verbose 1
if {![design_is_routed]} {
    error "ECO route: unrouted nets remain after the cell round"
}
set markers 0
if {[file exists $top_dir/eco_drc.rpt]} {
    set report [open $top_dir/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "ECO detailed route ($mode): $markers violations"
write_db $top_dir/eco_route.odb
