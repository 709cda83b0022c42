set previous pdn
source flow/bpu_top/open.tcl
set block [ord::get_db_block]

# GLOBAL PLACEMENT
# The center column holds far more area than the top's logic needs, so the
# density target only keeps cells from piling up at their pins. At 0.6 the
# logic packed into one block at the die center, where detailed route left
# most of its violations on M2 (top-r5); 0.5 spreads it by a fifth.
set_routing_layers -signal M2-M7
global_placement -timing_driven -density 0.5

# FETCH BUS STATIONS
# Station 1 takes a fence at the west side of the center column and station
# 2 one at its east side, each found by its register name. The fences are
# made after global placement, because the placer miscounts the free area of
# a region (GPL-0302, a negative density). The registers are then set in
# their fence near the row of their bus pin, scaled from the edge to the
# fence height, so that each bus wire runs nearly straight on M6.
set bank_master [[ord::get_db] findMaster bpu_bank]
set column_left [ord::dbu_to_microns [$bank_master getWidth]]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set column_right [expr {$die_width - $column_left}]
set fence_width 6.48
set fence_margin 10.8
set halo 2.16
set row_height 0.27
set fences [dict create \
    station1_q [expr {$column_left + $halo}] \
    station2_q [expr {$column_right - $halo - $fence_width}]]
dict for {register left} $fences {
    set x1 [expr {floor($left / 0.054 + 1e-6) * 0.054}]
    set y1 $fence_margin
    set y2 [expr {$die_height - $fence_margin}]
    set region [odb::dbRegion_create $block $register]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu [expr {$x1 + $fence_width}]] [ord::microns_to_dbu $y2]
    set group [odb::dbGroup_create $region $register]
    set registers {}
    set pattern [string cat $register {\[(\d+)\]}]
    foreach cell [all_registers -cells] {
        if {[regexp $pattern [get_full_name $cell] -> bit]} {
            lappend registers [list $bit [sta::sta_to_db_inst $cell]]
        }
    }
    set count [llength $registers]
    puts "fence $register: $count registers"
    if {$count == 0} {
        error "no register named $register"
    }
    set index 0
    set port [dict get {station1_q fetch_in station2_q fetch_out} $register]
    foreach entry [lsort -integer -index 0 $registers] {
        lassign $entry bit inst
        $group addInst $inst
        set pin_box [[lindex [[$block findBTerm "$port\[$bit\]"] getBPins] 0] getBBox]
        set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        set pin_y [expr {$y1 + $pin_y / $die_height * ($y2 - $y1 - $row_height)}]
        set x [expr {$x1 + ($index % 3) * $fence_width / 3}]
        set y [expr {floor($pin_y / $row_height) * $row_height}]
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        incr index
    }
}

# The flow's checks wait for the scan chains, because the scan inputs are
# open until they are stitched.
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $top_dir/global.odb
