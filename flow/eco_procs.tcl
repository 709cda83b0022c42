# ECO ON THE ROUTED DATABASE
# Procedures shared by both levels' ECO stages. The ECO changes only the
# threshold voltage of cells: an LVT cell and its SLVT twin have the same
# outline and pin shapes, so every wire stays as detailed route left it
# and the database needs no new routing.
#
# A round that also inserts and moves cells and reroutes only the touched
# nets was tried first on the partition (bank-r8). The detailed router, run
# on the routed database, assigned tracks to every net again and had
# 426,368 violations at 70% of its first pass, so that round was dropped.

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

proc eco_masters {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# The flavour-free name of an ASAP7 cell: BUFx4_ASAP7_75t_SL is BUFx4.
proc eco_base {master} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
    return $base
}

# Setup repair by threshold swaps alone. The session's own database takes
# the swaps and loses the touched nets' wires to the global router's
# callbacks, so it is never written. Returns the list of swaps, each an
# instance and its new master. A change of size that the repair makes as
# well is undone here and left out.
proc eco_vt_swaps {block} {
    set before [eco_masters $block]
    # The repair's callbacks need the global router's grid.
    global_route -start_incremental
    repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin 5 -repair_tns 100
    set swaps {}
    set undone 0
    dict for {name master} [eco_masters $block] {
        if {![dict exists $before $name]} {
            error "ECO: repair added $name, which a threshold swap cannot"
        }
        set old [dict get $before $name]
        if {$old eq $master} {
            continue
        }
        if {[eco_base $old] eq [eco_base $master]} {
            lappend swaps [list $name $master]
        } else {
            set inst [$block findInst $name]
            $inst swapMaster [[ord::get_db] findMaster $old]
            incr undone
        }
    }
    puts "ECO: [llength $swaps] threshold swaps, $undone changes of size undone"
    return $swaps
}

# Apply the swaps to a fresh copy of the routed database, which no tool
# watches, and write it.
proc eco_apply {input output swaps} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $input
    set block [[$db getChip] getBlock]
    foreach swap $swaps {
        lassign $swap name master
        set inst [$block findInst $name]
        set new [$db findMaster $master]
        if {$inst eq "NULL" || $new eq "NULL"} {
            error "ECO: cannot swap $name to $master"
        }
        $inst swapMaster $new
    }
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
            incr unrouted
        }
    }
    if {$unrouted} {
        error "ECO: $unrouted nets without wires in the patched database"
    }
    odb::write_db $db $output
}

# Slew repair by threshold swaps alone: the LVT driver of every net with a
# pin over its slew limit, at any corner, becomes its SLVT twin, which
# drives harder. report is a scratch file. Returns the swaps, as
# eco_vt_swaps does.
proc eco_slew_swaps {block report} {
    report_check_types -max_slew -violators > $report
    set file [open $report]
    set text [read $file]
    close $file
    set drivers {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            error "ECO: cannot find the pin $name of the slew report"
        }
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set inst [[sta::sta_to_db_pin $driver] getInst]
            if {[lsearch -exact $drivers $inst] < 0} {
                lappend drivers $inst
            }
        }
    }
    set swaps {}
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
            continue
        }
        set new [[ord::get_db] findMaster $twin]
        if {$new eq "NULL"} {
            continue
        }
        $inst swapMaster $new
        lappend swaps [list [$inst getName] $twin]
    }
    puts "ECO: [llength $swaps] slew drivers swapped to SLVT"
    return $swaps
}
