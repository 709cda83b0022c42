# CLOCK ARRIVAL
# The arrival of a rising clock edge at a pin is the mean of its early and
# late arrival at the given corner, in ps.
proc clock_arrival {pin corner {clock clk}} {
    sta::worst_slack -max
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return {}
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

# Arrivals at a list of pins as {count min mean max}.
proc arrival_spread {pins corner {clock clk}} {
    sta::worst_slack -max
    set times {}
    foreach pin $pins {
        set time [clock_arrival $pin $corner $clock]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return {0 0 0 0}
    }
    return [list [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# SINK GROUPS
proc scan_flop_clock_pins {} {
    set pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc sram_clock_pins {} {
    return [concat [get_pins -hierarchical */rclk] [get_pins -hierarchical */wclk]]
}

# Insertion to the flops and SRAM clock pins of one level, as rows of
# {group count min mean max}. The partition's views publish these rows.
proc insertion_delay {corner} {
    set rows {}
    foreach group {flops srams} pins [list [scan_flop_clock_pins] [sram_clock_pins]] {
        set spread [arrival_spread $pins $corner]
        if {[lindex $spread 0] == 0} {
            error "insertion delay: no clocked $group at the $corner corner"
        }
        lappend rows [list $group {*}$spread]
    }
    return $rows
}

# PUBLISHED PARTITION FIGURES
# The partition's views give {corner group count min mean max} rows.
proc published_latency {file} {
    set figures {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 6} {
            lassign $line corner group count low mean high
            dict set figures $corner $group [list $low $mean $high]
        }
    }
    close $channel
    return $figures
}

# FLAT ARRIVAL
# Each partition's flops and SRAM pins are taken at its clk pin's arrival
# plus the published figures. The flat spread runs over every flop and
# SRAM clock pin of both levels, and the loop spread over the partitions'
# sinks alone.
proc report_flat_clock {corners published} {
    foreach corner $corners {
        set low 1e30
        set high -1e30
        foreach group {flops srams} pins [list [scan_flop_clock_pins] [sram_clock_pins]] {
            lassign [arrival_spread $pins $corner] count min mean max
            puts [format "Top %s at %s: %d pins, min %.1f ps, mean %.1f ps, max %.1f ps" \
                $group $corner $count $min $mean $max]
            set low [expr {min($low, $min)}]
            set high [expr {max($high, $max)}]
        }
        set pin_low 1e30
        set pin_high -1e30
        foreach pin [get_pins u_bank*/clk] {
            set arrival [clock_arrival $pin $corner]
            set pin_low [expr {min($pin_low, $arrival)}]
            set pin_high [expr {max($pin_high, $arrival)}]
            foreach group {flops srams} {
                lassign [dict get $published $corner $group] min mean max
                puts [format "%s at %s: pin %.1f ps, %s mean %.1f ps (published %.1f), range %.1f to %.1f ps" \
                    [get_full_name $pin] $corner $arrival $group [expr {$arrival + $mean}] $mean \
                    [expr {$arrival + $min}] [expr {$arrival + $max}]]
                set low [expr {min($low, $arrival + $min)}]
                set high [expr {max($high, $arrival + $max)}]
            }
        }
        puts [format "Flat clock at %s: earliest %.1f ps, latest %.1f ps, spread %.1f ps, partition pins within %.1f ps" \
            $corner $low $high [expr {$high - $low}] [expr {$pin_high - $pin_low}]]
    }
}
