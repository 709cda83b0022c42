set ::env(FLAT_CORNER) slow
set ::env(FLAT_MODE) func
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# SINKS
set srams_all [srams *]
set flops {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeregfile_128x64"} {
        lappend flops $pin
    }
}
set sram_clocks [sram_pins $srams_all *clk]
set flop_times [clock_arrivals $flops]
set sram_times [clock_arrivals $sram_clocks]
puts "Clocked sinks of clk: [llength $flop_times] of [llength $flops] flops,\
    [llength $sram_times] of [llength $sram_clocks] SRAM clock pins"

# INSERTION AND SKEW
if {![llength $flop_times] || [llength $sram_times] != [llength $sram_clocks]} {
    verdict insertion_max 0 - "clk reaches no flop or misses an SRAM clock pin"
    verdict flat_skew 0 - "clk reaches no flop"
} else {
    set latest [tcl::mathfunc::max {*}$flop_times {*}$sram_times]
    set skew [expr {[tcl::mathfunc::max {*}$flop_times] - [tcl::mathfunc::min {*}$flop_times]}]
    verdict insertion_max [expr {$latest <= 595}] [format "%.1f" $latest] "over 595 ps"
    verdict flat_skew [expr {$skew <= 100}] [format "%.1f" $skew] "over 100 ps"
}

# PUBLISHED INSERTION
# The partition's slow rows give the mean insertion of its flops and of its
# SRAM clock pins, measured from its clk pin.
set latency_file $::env(FLAT_LATENCY)
set published {}
if {[file exists $latency_file]} {
    set stream [open $latency_file]
    foreach line [split [read $stream] \n] {
        if {[llength $line] == 6 && [lindex $line 0] eq "slow"} {
            dict set published [lindex $line 1] [lindex $line 4]
        }
    }
    close $stream
}

# INSTANCE INSERTION
# The clk pin of an instance is no timing node, so the first cell input
# behind it stands for it. The partition's short wire from its pin to that
# cell is then left out, although the published figure includes it.
set insertions {}
foreach bank $banks {
    set entry [clock_arrivals [get_pins -of_objects [get_nets $bank/clk]]]
    set origin [expr {[llength $entry] ? [tcl::mathfunc::min {*}$entry] : ""}]
    set bank_flops {}
    foreach pin $flops {
        if {[string match $bank/* [get_full_name $pin]]} {
            lappend bank_flops $pin
        }
    }
    set groups [dict create \
        flops [clock_arrivals $bank_flops] \
        srams [clock_arrivals [sram_pins [srams $bank/*] *clk]]]
    dict for {group times} $groups {
        set name insertion_${bank}_$group
        if {![dict exists $published $group]} {
            if {[file exists $latency_file]} {
                dict set insertions $name [list - "no slow $group row in $latency_file"]
            } else {
                dict set insertions $name [list - "$latency_file does not exist"]
            }
        } elseif {$origin eq "" || ![llength $times]} {
            dict set insertions $name [list - "no clock arrival at $bank/clk or its $group"]
        } else {
            set insertion [expr {[mean $times] - $origin}]
            set published_figure [dict get $published $group]
            set difference [expr {$insertion - $published_figure}]
            puts [format "%-8s %-6s insertion %6.1f ps, published %6.1f ps, difference %+5.1f ps" \
                $bank $group $insertion $published_figure $difference]
            dict set insertions $name [list $insertion \
                [format "%.1f ps from the published %.1f" $difference $published_figure] $difference]
        }
    }
}
dict for {name result} $insertions {
    lassign $result insertion reason difference
    if {$insertion eq "-"} {
        verdict $name 0 - $reason
    } else {
        verdict $name [expr {abs($difference) <= 20}] [format "%.1f" $insertion] $reason
    }
}

# LOOP SKEW
check_loop_skew loop_skew $banks $loop_offsets

# HOLD BUFFER SHARE
# Each level's share of standard-cell area in hold buffers is read from the
# log that checks/cells.tcl wrote for its final database. A log older than
# its database no longer describes it.
foreach {level variable} {bpu_bank FLAT_BANK_CELLS_LOG bpu_top FLAT_TOP_CELLS_LOG} {
    set name hold_area_$level
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        verdict $name 0 - "no readable cells log in $variable"
        continue
    }
    set log $::env($variable)
    set database ""
    set share ""
    set stream [open $log]
    foreach line [split [read $stream] \n] {
        regexp "^Database (\\S+), block $level\$" $line -> database
        # check-cells writes a failing share with its reason after it.
        regexp "^(?:PASS|FAIL) ${level}_hold_area (\\S+)%(?: .*)?\$" $line -> share
    }
    close $stream
    if {$database eq "" || ![string is double -strict $share]} {
        verdict $name 0 - "no $level database or hold_area line in $log"
    } elseif {![file exists $database] || [file mtime $database] > [file mtime $log]} {
        verdict $name 0 - "$log is older than $database or it is gone"
    } else {
        puts [format "Hold buffers in %s: %.2f%% of standard-cell area (%s, database %s)" $level $share $log $database]
        verdict $name [expr {$share < 10.0}] [format "%.2f%%" $share] "not under 10% of standard-cell area"
    }
}

exit [expr {$failures > 0}]
