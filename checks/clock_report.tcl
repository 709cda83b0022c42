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
                verdict $name 0 - "no slow $group row in $latency_file"
            } else {
                verdict $name 0 - "$latency_file does not exist"
            }
        } elseif {$origin eq "" || ![llength $times]} {
            verdict $name 0 - "no clock arrival at $bank/clk or its $group"
        } else {
            set insertion [expr {[mean $times] - $origin}]
            set published_figure [dict get $published $group]
            verdict $name [expr {abs($insertion - $published_figure) <= 20}] [format "%.1f" $insertion] \
                [format "%.1f ps from the published %.1f" [expr {$insertion - $published_figure}] $published_figure]
        }
    }
}

# LOOP SKEW
lassign [loop_skew $banks] skew launch capture
if {$skew eq ""} {
    verdict loop_skew 0 - "no clocked result registers or SRAM clocks in $launch or $capture"
} else {
    verdict loop_skew [expr {$skew <= 30}] [format "%.1f" $skew] \
        "over 30 ps between $launch result registers and $capture SRAMs"
}

exit [expr {$failures > 0}]
