# ECO ROUND WITH NEW AND RESIZED CELLS
# eco_cell_patch is used by the top's ECO round (flow/bpu_top/
# eco_round.tcl), whose database flow/bpu_top/eco_route.sh then routes in
# sessions of their own, the touched nets first. eco_cell_round, the patch
# and its detailed route in one session, is used by the reproduction
# script runs/bpu_top/eco_cell_round.tcl. The partition's ECO stage swaps
# threshold voltage only (flow/eco_procs.tcl).
#
# Rerouting only the touched nets failed on bank-r8: the detailed router,
# run on the routed database, assigned tracks to every net again and had
# 426,368 violations at 70% of its first pass. Run again on bank-r9 with 16
# hold buffers, the same round routed clean: 285 violations after the first
# pass, 0 after the eighth, 44 minutes on 6 threads
# (runs/bpu_bank/eco_reroute.rst). On top-r8 it failed again: 1,659,534
# violations after the first pass and a crash
# (runs/bpu_top/eco_cell_round_top_r8.txt). That failure came from an
# extraction in the round's own session, which the top's stage now runs in
# a session of its own (flow/bpu_top/eco_extract.tcl); without it, the
# router rerouted top-r17's 929 touched nets through two passes and then
# stopped on DRT-1231 at a pin of an untouched net
# (runs/bpu_top/eco_touched_top_r17.txt). The top's route step therefore
# destroys the wires around such a pin too and routes again, and routes
# every net from the global router's guides only where that fails.

# Pins over a slew limit at any corner, output ports left out: their slew
# comes from the wire beyond the last cell, which no cell change reaches.
proc eco_slew_pins {report} {
    report_check_types -max_slew -violators > $report
    set file [open $report]
    set text [read $file]
    close $file
    set pins {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        if {[get_pins -quiet $name] ne "" && [lsearch -exact $pins $name] < 0} {
            lappend pins $name
        }
    }
    return $pins
}

# Each signal net's pins, as instance, pin, master and location.
proc eco_net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# A copy of a SPEF file without the nets of the given list, names as the
# database gives them; the name map keeps every entry. Returns the number
# of nets left out.
proc eco_spef_without {spef copy names} {
    set skip [dict create]
    foreach name $names {
        dict set skip [string map {\\ {}} $name] 1
    }
    set in [open $spef]
    set out [open $copy w]
    set map [dict create]
    set in_map 0
    set dropping 0
    set dropped 0
    while {[gets $in line] >= 0} {
        if {$line eq "*NAME_MAP"} {
            set in_map 1
        } elseif {$in_map && [regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
            dict set map $index [string map {\\ {}} $name]
        } elseif {[regexp {^\*D_NET \*([0-9]+) } $line -> index]} {
            set in_map 0
            if {![dict exists $map $index]} {
                error "ECO: $spef names no net *$index"
            }
            if {[dict exists $skip [dict get $map $index]]} {
                set dropping 1
                incr dropped
            }
        }
        if {!$dropping} {
            puts $out $line
        } elseif {$line eq "*END"} {
            set dropping 0
        }
    }
    close $in
    close $out
    return $dropped
}

# A round with new and resized cells on the routed database: every placed
# cell is locked, slew, hold and setup are repaired with the given margins
# (new cells go into free sites, resized ones are legalized in place), the
# wires of every net whose pins changed are destroyed, and the global and
# detailed routers route those nets again around the others. With reroute
# "all", every signal and clock net loses its wires once the global router
# has ended its incremental round, and the detailed router routes the whole
# database again from the global router's guides. fill is the filler list
# of the detailed-route stage, route_args its router arguments. Returns the
# number of nets whose pins changed.
#
# With spef, the extracted parasitics that the session read, the hold and
# setup passes time every net that the slew repair changed or made on
# placement estimates, and every other net on its extracted parasitics.
# Without it (as in top-r13), the repair's new nets had none (EST-0027),
# and a net that lost loads to a new buffer kept its extracted parasitics
# with them: the hold pass read a flop driving its old, heavier net, and
# two scan shift paths behind such buffers read -6.3 ps at FF once
# rerouted (runs/bpu_top/top_back_end.rst).
proc eco_cell_round {block fill hold_margin setup_margin route_args {reroute touched} {spef {}}} {
    if {$reroute ni {touched all}} {
        error "ECO: reroute is touched or all, not $reroute"
    }
    set touched [eco_cell_patch $block $fill $hold_margin $setup_margin $spef]
    if {$reroute eq "all"} {
        eco_destroy_all_wires $block
    }
    detailed_route {*}$route_args
    if {![design_is_routed]} {
        error "ECO: unrouted nets remain after the cell round"
    }
    return [llength $touched]
}

# The round of eco_cell_round up to its detailed route: the repairs, the
# legalization, the touched nets' wires destroyed, the incremental global
# route ended, fill and supply connections. The top's ECO stage writes the
# database here and routes it in sessions of their own
# (flow/bpu_top/eco_route.sh). Returns the names of the nets whose pins
# changed.
proc eco_cell_patch {block fill hold_margin setup_margin {spef {}}} {
    set before [eco_net_pins $block]
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set masters [dict create]
    foreach inst $locked {
        dict set masters [$inst getName] [$inst getMaster]
    }
    global_route -start_incremental
    repair_design -slew_margin 10
    if {$spef ne ""} {
        set changed {}
        set after [eco_net_pins $block]
        dict for {name list} $after {
            if {![dict exists $before $name] || [dict get $before $name] ne $list} {
                lappend changed $name
            }
        }
        estimate_parasitics -placement
        set kept [file rootname $spef]_kept.spef
        set dropped [eco_spef_without $spef $kept $changed]
        foreach corner {slow fast} {
            read_spef -corner $corner $kept
        }
        puts "ECO: [llength $changed] nets changed or made by the slew repair on placement estimates ($dropped of them were extracted), every other net extracted"
    }
    # The hold pass may stop at its buffer limit (RSZ-0060, an error) with
    # the buffers it placed kept; the round then goes on with what it
    # reached, which the stage's timing after the reroute reports.
    if {[catch {repair_hold -hold_margin $hold_margin -max_buffer_percent 2.5} message]} {
        if {![string match *RSZ-0060* $message]} {
            error $message
        }
        puts "ECO: hold repair stopped at its buffer limit ($message)"
    }
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    # A resized cell grows in place and may overlap its neighbour (an
    # AO22x2 over the next AO22x1 in a trial on top-r7), so resized cells
    # are legalized with the new ones.
    set resized 0
    foreach inst $locked {
        if {[$inst getMaster] ne [dict get $masters [$inst getName]]} {
            $inst setPlacementStatus PLACED
            incr resized
        }
    }
    puts "ECO: $resized resized cells free to move"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set touched {}
    dict for {name list} [eco_net_pins $block] {
        if {[dict exists $before $name] && [dict get $before $name] eq $list} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend touched $name
    }
    puts "ECO: [llength $touched] nets with changed pins"
    global_route -end_incremental
    filler_placement -prefix FILL_ $fill
    check_placement -verbose
    global_connect
    return $touched
}

# Every signal and clock net loses its wires; the global router's guides
# stay, and the detailed router routes the whole database from them.
proc eco_destroy_all_wires {block} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "ECO: wires of all $destroyed routed nets destroyed, guides kept"
    return $destroyed
}
