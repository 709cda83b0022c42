set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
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

# Largest spread of clock arrival between the result registers of one
# partition and the SRAM read clocks of any other, as {skew launch capture}.
proc loop_skew {banks} {
    set worst {0.0 - -}
    foreach launch $banks {
        set flops [clock_arrivals [result_registers $launch]]
        foreach capture $banks {
            if {$capture eq $launch} {
                continue
            }
            set rclk [clock_arrivals [sram_pins [srams $capture/*] rclk]]
            if {![llength $flops] || ![llength $rclk]} {
                return [list {} $launch $capture]
            }
            set skew [expr {max([tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$rclk],
                                [tcl::mathfunc::max {*}$rclk] - [tcl::mathfunc::min {*}$flops])}]
            if {$skew > [lindex $worst 0]} {
                set worst [list $skew $launch $capture]
            }
        }
    }
    return $worst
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
lassign [loop_skew $banks] skew launch capture
if {$skew eq ""} {
    verdict loop_skew_${mode}_$corner 0 - "no clocked result registers or SRAM clocks in $launch or $capture"
} else {
    verdict loop_skew_${mode}_$corner [expr {$skew <= 30}] [format "%.1f" $skew] \
        "over 30 ps between $launch result registers and $capture SRAMs"
}

puts "Session took [expr {[clock seconds] - $started}] s"
exit [expr {$failures > 0}]
