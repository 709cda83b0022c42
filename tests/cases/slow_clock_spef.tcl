lassign $argv input output instance factor
set source [open $input]
set target [open $output w]

# NAME MAP
# A mapped name (*12) is read back to the instance name it stands for.
set names {}
set section ""
set net {}
set changed 0
while {[gets $source line] >= 0} {
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET|END)\M} $line -> keyword]} {
        set section $keyword
    }
    if {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
        dict set names $key [string map {\\ {}} $name]
    }
    if {$section ni {D_NET END}} {
        puts $target $line
        continue
    }

    # ONE NET AT A TIME
    lappend net $line
    if {$section ne "END"} {
        continue
    }
    set clock_net 0
    foreach entry $net {
        if {[regexp {^\*I\s+(\S+):clk\s} $entry -> name]} {
            if {[dict exists $names $name]} {
                set name [dict get $names $name]
            }
            if {$name eq $instance} {
                set clock_net 1
            }
        }
    }
    set in_res 0
    foreach entry $net {
        if {[regexp {^\*(CONN|CAP|RES|END)} $entry -> part]} {
            set in_res [expr {$part eq "RES"}]
        } elseif {$clock_net && $in_res && [regexp {^(\d+\s+\S+\s+\S+\s+)(\S+)\s*$} $entry -> head value]} {
            set entry $head[expr {$value * $factor}]
            incr changed
        }
        puts $target $entry
    }
    set net {}
    set section ""
}
close $source
close $target

if {!$changed} {
    puts stderr "no resistor found on the net driving $instance/clk in $input"
    exit 1
}
puts "$changed resistors of the net driving $instance/clk multiplied by $factor"
