source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set chain_count 4

# A net that feeds nothing loses its drivers, and their inputs in turn.
proc remove_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
    foreach input $inputs {
        remove_unloaded $input
    }
}

# CHAIN ORDER
# Flops are taken in horizontal bands, one band per chain, each walked as a
# serpentine so that neighbours in the chain sit close together.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
if {[llength $flops] < $chain_count} {
    error "found [llength $flops] scan flops for $chain_count chains"
}
set flops [lsort -integer -index 2 $flops]
set chain_length [expr {int(ceil(double([llength $flops]) / $chain_count))}]
set row_pitch [expr {round(2.7 * [$block getDbUnitsPerMicron])}]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
    set rows {}
    foreach flop $band {
        dict lappend rows [expr {[lindex $flop 2] / $row_pitch}] $flop
    }
    set order {}
    set eastward 0
    foreach row [lsort -integer [dict keys $rows]] {
        set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
        foreach flop [lsort -integer $direction -index 1 [dict get $rows $row]] {
            lappend order [lindex $flop 0]
        }
        set eastward [expr {!$eastward}]
    }

    # STITCH
    # SDFH gives QN, so the chain inverts at every flop; the shift test
    # expects that.
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $net
        }
    }

    # The RTL ties each scan output low until insertion. The buffers that
    # drove the old net are removed with it, or the netlist would drive the
    # port twice.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_unloaded $tie_net
    puts "Chain $chain: scan_in\[$chain\] to scan_out\[$chain\], [llength $order] flops"
}

# SCAN ENABLE TREE
# Placement's repair drove the enable's pins from buffers of up to 65
# loads, and one such net read 223 ps at global route but 334 ps once
# extracted (bank-r8, against the 320 ps limit). The enable pins are
# therefore taken off that tree, grouped at most 24 neighbours to a group
# within 6.48 um bins, and each group gets a buffer of its own on the
# scan_en port. Repair builds the levels above.
proc from_scan_enable {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set dbu [$block getDbUnitsPerMicron]
set enable_net [[$block findBTerm scan_en] getNet]
set bin [expr {6.48 * $dbu}]
set bins [dict create]
set old_nets {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || ![regexp {^(SDF|ICG)} [[$inst getMaster] getName]] ||
        ![from_scan_enable [$iterm getNet]]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend bins [expr {int($x / $bin)}],[expr {int($y / $bin)}] [list $x $y $iterm]
    lappend old_nets [[$iterm getNet] getName]
}
set enable_pins [llength $old_nets]
if {$enable_pins == 0} {
    error "scan enable: no SE pin is driven from scan_en"
}
set enable_buffers 0
dict for {key members} $bins {
    set members [lsort -real -index 0 $members]
    for {set start 0} {$start < [llength $members]} {incr start 24} {
        set group [lrange $members $start [expr {$start + 23}]]
        set name scan_enable_$enable_buffers
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
        set output [odb::dbNet_create $block ${name}_net]
        set sum_x 0
        set sum_y 0
        foreach member $group {
            lassign $member x y iterm
            $iterm disconnect
            $iterm connect $output
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        [$buffer findITerm A] connect $enable_net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr enable_buffers
    }
}
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne $enable_net} {
        remove_unloaded $net
    }
}
puts "Scan enable: $enable_pins pins on $enable_buffers buffers"

# UNUSED TIE CELLS
foreach inst [$block getInsts] {
    set tie [[$inst getMaster] getName]
    if {![regexp {^TIE(HI|LO)} $tie -> level]} {
        continue
    }
    set output [$inst findITerm [expr {$level eq "HI" ? "H" : "L"}]]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

source [file join [file dirname [info script]] flow_checks.tcl]

write_db $::env(OUTPUT_DB)
