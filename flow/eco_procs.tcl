# ECO ON THE ROUTED DATABASE
# Procedures shared by both levels' ECO stages. A round times the routed
# database on its own extracted parasitics, repairs setup and hold, places
# the new and resized cells, and reroutes only the nets whose pins were
# added, removed or moved; every other wire stays as detailed route left it.

# Every signal net's pins with their places, so that a net whose pins
# changed in any way can be found after the edit.
proc eco_net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            lappend list [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] $x $y [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend list [list PIN [$bterm getName]]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# Worst setup and hold slack of both corners, in ps.
proc eco_slack {label} {
    set setup [sta::worst_slack -max -corner slow]
    set hold [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
    puts [format "ECO %s: setup WNS %.1f ps (slow), TNS %.1f ps, hold WNS %.1f ps" $label \
        $setup [sta::total_negative_slack -max -corner slow] $hold]
    return [list $setup $hold]
}

# Extract the routed database and read the parasitics into both corners.
proc eco_extract {rules spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# One round of repair. fill is the filler list of the level; route_args
# the detailed router's layer and report arguments, dp_args the detailed
# placer's. Returns the number of nets rerouted.
proc eco_round {block fill route_args {dp_args {}}} {
    set before [eco_net_pins $block]
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 5 -repair_tns 100
    repair_timing -hold -hold_margin 5 -max_buffer_percent 2
    detailed_placement {*}$dp_args
    check_placement -verbose
    set after [eco_net_pins $block]
    set touched 0
    dict for {name list} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $list} {
            continue
        }
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "ECO: $touched nets to reroute"
    global_route -end_incremental
    filler_placement -prefix FILL_ $fill
    global_connect
    detailed_route {*}$route_args
    if {![design_is_routed]} {
        error "ECO detailed route: unrouted nets remain"
    }
    return $touched
}

# Violations in a detailed route's report.
proc eco_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $markers
}
