set sdc $::env(SDC)
set name [string map {. _} [file rootname [file tail $sdc]]]
set failures 0

proc verdict {item passed figure {reason ""}} {
    if {$passed} {
        puts "PASS $item $figure"
    } else {
        puts "FAIL $item $figure $reason"
        incr ::failures
    }
}

# COMMANDS
# The file is taken apart before it is read, so that a command outside SDC
# (a source, a proc, a variable) fails here and is never run.
set sdc_commands {
    current_design set_units create_clock create_generated_clock set_clock_groups
    set_clock_latency set_clock_uncertainty set_clock_transition set_propagated_clock
    set_clock_sense set_sense set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_case_analysis set_disable_timing set_timing_derate
    set_driving_cell set_drive set_input_transition set_load set_fanout_load
    set_max_transition set_max_capacitance set_max_fanout set_min_pulse_width
    set_operating_conditions set_wire_load_model set_wire_load_mode set_logic_zero
    set_logic_one set_logic_dc set_ideal_network set_max_time_borrow set_data_check
    set_clock_gating_check group_path
}
set object_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers list
}

set file [open $sdc]
set text [read $file]
close $file

set commands {}
set pending ""
foreach line [split $text "\n"] {
    append pending $line "\n"
    if {[info complete $pending]} {
        set command [string trim $pending]
        if {$command ne "" && ![string match "#*" $command]} {
            lappend commands $command
        }
        set pending ""
    }
}
verdict ${name}_complete [expr {[string trim $pending] eq ""}] [llength $commands] "the file ends inside a command"

# Names are brace-quoted by write_sdc and may hold brackets and dollar
# signs, so braces are emptied before object queries are taken out.
set foreign {}
set unnumbered {}
set delays 0
foreach command $commands {
    regsub -all {\{[^{}]*\}} $command {{}} bare
    set queries {}
    while {[regexp {\[([^\[\]\s]+)[^\[\]]*\]} $bare -> query]} {
        lappend queries $query
        regsub {\[[^\[\]]*\]} $bare OBJECT bare
    }
    set words [regexp -all -inline {\S+} $bare]
    set verb [lindex $words 0]
    foreach query $queries {
        if {$query ni $object_commands} {
            lappend foreign $query
        }
    }
    if {$verb ni $sdc_commands || [string first "\$" $bare] >= 0} {
        lappend foreign $verb
        continue
    }

    # Each port delay has one numeric value besides its ports.
    if {$verb in {set_input_delay set_output_delay}} {
        incr delays
        set values {}
        set skip 0
        foreach word [lrange $words 1 end] {
            if {$skip} {
                set skip 0
            } elseif {$word in {-clock -reference_pin}} {
                set skip 1
            } elseif {![string match -* $word]} {
                lappend values $word
            }
        }
        if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
            lappend unnumbered $command
        }
    }
}
set foreign [lsort -unique $foreign]
verdict ${name}_sdc_only [expr {![llength $foreign]}] [llength $foreign] "commands outside SDC: $foreign"
verdict ${name}_port_delays [expr {$delays > 0 && ![llength $unnumbered]}] $delays \
    "[llength $unnumbered] without a numeric delay, first: [lindex $unnumbered 0]"

# DESIGN
# The kit's cell libraries give timing groups on output pins (STA-1212).
suppress_msg 1212
foreach lib [concat $::env(SLOW_LIBS) $::env(SRAM_LIB) $::env(BANK_LIB)] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# READING
# A warning while reading means an object that matched nothing or a
# constraint that was dropped.
if {[llength $foreign]} {
    verdict ${name}_read 0 - "not read, because it holds commands outside SDC"
} else {
    sta::redirect_string_begin
    set read_failed [catch {read_sdc $sdc} message]
    set log [sta::redirect_string_end]
    set warnings [regexp -all -line -inline {^.*(?:Warning|Error|WARNING|ERROR).*$} $log]
    if {$read_failed} {
        lappend warnings $message
    }
    verdict ${name}_read [expr {![llength $warnings]}] [llength $warnings] "first: [lindex $warnings 0]"

    # Unconstrained endpoints, inputs without a delay, unclocked registers,
    # loops and clocks on one pin are each counted by check_setup.
    proc setup_findings {} {
        sta::redirect_string_begin
        check_setup -verbose
        set log [string trim [sta::redirect_string_end]]
        set count 0
        set first ""
        foreach line [split $log "\n"] {
            if {[string trim $line] eq ""} {
                continue
            }
            if {[regexp {^Warning: There (?:is|are) (\d+) } $line -> number]} {
                incr count $number
            } elseif {[string match " *" $line]} {
                if {$first eq ""} {
                    set first [string trim $line]
                }
            } else {
                # A line of any other form is a finding of its own.
                incr count
                if {$first eq ""} {
                    set first $line
                }
            }
        }
        return [list $count $first]
    }
    lassign [setup_findings] count first

    # OpenSTA takes the kit's clock gates as stopped when scan_en is held at
    # 1 (the CLK to GCLK arc is disabled as constant), so in shift the
    # registers behind them have no clock in any session. Such endpoints are
    # counted apart: the check is repeated without the case analysis, and
    # only what is still unconstrained then fails.
    set stopped 0
    if {$count} {
        foreach command $commands {
            if {[regexp {^set_case_analysis\s+\S+\s+(.*)$} $command -> objects]} {
                eval unset_case_analysis $objects
            }
        }
        set stopped $count
        set stopped_first $first
        lassign [setup_findings] count first
    }
    verdict ${name}_constrained [expr {$count == 0}] $count "first: $first"
    if {$stopped > $count} {
        puts "NOTE ${name}_stopped_by_case [expr {$stopped - $count}] without a clock under the case analysis,\
            first: $stopped_first"
    }
}

exit [expr {$failures > 0}]
