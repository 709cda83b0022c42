# Rewrites the data inputs' setup and hold arcs of a Liberty file that
# write_timing_model wrote, each as a table over the data pin's and the
# clock pin's transition (see CONSTRAINT ARCS in views.tcl). nominal holds
# each port's slacks as the model was timed, derated holds them for each
# pair {data_slew clock_slew} with every derate, both as dicts of port name
# to {setup_rise setup_fall hold_rise hold_fall}. The model's arc plus the
# port's nominal slack must be one constant for each check and related pin
# (the period less the setup uncertainty, or the hold uncertainty negated);
# the new arc is that constant less the derated slack. The arcs of each
# {port related_pin} pair in kept are left as the model wrote them.

proc finite_slack {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc rewrite_constraint_arcs {file slews clock_slews nominal derated {kept {}}} {
    set in [open $file]
    set lines [split [read $in] \n]
    close $in

    # Model arcs: {pin related check edge} -> value, and the line that holds it.
    set arcs [dict create]
    set kept_pairs [dict create]
    foreach pair $kept {
        dict set kept_pairs {*}$pair 0
    }
    set pin ""
    set related ""
    set check ""
    set edge ""
    set index 0
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
        } elseif {[regexp {related_pin : "([^"]+)";} $line -> name]} {
            set related $name
        } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> kind]} {
            set check $kind
        } elseif {[regexp {timing_type :} $line]} {
            set check ""
        } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> side]} {
            set edge $side
        } elseif {$check ne "" && $edge ne "" && [regexp {^\s*values\("([^"]+)"\);} $line -> value]} {
            if {[dict exists $kept_pairs $pin $related]} {
                dict set kept_pairs $pin $related [expr {[dict get $kept_pairs $pin $related] + 1}]
            } else {
                dict set arcs [list $pin $related $check $edge] [list $value $index]
            }
            set edge ""
        }
        incr index
    }
    if {[dict size $arcs] == 0} {
        error "model arcs: no setup or hold arc in $file"
    }

    # One constant for each check and related pin.
    set groups {}
    dict for {key entry} $arcs {
        lassign $key pin related check edge
        if {[list $related $check] ni $groups} {
            lappend groups [list $related $check]
        }
    }
    foreach group [lsort -index 1 -decreasing [lsort -index 0 $groups]] {
        lassign $group related check
        set sums {}
        dict for {key entry} $arcs {
            lassign $key pin arc_related kind edge
            if {$arc_related ne $related || $kind ne $check} {
                continue
            }
            if {![dict exists $nominal $pin]} {
                error "model arcs: $pin has a $check arc but is not a data input"
            }
            set slack [dict get $nominal $pin ${check}_$edge]
            if {![finite_slack $slack]} {
                error "model arcs: $pin has a $check arc but no timed $edge path"
            }
            lappend sums [list [expr {[lindex $entry 0] + $slack}] $pin $edge]
        }
        set sums [lsort -real -index 0 $sums]
        set constant [lindex $sums [expr {[llength $sums] / 2}] 0]
        foreach sum $sums {
            if {abs([lindex $sum 0] - $constant) > 0.5} {
                error [format "model arcs: %s %s %s arc plus slack %.2f ps, against %.2f ps on the other ports related to %s" \
                    [lindex $sum 1] $check [lindex $sum 2] [lindex $sum 0] $constant $related]
            }
        }
        set constants($related,$check) $constant
        puts [format "Model arcs: %d %s arcs related to %s, arc plus nominal slack %.2f ps within 0.5 ps" \
            [llength $sums] $check $related $constant]
    }
    dict for {pin clocks} $kept_pairs {
        dict for {related count} $clocks {
            puts "Model arcs: $count arcs of $pin related to $related kept as the model wrote them"
        }
    }

    # Tables.
    set index_text [join [lmap slew $slews {format %.5f $slew}] ", "]
    set clock_index_text [join [lmap slew $clock_slews {format %.5f $slew}] ", "]
    set replacement [dict create]
    set largest [dict create]
    dict for {key entry} $arcs {
        lassign $key pin related check edge
        lassign $entry value line_index
        set rows {}
        foreach slew $slews {
            set row {}
            foreach clock_slew $clock_slews {
                set slack [dict get $derated "$slew $clock_slew" $pin ${check}_$edge]
                if {![finite_slack $slack]} {
                    error "model arcs: $pin has no timed $edge path at $slew ps and a $clock_slew ps clock"
                }
                set arc [expr {$constants($related,$check) - $slack}]
                lappend row [format %.5f $arc]
                set change [expr {abs($arc - $value)}]
                if {![dict exists $largest $related $check] || $change > [dict get $largest $related $check]} {
                    dict set largest $related $check $change
                }
            }
            lappend rows "\"[join $row ", "]\""
        }
        dict set replacement $line_index [list $index_text $clock_index_text [join $rows ", "]]
    }
    dict for {related changes} $largest {
        foreach check {setup hold} {
            if {[dict exists $changes $check]} {
                puts [format "Model arcs: largest change from the model's %s arcs related to %s, %.1f ps" \
                    $check $related [dict get $changes $check]]
            }
        }
    }

    # Write: each scalar constraint becomes a table on constraint_template.
    set out {}
    set template_written 0
    set count [llength $lines]
    for {set i 0} {$i < $count} {incr i} {
        set line [lindex $lines $i]
        if {!$template_written && [regexp {^\s*(type|cell) ?\(} $line]} {
            lappend out "  lu_table_template(constraint_template) {" \
                "    variable_1 : constrained_pin_transition;" \
                "    variable_2 : related_pin_transition;" \
                "    index_1(\"$index_text\");" \
                "    index_2(\"$clock_index_text\");" "  }"
            set template_written 1
        }
        set next [expr {$i + 1}]
        if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent side] &&
            [dict exists $replacement $next]} {
            lassign [dict get $replacement $next] index_line clock_index_line values_line
            lappend out "${indent}${side}_constraint(constraint_template) \{" \
                "$indent  index_1(\"$index_line\");" "$indent  index_2(\"$clock_index_line\");" \
                "$indent  values($values_line);"
            incr i
            continue
        }
        lappend out $line
    }
    if {!$template_written} {
        error "model arcs: no type or cell group in $file"
    }
    set handle [open $file w]
    puts -nonewline $handle [join $out \n]
    close $handle
}
