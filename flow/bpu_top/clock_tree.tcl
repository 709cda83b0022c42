set previous place
source flow/bpu_top/open.tcl
source flow/bpu_top/clock_report.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# MIRRORING
# The place stage's legalized cells are mirrored here, on its database read
# afresh, so that the result repeats run to run (flow/bpu_top/place.tcl).
optimize_mirroring
check_placement -verbose

# CLOCK WIRES
# The tree is routed on M4 and M5, and M5 has about 19 ohm/um against the
# platform's clock estimate of 51.
set_routing_layers -signal M2-M7 -clock M4-M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder would put the SRAMs and partitions on a macro tree of
# their own. Their clock pins are taken off the clock here. The SRAMs hang
# on the register tree after it is built, and the partitions get a branch
# of their own that is balanced by their published insertion delay.
set sram_pins {}
set bank_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64"} {
        foreach name {rclk wclk} {
            set term [$inst findITerm $name]
            lappend sram_pins $term
            $term disconnect
        }
    } elseif {$master eq "bpu_bank"} {
        set term [$inst findITerm clk]
        lappend bank_pins $term
        $term disconnect
    }
}
if {[llength $sram_pins] != 8 || [llength $bank_pins] != 4} {
    error "clock pins: found [llength $sram_pins] SRAM and [llength $bank_pins] partition pins"
}

# REGISTER TREES
# clk and pclk each get a tree of their own.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
set clock_net [[$block findBTerm clk] getNet]

proc place_buffer {inst x y} {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

# A new buffer takes the given pins off their net and drives them.
proc insert_driver {net terms master name x y} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    foreach term $terms {
        $term disconnect
        $term connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    place_buffer $buffer $x $y
    return $buffer
}

# LONG LEAF WIRES
# The tree builder's last branch level stands near the sides of the center
# column, and some leaf buffers near its middle were driven over 80 um of
# wire, which left their flops 60 ps after the mean (top-r2). A leaf
# buffer is moved to the nearest driver of the same level and tree where
# that is at least 20 um closer.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $::dbu}]
}
set branch_drivers {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_(\d+)_\d+_(?:_f|0)_(.+)$} [$inst getName] -> level tree]} {
        dict lappend branch_drivers $level,$tree $inst
    }
}
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} {
        continue
    }
    set input [$inst findITerm A]
    set driver [[[$input getNet] getFirstOutput] getInst]
    if {![regexp {^clkbuf_(\d+)_} [$driver getName] -> level] || ![dict exists $branch_drivers $level,$tree]} {
        continue
    }
    set best $driver
    foreach candidate [dict get $branch_drivers $level,$tree] {
        if {[distance $candidate $inst] < [distance $best $inst]} {
            set best $candidate
        }
    }
    if {[distance $best $inst] < [distance $driver $inst] - 20.0} {
        puts [format "Leaf %s: %s at %.1f um replaced by %s at %.1f um" [$inst getName] \
            [$driver getName] [distance $driver $inst] [$best getName] [distance $best $inst]]
        $input disconnect
        $input connect [[$best findITerm Y] getNet]
        incr moved
    }
}
puts "Leaf buffers moved to a nearer driver: $moved"

# FAR SINKS
# A register whose clock pin lies over 40 um from its net's driver gets a
# buffer of its own beside that driver, which then drives the long wire
# alone. u_apb/ctrl_q hung on a level-4 branch whose other loads stood 77
# to 87 um away, and saw 107.8 ps of clock slew at TT (top-r6).
set far_sinks 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
    }
    set source [$driver getInst]
    foreach term [$net getITerms] {
        set master [[$term getInst] getMaster]
        if {![$term isInputSignal] || [[$term getMTerm] getName] ne "CLK" ||
            ![regexp {^(SDF|DFF|ICG)} [$master getName]]} {
            continue
        }
        if {[distance $source [$term getInst]] <= 40.0} {
            continue
        }
        lassign [$source getLocation] x y
        set name far_sink_$far_sinks
        insert_driver $net [list $term] [[$source getMaster] getName] $name \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
        puts [format "Far sink %s: %.1f um from %s, driven by %s" [[$term getInst] getName] \
            [distance $source [$term getInst]] [$source getName] $name]
        incr far_sinks
    }
}
puts "Registers given a buffer of their own: $far_sinks"

# GATED BRANCHES
# The tree builder puts the clock gates on a tree of their own, and their
# flops came about 90 ps ahead of the ungated ones at the slow corner. That
# pulls the mean, which the port budgets count from, away from the port
# registers, and every input port then needs hold buffers. Buffers are set
# ahead of the gates' tree at the clk pin until the two groups agree within
# 10 ps.
proc gated {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            return 1
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# The buffer on the clk pin's net that leads to the given net.
proc root_buffer {net} {
    while {$net ne $::clock_net} {
        set driver [[$net getFirstOutput] getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    return $driver
}

set gated_pins {}
set free_pins {}
set gate_root {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && $gate_root eq ""} {
        set net [[$inst findITerm CLK] getNet]
        if {![string match *pclk* [$net getName]]} {
            set gate_root [root_buffer $net]
        }
    }
    if {![string match SDF* $master]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[string match *pclk* [$net getName]]} {
        continue
    }
    if {[gated $net]} {
        lappend gated_pins [get_pins [$inst getName]/CLK]
    } else {
        lappend free_pins [get_pins [$inst getName]/CLK]
    }
}
if {$gate_root eq ""} {
    error "gated branches: no clock gate on clk"
}
for {set pass 0} {$pass < 8} {incr pass} {
    estimate_parasitics -placement
    set gated_mean [lindex [arrival_spread $gated_pins slow] 2]
    set free_mean [lindex [arrival_spread $free_pins slow] 2]
    puts [format "Gated flops %.1f ps, ungated flops %.1f ps, root %s" $gated_mean $free_mean [$gate_root getName]]
    if {$free_mean - $gated_mean <= 10} {
        break
    }
    lassign [$gate_root getLocation] x y
    set gate_root [insert_driver $clock_net [list [$gate_root findITerm A]] BUFx4_ASAP7_75t_L \
        gate_delay_$pass [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# SRAM BRANCHES
# Each SRAM gets a leaf buffer of its own, driven from the same net as the
# nearest ungated leaf buffer of the register tree, so that its two clock
# pins see the depth of the flops around it.
set leaf_buffers {}
foreach net [$block getNets] {
    if {([$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]) || [string match *pclk* [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK" &&
            [string match SDF* [[[$term getInst] getMaster] getName]]} {
            if {![gated [[[$driver getInst] findITerm A] getNet]]} {
                lappend leaf_buffers [$driver getInst]
            }
            break
        }
    }
}
if {![llength $leaf_buffers]} {
    error "SRAM branches: no ungated leaf buffer in the register tree"
}

set branches {}
foreach term $sram_pins {
    set inst [$term getInst]
    set name [string map {/ _ . _} [$inst getName]]_clock
    if {[dict exists $branches $name]} {
        $term connect [[[$block findInst $name] findITerm Y] getNet]
        continue
    }
    lassign [$term getAvgXY] found x y
    set nearest {}
    set best 1e30
    foreach buffer $leaf_buffers {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $buffer
        }
    }
    set box [$inst getBBox]
    set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 2.5 : -2.5}]
    insert_driver [[$nearest findITerm A] getNet] [list $term] [[$nearest getMaster] getName] $name \
        [expr {double($x) / $dbu + $side}] [expr {double($y) / $dbu}]
    dict set branches $name [$inst getName]
    puts [format "SRAM branch: %s from %s, %.1f um away" [$inst getName] [$nearest getName] [expr {double($best) / $dbu}]]
}

# A branch whose SRAM is clocked more than 20 ps after the flops' mean
# moves up one level of the tree, since the branch buffer drives the two
# large clock pins from a long wire.
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set flop_mean [lindex [arrival_spread [scan_flop_clock_pins] slow] 2]
    set moved 0
    dict for {name sram} $branches {
        set branch [$block findInst $name]
        set late [expr {[clock_arrival [get_pins $sram/rclk] slow] - $flop_mean}]
        set driver [[[$branch findITerm A] getNet] getFirstOutput]
        if {$late < 20 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        [$branch findITerm A] disconnect
        [$branch findITerm A] connect $upper
        puts [format "SRAM branch: %s %.1f ps after the flops, moved to %s" $sram $late [$upper getName]]
        incr moved
    }
    if {!$moved} {
        break
    }
}

# PARTITION BRANCH
# The four partition clock pins sit at the channel mouths, two on each
# side of the center column. One buffer at the die center drives a buffer
# on each side, which drives the two pins there, so the four pins see
# nearly the same arrival.
set die [$block getDieArea]
set center_x [expr {([$die xMax] + [$die xMin]) / 2.0 / $dbu}]
set center_y [expr {([$die yMax] + [$die yMin]) / 2.0 / $dbu}]
set west_pins {}
set east_pins {}
foreach term $bank_pins {
    lassign [[$term getInst] getLocation] x y
    if {$x < [expr {$center_x * $dbu}]} {
        lappend west_pins $term
    } else {
        lappend east_pins $term
    }
}
set column_left [expr {[[[[lindex $west_pins 0] getInst] getBBox] xMax] / double($dbu)}]
set column_right [expr {[[[[lindex $east_pins 0] getInst] getBBox] xMin] / double($dbu)}]
set partition_clock [odb::dbNet_create $block partition_clock]
$partition_clock setSigType CLOCK
set center_buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] partition_clock_center]
[$center_buffer findITerm A] connect $clock_net
[$center_buffer findITerm Y] connect $partition_clock
place_buffer $center_buffer $center_x $center_y
insert_driver $partition_clock $west_pins BUFx12_ASAP7_75t_L partition_clock_west \
    [expr {$column_left + 10.8}] $center_y
insert_driver $partition_clock $east_pins BUFx12_ASAP7_75t_L partition_clock_east \
    [expr {$column_right - 10.8}] $center_y
# Each pin then gets a buffer of its own beside it in the center column.
# The partition's clk port runs far inside it to its first buffers, and
# with one side buffer driving two such nets over the column the pins read
# 52 ps of slew at SS and 59 ps at FF (top-r7); flat timing then found hold
# 1.7 ps worse inside a partition than its own sign-off, which drives the
# port from one BUFx4 (u_bank3/u_plru.low[29]/SI, -0.5 against +1.2 ps).
foreach term $bank_pins {
    set inst [$term getInst]
    set box [$term getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x [expr {[lsearch -exact $west_pins $term] >= 0 ? $column_left + 1.0 : $column_right - 4.0}]
    insert_driver [$term getNet] [list $term] BUFx12_ASAP7_75t_L partition_clock_[$inst getName] $x $pin_y
}
foreach term $bank_pins {
    [$term getNet] setSigType CLOCK
}

# BALANCE
# The partitions' flops lie at their pin's arrival plus the published
# mean insertion. Where they come later than the top's flops, a buffer is
# set ahead of the register tree at the clk pin, else ahead of the
# partition branch, until the two means agree within 10 ps at the slow
# corner.
set published [published_latency $::env(BANK_VIEWS)/clock_latency.txt]
set bank_mean [lindex [dict get $published slow flops] 1]
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$pin_box yMin] / double($dbu) - 3.0}]
set last_error {}
for {set pass 0} {$pass < 16} {incr pass} {
    estimate_parasitics -placement
    set top_mean [lindex [arrival_spread [scan_flop_clock_pins] slow] 2]
    set pin_mean [lindex [arrival_spread [lmap term $bank_pins {get_pins [[$term getInst] getName]/clk}] slow] 2]
    set error [expr {$pin_mean + $bank_mean - $top_mean}]
    puts [format "Balance %d: top flops %.1f ps, partition pins %.1f ps, partition flops %.1f ps, difference %.1f ps" \
        $pass $top_mean $pin_mean [expr {$pin_mean + $bank_mean}] $error]
    if {abs($error) <= 10 || ($last_error ne "" && $error * $last_error < 0)} {
        break
    }
    set last_error $error
    set loads {}
    foreach term [$clock_net getITerms] {
        if {[$term isInputSignal]} {
            set on_branch [expr {[[$term getInst] getName] eq [$center_buffer getName]}]
            if {$on_branch == ($error < 0)} {
                lappend loads $term
            }
        }
    }
    if {$error > 0} {
        insert_driver $clock_net $loads BUFx4_ASAP7_75t_L tree_delay_$pass $pin_x $pin_y
    } else {
        insert_driver $clock_net $loads BUFx4_ASAP7_75t_L partition_delay_$pass $center_x [expr {$center_y + 3.0}]
    }
}
detailed_placement -max_displacement {2500 500}
check_placement -verbose

# REPORT BEFORE REPAIR
estimate_parasitics -placement
report_flat_clock {slow fast} $published

source flow/flow_checks.tcl
write_db $top_dir/clock_tree.odb
