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
        }
    }
}
puts "ECO: $pins cell pins over the flow's slew limit, [llength $drivers] drivers"

# Flops keep their flavour, since a faster clock to output eats hold on
# the paths that they launch.
set swaps {}
foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential]} {
        puts "ECO: [$inst getName] is a [$master getName] and keeps its flavour"
        continue
    }
    if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin]} {
        continue
    }
    set new [[ord::get_db] findMaster $twin]
    if {$new eq "NULL"} {
        continue
    }
    $inst swapMaster $new
    lappend swaps [list [$inst getName] $twin]
}
puts "ECO: [llength $swaps] slew swaps"

# PARTITION CLOCK BALANCE
# The branches from partition_clock_center to the west and east partition
# pairs are balanced on placement estimates by the tree stage. Extracted,
# the east pair's clock pins came 14.4 ps after the west pair's at the slow
# corner in top-r15, since the east branch has the longer wire from the
# centre buffer, and the S2 loop's skew from an east partition's result
# registers to a west partition's way SRAMs missed the plan's 30 ps by 2.4
# ps in flat timing. Where one pair is later by more than 5 ps, its branch
# buffer and its two partition buffers become their SLVT twins, which have
# the same outline and pins, so no wire moves.
source flow/bpu_top/clock_report.tcl
set_propagated_clock [all_clocks]
proc pair_arrival {banks} {
    set times {}
    foreach bank $banks {
        lappend times [clock_arrival [get_pins $bank/clk] slow]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set west [pair_arrival {u_bank0 u_bank1}]
set east [pair_arrival {u_bank2 u_bank3}]
puts [format "ECO: partition clock pins at the slow corner, west %.1f ps, east %.1f ps" $west $east]
if {abs($east - $west) > 5.0} {
    set late [expr {$east > $west ? {u_bank2 u_bank3} : {u_bank0 u_bank1}}]
    set buffers {}
    foreach bank $late {
        set term [[$block findInst $bank] findITerm clk]
        for {set level 0} {$level < 2} {incr level} {
            set driver [[$term getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                error "ECO: no driver on the clock of $bank"
            }
            set inst [$driver getInst]
            if {![string match partition_clock_* [$inst getName]]} {
                error "ECO: [$inst getName] drives the clock of $bank, expected a partition clock buffer"
            }
            if {[lsearch -exact $buffers $inst] < 0} {
                lappend buffers $inst
            }
            set term [$inst findITerm A]
        }
    }
    foreach inst $buffers {
        set master [$inst getMaster]
        if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin]} {
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $twin]
        lappend swaps [list [$inst getName] $twin]
        puts "ECO: [$inst getName] to $twin"
    }
    puts [format "ECO: partition clock pins at the slow corner after the swaps, west %.1f ps, east %.1f ps" \
        [pair_arrival {u_bank0 u_bank1}] [pair_arrival {u_bank2 u_bank3}]]
}
eco_slack "after the slew swaps"
report_check_types -max_slew -max_capacitance -violators
eco_apply $top_dir/eco.odb $top_dir/eco_slew.odb $swaps
