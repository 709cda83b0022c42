set previous global
source flow/bpu_top/open.tcl
set block [ord::get_db_block]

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

set row_pitch [ord::microns_to_dbu 2.7]

proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    return $flops
}

# Serpentine through bands of 2.7 um, from south to north, so that
# neighbours in the chain sit close together.
proc serpentine {flops} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $::row_pitch}] $flop
    }
    set order {}
    set eastward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
        foreach flop [lsort -integer $direction -index 1 [dict get $rows $row]] {
            lappend order [lindex $flop 0]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

# CHAINS BY CLOCK
# Chain 0 holds the APB domain. The core domain's flops are split by x into
# three chains of equal length, west, middle and east, so that each fetch
# bus station lies in one chain.
set chains [list [serpentine [scan_flops pclk]]]
set core_flops [lsort -integer -index 1 [scan_flops clk]]
set length [expr {int(ceil([llength $core_flops] / 3.0))}]
for {set part 0} {$part < 3} {incr part} {
    set first [expr {$part * $length}]
    lappend chains [serpentine [lrange $core_flops $first [expr {$first + $length - 1}]]]
}
set chained [tcl::mathop::+ {*}[lmap chain $chains {llength $chain}]]
set all_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr all_flops
    }
}
if {$chained != $all_flops} {
    error "scan chains hold $chained of $all_flops scan flops"
}

set chain 0
foreach order $chains {
    # A chain must not end on a synchronizer's first stage, whose output
    # would then reach scan_out past the second stage.
    while {[string match *_sync.stage1* [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    # STITCH
    # SDFH gives QN, so the chain inverts at every flop.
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

    # The RTL ties each scan output low until insertion.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_unloaded $tie_net
    puts "Chain $chain: scan_in\[$chain\] to scan_out\[$chain\], [llength $order] flops, last [[lindex $order end] getName]"
    incr chain
}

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

source flow/flow_checks.tcl
write_db $top_dir/scan_stitch.odb
