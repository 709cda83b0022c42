set previous eco
source flow/bpu_top/open.tcl
source flow/eco_procs.tcl

# SLEW SWAPS ON THE REROUTED DATABASE
# Extraction of the rerouted database still reads some cell pins over the
# flow's 280 ps. The worst sit on constant nets: bits 15 to 4 of
# update_dir_mask are tied high, and one BUFx2 in u_retire drives each of
# them over some 200 um to both column-edge repeaters (367 ps in top-r9).
# repair_design passes over such a buffer, since no timing path runs
# through it. Here the driver of every such cell pin becomes its SLVT
# twin, which has the same outline and pins, so no wire moves. Output
# ports are left out: their slew is the wire beyond the last buffer, and
# sign-off judges cell pins.
set block [ord::get_db_block]
eco_extract $::env(PLATFORM_DIR)/rcx_patterns.rules $top_dir/eco_slew.spef
set ::clock_tree_built 1
source constraints/bpu_top.flow.sdc
eco_slack before

report_check_types -max_slew -violators > $top_dir/eco_slew_before.rpt
set report [open $top_dir/eco_slew_before.rpt]
set text [read $report]
close $report
set drivers {}
set driver_pins [dict create]
set pins 0
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        if {[get_ports -quiet $name] eq ""} {
            error "ECO: cannot find $name of the slew report"
        }
        continue
    }
    incr pins
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set inst [[sta::sta_to_db_pin $driver] getInst]
        if {[lsearch -exact $drivers $inst] < 0} {
            lappend drivers $inst
            dict set driver_pins [$inst getName] $driver
        }
    }
}
puts "ECO: $pins cell pins over the flow's slew limit, [llength $drivers] drivers"

# A faster clock to output eats hold on the paths that a flop launches,
# so a flop takes its SLVT twin only where those paths keep the stages'
# 10 ps hold margin at the fast corner with it. In top-r23 two scan flops
# in u_fetch_bus drove three pins to 0.356 ns at sign-off.
set hold_margin 10.0
set swaps {}
foreach inst $drivers {
    set master [$inst getMaster]
    if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin]} {
        continue
    }
    set new [[ord::get_db] findMaster $twin]
    if {$new eq "NULL"} {
        continue
    }
    $inst swapMaster $new
    if {[$master isSequential]} {
        set path [lindex [find_timing_paths -through [dict get $driver_pins [$inst getName]] \
            -path_delay min -corner fast -group_path_count 1] 0]
        set hold [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
        if {$hold < $hold_margin} {
            $inst swapMaster $master
            puts [format "ECO: %s keeps its flavour, %.1f ps of hold with its SLVT twin" [$inst getName] $hold]
            continue
        }
        puts [format "ECO: %s becomes %s, %.1f ps of hold on its paths at the fast corner" [$inst getName] $twin $hold]
    }
    lappend swaps [list [$inst getName] $twin]
}
puts "ECO: [llength $swaps] slew swaps"

# PARTITION CLOCK BALANCE
# The global-route stage balances the west and east partition pairs on its
# own estimates, and the routed wires differ from them: the east pair's
# clock pins came 14.4 ps after the west pair's at the slow corner in
# top-r15 and 24.3 ps in top-r20. The S2 loop's skew counts the four pins'
# spread in full. Here the later pair's clock cells (the branch buffer with
# any delay cells after it as one group, and each partition buffer) may
# become their SLVT twins, which have the same outline and pins, so no wire
# moves: of the eight ways to swap the three, the one that leaves the
# smallest spread of the four pins at the worse corner is kept.
source flow/bpu_top/clock_report.tcl
set_propagated_clock [all_clocks]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
proc pin_spread {} {
    set worst 0.0
    foreach corner {slow fast} {
        set times {}
        foreach bank $::banks {
            lappend times [clock_arrival [get_pins $bank/clk] $corner]
        }
        set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        set worst [expr {max($worst, $spread)}]
    }
    return $worst
}
proc pair_arrival {pair corner} {
    set sum 0.0
    foreach bank $pair {
        set sum [expr {$sum + [clock_arrival [get_pins $bank/clk] $corner]}]
    }
    return [expr {$sum / [llength $pair]}]
}
foreach corner {slow fast} {
    puts [format "ECO: partition clock pins at the %s corner, west %.1f ps, east %.1f ps" $corner \
        [pair_arrival {u_bank0 u_bank1} $corner] [pair_arrival {u_bank2 u_bank3} $corner]]
}
set west [pair_arrival {u_bank0 u_bank1} slow]
set east [pair_arrival {u_bank2 u_bank3} slow]
set late [expr {$east > $west ? {u_bank2 u_bank3} : {u_bank0 u_bank1}}]
set groups {}
set chain {}
foreach bank $late {
    set driver [[[[$block findInst $bank] findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match partition_clock_u_bank* [[$driver getInst] getName]]} {
        error "ECO: no partition clock buffer drives the clock of $bank"
    }
    lappend groups [list [$driver getInst]]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^partition_clock_(west|east)} [[$driver getInst] getName]]} {
        if {[lsearch -exact $chain [$driver getInst]] < 0} {
            lappend chain [$driver getInst]
        }
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
}
if {![llength $chain]} {
    error "ECO: no branch buffer above the partition buffers of $late"
}
set groups [linsert $groups 0 $chain]
set original [dict create]
foreach group $groups {
    foreach inst $group {
        dict set original [$inst getName] [[$inst getMaster] getName]
    }
}
proc swap_groups {groups mask} {
    set index 0
    foreach group $groups {
        foreach inst $group {
            set name [dict get $::original [$inst getName]]
            if {($mask >> $index) & 1} {
                regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} name
            }
            $inst swapMaster [[ord::get_db] findMaster $name]
        }
        incr index
    }
}
set best {}
for {set mask 0} {$mask < (1 << [llength $groups])} {incr mask} {
    swap_groups $groups $mask
    set spread [pin_spread]
    puts [format "ECO: clock swap set %d leaves the partition pins %.1f ps apart" $mask $spread]
    if {![llength $best] || $spread < [lindex $best 0] - 0.5} {
        set best [list $spread $mask]
    }
}
lassign $best spread mask
swap_groups $groups $mask
set index 0
foreach group $groups {
    foreach inst $group {
        set master [[$inst getMaster] getName]
        if {$master ne [dict get $original [$inst getName]]} {
            lappend swaps [list [$inst getName] $master]
            puts "ECO: [$inst getName] to $master"
        }
    }
    incr index
}
foreach corner {slow fast} {
    puts [format "ECO: partition clock pins at the %s corner after the swaps, west %.1f ps, east %.1f ps" $corner \
        [pair_arrival {u_bank0 u_bank1} $corner] [pair_arrival {u_bank2 u_bank3} $corner]]
}
eco_slack "after the slew swaps"
report_check_types -max_slew -max_capacitance -violators
eco_apply $top_dir/eco.odb $top_dir/eco_slew.odb $swaps
