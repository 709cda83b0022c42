set failures 0
set level hold_groups

proc verdict {item figure ok {reason ""}} {
    global failures level
    set item ${level}_$item
    if {$ok} {
        puts "PASS $item $figure"
    } else {
        puts "FAIL $item $figure $reason"
        incr failures
    }
}

proc finish {} {
    global failures
    exit [expr {$failures ? 1 : 0}]
}

proc area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# DATABASE
if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
    verdict database none 0 "no readable database in CHECK_DB"
    finish
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
    verdict database none 0 "$::env(CHECK_DB) unreadable: $message"
    finish
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set level [$block getName]
puts "Database $::env(CHECK_DB), block $level"

# CELLS AND HOLD BUFFERS
# Cell area is counted as checks/cells.tcl counts it. Hold repair names its
# buffers hold<n>, and one that it puts inside a module carries the module's
# path in front (u_retire/hold8852).
set cell_area 0.0
set holds {}
set nested 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [area $master]}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName] -> prefix]} {
        lappend holds $inst
        if {$prefix eq "/"} {
            incr nested
        }
    }
}
if {![llength $holds]} {
    verdict hold_classified 0 0 "no instance named hold<n> in $level"
    finish
}

# ENDPOINTS
proc passes {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]}]
}

# A partition's scan_in pins carry its chains, so they count as scan paths.
proc endpoint_group {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ([$master getName] eq "bpu_bank" && [string match scan_in* $pin])} {
        return scan
    }
    if {[$master getName] eq "bpu_bank"} {
        return partition
    }
    if {[string match fakeregfile* [$master getName]]} {
        return sram
    }
    if {[string match u_fetch_bus/station* [$inst getName]]} {
        return fetch
    }
    return other
}

# Groups of the endpoints that a net reaches through buffers and inverters.
proc reached_groups {net} {
    set groups {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set groups [expr {[string match scan_out* [$bterm getName]] ? "scan" : "other"}] 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![passes $inst]} {
                dict set groups [endpoint_group $iterm] 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [dict keys $groups]
}

# CLASSIFICATION
# A buffer that reaches several groups is counted once, in the first of them
# in the table, so that the table adds up to the level's hold buffers.
set order {fetch sram partition scan other}
set titles {fetch "fetch stations" sram "SRAM inputs" partition "partition inputs" scan "scan paths" other other}
foreach group $order {
    dict set counts $group 0
    dict set areas $group 0.0
}
set shared 0
set unclassified {}
set unclassified_area 0.0
set hold_area 0.0
foreach inst $holds {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [area $master]}]
    set reached {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend reached {*}[reached_groups [$iterm getNet]]
        }
    }
    set reached [lsort -unique $reached]
    if {![llength $reached]} {
        lappend unclassified [$inst getName]
        set unclassified_area [expr {$unclassified_area + [area $master]}]
        continue
    }
    if {[llength $reached] > 1} {
        incr shared
    }
    foreach group $order {
        if {$group in $reached} {
            dict incr counts $group
            dict set areas $group [expr {[dict get $areas $group] + [area $master]}]
            break
        }
    }
}

# TABLE
set um2 [expr {$dbu * $dbu}]
puts [format "Hold buffers of %s by the endpoints they reach through buffers and inverters" $level]
puts [format "%-18s %8s %10s %8s" group buffers "area um2" share]
foreach group $order {
    set group_area [dict get $areas $group]
    puts [format "%-18s %8d %10.1f %7.2f%%" [dict get $titles $group] [dict get $counts $group] \
        [expr {$group_area / $um2}] [expr {100.0 * $group_area / $cell_area}]]
}
if {[llength $unclassified]} {
    puts [format "%-18s %8d %10.1f %7.2f%%" "no endpoint" [llength $unclassified] \
        [expr {$unclassified_area / $um2}] [expr {100.0 * $unclassified_area / $cell_area}]]
}
puts [format "%-18s %8d %10.1f %7.2f%%" total [llength $holds] [expr {$hold_area / $um2}] \
    [expr {100.0 * $hold_area / $cell_area}]]
puts [format "Standard-cell area %.1f um2. %d buffers reach more than one group, %d are named inside a module." \
    [expr {$cell_area / $um2}] $shared $nested]

# VERDICTS
set count [llength $unclassified]
verdict hold_classified $count [expr {$count == 0}] \
    "hold buffers reach no endpoint, first [lrange $unclassified 0 2]"

# The total must match what checks/cells.tcl logged for the same database.
if {![info exists ::env(CHECK_CELLS_LOG)] || ![file readable $::env(CHECK_CELLS_LOG)]} {
    verdict hold_total [llength $holds] 0 "no readable cells log in CHECK_CELLS_LOG"
    finish
}
set cells_log $::env(CHECK_CELLS_LOG)
set stream [open $cells_log]
set text [read $stream]
close $stream
if {![regexp -line {^Database (\S+), block (\S+)$} $text -> logged_db logged_level] ||
    ![regexp -line {hold buffers (\d+) \(([0-9.]+) um2\)$} $text -> logged_count logged_area]} {
    verdict hold_total [llength $holds] 0 "no database or hold buffer line in $cells_log"
    finish
}
if {[file normalize $logged_db] ne [file normalize $::env(CHECK_DB)] || $logged_level ne $level} {
    verdict hold_total [llength $holds] 0 "$cells_log describes $logged_db ($logged_level)"
    finish
}
if {[file mtime $::env(CHECK_DB)] > [file mtime $cells_log]} {
    verdict hold_total [llength $holds] 0 "$cells_log is older than $::env(CHECK_DB)"
    finish
}
puts "checks/cells.tcl logged $logged_count hold buffers, $logged_area um2 ($cells_log)"
set area_here [expr {$hold_area / $um2}]
verdict hold_total [llength $holds] \
    [expr {[llength $holds] == $logged_count && abs($area_here - $logged_area) <= 0.05}] \
    [format "against %d and %.1f um2 in %s, here %.1f um2" $logged_count $logged_area $cells_log $area_here]
finish
