set previous scan_stitch
source flow/bpu_top/open.tcl
set_routing_layers -signal M2-M7
estimate_parasitics -placement

# PORT BUFFERS AND ELECTRICAL REPAIR
buffer_ports -inputs -outputs

# The west and east pins sit over the partitions, where there are no rows,
# and the legalizer packed their buffers into the channel mouths, which
# then overflowed in global routing. Each of those buffers is set at the
# column edge on its pin's row instead, beside the station fences. The
# legalizer moved buffers that shared a row by up to four rows, some into
# the M8 via bands, where M6 has no capacity, and their wires then ran the
# partition's width there. Buffers that share a row are set side by side,
# away from the fence.
set block [ord::get_db_block]
set bank_width [ord::dbu_to_microns [[[ord::get_db] findMaster bpu_bank] getWidth]]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set row_height 0.27
set buffer_step 1.08
set row_count [dict create]
set moved 0
foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL"} {
        continue
    }
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set pin_x [ord::dbu_to_microns [$pin_box xMin]]
    set pin_y [ord::dbu_to_microns [$pin_box yMin]]
    set row [expr {floor($pin_y / $row_height) * $row_height}]
    if {$pin_x < 1.0} {
        set side west
        set x [expr {$bank_width + 9.72}]
        set direction 1
    } elseif {$pin_x > $die_width - 1.0} {
        set side east
        set x [expr {$die_width - $bank_width - 10.8}]
        set direction -1
    } else {
        continue
    }
    set key "$side $row"
    dict incr row_count $key
    set x [expr {$x + $direction * ([dict get $row_count $key] - 1) * $buffer_step}]
    foreach term [[$port getNet] getITerms] {
        set inst [$term getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $row]
            incr moved
        }
    }
    # Repair would split the wire over the partition with buffers that
    # land in the channels again. It is about 96 um of M6 and needs none.
    [$port getNet] setDoNotTouch 1
}
puts "Port buffers set at the column edges: $moved"
repair_design

# TIE CELLS
# update_dir_mask[15:4] are constants (tied high in u_retire), and
# synthesis put a BUFx2 between each TIEHI and its loads. The tie fanout
# repair then saw the buffer as the tie cell's only load, and the buffer
# drove some 200 um to the partition pins of both columns: the one pin
# over sign-off's slew limit in top-r9 (update_repeater_23/A, 0.326 ns at
# SS), on a net that no timing path crosses. Buffers behind tie cells are
# therefore removed first, so that every load gets a tie cell of its own
# beside it (placement trial on top-r8's database: 15 buffers removed,
# 181 TIEHI, each partition pin's tie cell 9 um away;
# runs/bpu_top/tie_fanout_trial.txt). remove_buffers with no argument
# would remove every buffer, hence the guard.
set tie_buffers {}
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {[string match BUF* [[$cell getMaster] getName]] && [$load isInputSignal]} {
                lappend tie_buffers [$cell getName]
            }
        }
    }
}
puts "Buffers behind tie cells: [llength $tie_buffers]"
if {[llength $tie_buffers]} {
    remove_buffers {*}$tie_buffers
}
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L

# TIMING REPAIR AT THE SLOW CORNER
# Timing repair can leave slew misses on the nets it rebuilt, so electrical
# repair runs once more after it.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_design

# LEGALIZATION
# Repair puts port and wire buffers over the partitions, where there are no
# rows, so the legalizer may move a cell by a partition's width.
detailed_placement -max_displacement {2500 500}
check_placement -verbose
# Mirroring runs at the start of the clock-tree stage, on this database
# read afresh: run here, after repair in the same session, it mirrored
# 7,679 or 7,680 cells run to run on the same input (runs/bpu_top/
# place_repeat.txt), and on the database read afresh 7,679 in each of nine
# runs at 1, 4 and 8 threads.
source flow/flow_checks.tcl

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded

# SUPPLY DROP
# An estimate at the slow corner from the bumps alone. Every SRAM counts
# 2.5 mW and the top's cells their default activity. The partitions carry
# no power in their timing model, so their own drop is left to their runs.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        psm::set_inst_power $inst [sta::cmd_scene] 2.5e-3
    }
}
analyze_power_grid -net VDD -voltage_file $top_dir/place_VDD.csv
analyze_power_grid -net VSS -voltage_file $top_dir/place_VSS.csv

write_db $top_dir/place.odb
