set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

# Intended read clock offset of each partition SRAM, in ps. The way SRAMs
# are clocked late on purpose, through a skew buffer on each way's branch,
# and the 30 ps loop skew budget holds for what is left after the offset.
set loop_offsets {u_way0 17 u_way1 17 u_way2 17 u_way3 17 u_dir 0}

set started [clock seconds]
set failures 0

# VERDICTS
proc verdict {name passed figure {reason ""}} {
    if {$passed} {
        puts "PASS $name $figure"
    } else {
        puts "FAIL $name $figure $reason"
        incr ::failures
    }
}

# CLOCK ARRIVAL
# A rising clock's arrival at a pin is the midpoint of its early and late
# arrival, in ps, so that the derates do not count as skew.
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        return {}
    }
    return [expr {($early + $late) / 2.0}]
}

proc clock_arrivals {pins} {
    set times {}
    foreach pin $pins {
        set time [clock_arrival $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    return $times
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# LOOP SINKS
# Result registers are the registers behind each partition's result_ ports.
proc result_registers {bank} {
    set clock_pins {}
    foreach port [get_pins $bank/result_*] {
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
            if {[get_property $pin direction] eq "output" && [string match $bank/* [get_full_name $pin]]} {
                lappend clock_pins {*}[get_fanin -to $pin -startpoints_only -flat]
            }
        }
    }
    return [lsort -unique $clock_pins]
}

proc srams {pattern} {
    set found {}
    foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

proc sram_pins {cells pattern} {
    set pins {}
    foreach cell $cells {
        lappend pins {*}[get_pins -of_objects $cell -filter "name =~ $pattern"]
    }
    return $pins
}

# Clock arrivals of the pins that have one, as {time instance offset}.
proc clocked_cells {pins {offsets {}}} {
    set found {}
    foreach pin $pins {
        set time [clock_arrival $pin]
        if {$time eq ""} {
            continue
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        set offset 0.0
        if {[llength $offsets]} {
            if {![regexp {^[^/]+/([^./]+)} $cell -> key] || ![dict exists $offsets $key]} {
                return -code error "no intended offset for $cell"
            }
            set offset [dict get $offsets $key]
        }
        lappend found [list $time $cell $offset]
    }
    return $found
}

# Signed loop skew, SRAM read clock minus result register clock, over every
# pair of one partition's result registers and any partition's SRAMs. The
# result is a dict of the largest and smallest skew, raw and less each
# SRAM's intended offset, each as {skew launch capture offset}, or of the
# reason it could not be measured.
proc loop_skew {banks offsets} {
    set launches {}
    set captures {}
    foreach bank $banks {
        set registers [result_registers $bank]
        set clocked [clocked_cells $registers]
        if {![llength $clocked]} {
            return [dict create error "no clocked result register in $bank"]
        }
        lappend launches {*}$clocked
        set rclk [sram_pins [srams $bank/*] rclk]
        if {[catch {clocked_cells $rclk $offsets} clocked]} {
            return [dict create error $clocked]
        }
        if {![llength $rclk] || [llength $clocked] != [llength $rclk]} {
            return [dict create error "[llength $clocked] of [llength $rclk] SRAM read clocks in $bank clocked"]
        }
        foreach key [dict keys $offsets] {
            if {[lsearch -glob -index 1 $clocked $bank/$key.*] < 0 && [lsearch -glob -index 1 $clocked $bank/$key/*] < 0} {
                return [dict create error "no read clock of $bank/$key"]
            }
        }
        lappend captures {*}$clocked
    }
    lassign [lsort -real -index 0 $launches] earliest
    lassign [lsort -real -index 0 -decreasing $launches] latest
    set worst {}
    foreach capture $captures {
        lassign $capture time cell offset
        foreach {kind shift} [list raw 0.0 residual $offset] {
            set high [list [expr {$time - $shift - [lindex $earliest 0]}] [lindex $earliest 1] $cell $offset]
            set low [list [expr {$time - $shift - [lindex $latest 0]}] [lindex $latest 1] $cell $offset]
            if {![dict exists $worst ${kind}_high] || [lindex $high 0] > [lindex [dict get $worst ${kind}_high] 0]} {
                dict set worst ${kind}_high $high
            }
            if {![dict exists $worst ${kind}_low] || [lindex $low 0] < [lindex [dict get $worst ${kind}_low] 0]} {
                dict set worst ${kind}_low $low
            }
        }
    }
    return $worst
}

# The residual skew of every pair must stay within 30 ps of zero.
proc check_loop_skew {name banks offsets} {
    set worst [loop_skew $banks $offsets]
    if {[dict exists $worst error]} {
        verdict $name 0 - [dict get $worst error]
        return
    }
    puts "Loop skew, SRAM read clock minus result register clock (ps):"
    foreach {kind title} {raw "as timed" residual "less the intended offset"} {
        foreach {side sign} {high positive low negative} {
            lassign [dict get $worst ${kind}_$side] skew launch capture offset
            set line [format "  %-24s worst %-8s" $title $sign]
            if {($side eq "high" && $skew <= 0) || ($side eq "low" && $skew >= 0)} {
                append line " none"
            } else {
                append line [format " %+6.1f  %s to %s" $skew $launch $capture]
            }
            if {$kind eq "residual"} {
                append line [format " (offset %.1f)" $offset]
            }
            puts $line
        }
    }
    set high [dict get $worst residual_high]
    set low [dict get $worst residual_low]
    set pick [expr {abs([lindex $high 0]) >= abs([lindex $low 0]) ? $high : $low}]
    lassign $pick skew launch capture offset
    verdict $name [expr {abs($skew) <= 30}] [format "%+.1f" $skew] \
        [format "over 30 ps from the intended %.1f ps, %s to %s" $offset $launch $capture]
}

# LIBRARIES OF ONE CORNER
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_corner [dict get {slow SS fast FF} $corner]
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${kit_corner}_nldm_2*.lib*]] {
    read_liberty $lib
}
# The SRAM has a typical view only, and the SDC derates it by 10%.
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# NETLISTS
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design bpu_top

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
    read_spef -path $bank $::env(FLAT_BANK_SPEF)
}

# CONSTRAINTS
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves every gated register untimed in shift mode. The gates' SE pins are
# held at 0 instead, which leaves their clock paths as they are.
if {$mode eq "shift"} {
    suppress_msg 1521
    set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
}
set clock_tree_built 1
read_sdc constraints/bpu_top.$mode.sdc
set_propagated_clock [all_clocks]

# INPUTS
puts "bpu_top flat, $mode mode, $corner corner"
foreach level {TOP BANK} {
    foreach kind {NETLIST SPEF} {
        set file $::env(FLAT_${level}_$kind)
        set note ""
        if {[file exists $file.source]} {
            set note " ([string trim [read [open $file.source]]])"
        }
        puts [format "%-13s %s%s" "[string tolower $level] [string tolower $kind]" $file $note]
    }
}
puts ""

if {[info exists flat_load_only]} {
    return
}

# ANNOTATION
# A driver with loads but no parasitics would time its net as ideal.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set partial 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
        continue
    }
    if {[regexp {^ (\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
        if {$section eq "partially"} {
            incr partial
            puts "partly annotated driver $name"
        } elseif {$net eq "" || ($net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1)} {
            incr unannotated
            puts "unannotated driver $name"
        }
    }
}
verdict parasitics_${mode}_$corner [expr {$unannotated + $partial == 0}] [expr {$unannotated + $partial}] \
    "drivers with loads: $unannotated unannotated, $partial partly annotated"

# SETUP AND HOLD
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    set violators [sta::endpoint_violation_count $side]
    puts [format "%s: worst slack %.1f ps, TNS %.1f ps, %d violating endpoints" $check $worst $total $violators]
    verdict ${check}_${mode}_$corner [expr {$worst >= 0}] [format "%.1f" $worst] "negative slack"
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
}
puts ""

# PARTITION BOUNDARY
# The worst paths through any partition pin, in and out.
set boundary [get_pins [lmap bank $banks { string cat $bank /* }]]
foreach side {max min} {
    report_checks -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
        -format end -digits 1
}

# S2 LOOP
# From each partition's result registers through the top to the SRAM read
# addresses of every partition and of the top's indirect table. Setup is
# searched from each partition apart, and hold from all four at once.
set loop_srams [concat [srams u_bank*/u_way*] [srams u_bank*/u_dir*] [srams *u_ind*]]
set read_address [sram_pins $loop_srams raddr_in*]
set registers {}
foreach bank $banks {
    dict set registers $bank [result_registers $bank]
    puts "S2 loop from $bank: [llength [dict get $registers $bank]] result registers"
}
puts "S2 loop to [llength $loop_srams] SRAMs, [llength $read_address] read address pins"

proc report_loop {name from side} {
    set paths [find_timing_paths -from $from -to $::read_address -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $from] || ![llength $::read_address] || ![llength $paths]} {
        verdict $name 0 - "no result registers, SRAM read addresses or constrained path"
        return {}
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "%s: slack %.1f ps from %s to %s" $name $slack [get_full_name [get_property $path startpoint]] $endpoint]
    verdict $name [expr {$slack >= 0}] [format "%.1f" $slack] "negative slack to $endpoint"
    return $slack
}

set worst_bank ""
foreach bank $banks {
    set slack [report_loop s2_loop_${bank}_setup_${mode}_$corner [dict get $registers $bank] max]
    if {$slack ne "" && ($worst_bank eq "" || $slack < $worst_slack)} {
        set worst_bank $bank
        set worst_slack $slack
    }
}
report_loop s2_loop_hold_${mode}_$corner [concat {*}[dict values $registers]] min
if {$worst_bank ne ""} {
    report_checks -from [dict get $registers $worst_bank] -to $read_address -path_delay max \
        -format full_clock_expanded -fields {cap slew} -digits 1
}

# LOOP SKEW
check_loop_skew loop_skew_${mode}_$corner $banks $loop_offsets

puts "Session took [expr {[clock seconds] - $started}] s"
exit [expr {$failures > 0}]
