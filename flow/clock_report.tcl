# CLOCK ARRIVAL
# The arrival of a rising clk at a pin is the mean of its early and late
# arrival at the given corner, in ps.
proc clock_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ $corner \\S+ clk \\^ \\(clock prop\\)" [$path tag]]} {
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

# Insertion from the clk pin to the flops and to the SRAM clock pins, as
# {group count min mean max}.
proc insertion_delay {corner} {
    sta::worst_slack -max
    set groups {flops {} srams {}}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set time [clock_arrival $pin $corner]
            if {$time ne ""} {
                dict lappend groups flops $time
            }
        }
    }
    foreach pin [concat [get_pins -hierarchical */rclk] [get_pins -hierarchical */wclk]] {
        set time [clock_arrival $pin $corner]
        if {$time ne ""} {
            dict lappend groups srams $time
        }
    }
    set rows {}
    dict for {group times} $groups {
        if {![llength $times]} {
            error "insertion delay: no clocked $group at the $corner corner"
        }
        lappend rows [list $group [llength $times] [tcl::mathfunc::min {*}$times] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
    }
    return $rows
}

proc report_insertion {corners} {
    foreach corner $corners {
        foreach row [insertion_delay $corner] {
            lassign $row group count low mean high
            puts [format "Insertion at %s to %s: %d pins, min %.1f ps, mean %.1f ps, max %.1f ps, spread %.1f ps" \
                $corner $group $count $low $mean $high [expr {$high - $low}]]
        }
        report_clock_skew -corner $corner
    }
}
