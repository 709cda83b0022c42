lassign $argv input output offset
set source [open $input]
set target [open $output w]
set changed 0

# SLOW FLOP ROW MOVED
while {[gets $source line] >= 0} {
    if {[llength $line] == 6 && [lindex $line 0] eq "slow" && [lindex $line 1] eq "flops"} {
        lassign $line corner group count low mean high
        set line [format "%-8s %-6s %5d %7.1f %7.1f %7.1f" $corner $group $count \
            [expr {$low + $offset}] [expr {$mean + $offset}] [expr {$high + $offset}]]
        incr changed
    }
    puts $target $line
}
close $source
close $target

if {!$changed} {
    puts stderr "no slow flop row in $input"
    exit 1
}
