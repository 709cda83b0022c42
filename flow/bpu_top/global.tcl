set previous pdn
source flow/bpu_top/open.tcl
set block [ord::get_db_block]

# GLOBAL PLACEMENT
# The center column holds far more area than the top's logic needs, so the
# density target only keeps cells from piling up at their pins.
set_routing_layers -signal M2-M7
global_placement -timing_driven -density 0.6

# FETCH BUS STATIONS
# Station 1 takes a fence at the west side of the center column and station
# 2 one at its east side, each found by its register name. The fences are
# made after global placement, because the placer miscounts the free area of
# a region (GPL-0302, a negative density), and every register is moved into
# its fence at its placed height for the legalizer.
set bank_master [[ord::get_db] findMaster bpu_bank]
set column_left [ord::dbu_to_microns [$bank_master getWidth]]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set column_right [expr {$die_width - $column_left}]
set fence_width 6.48
set fence_margin 10.8
set halo 2.16
set fences [dict create \
    station1_q [expr {$column_left + $halo}] \
    station2_q [expr {$column_right - $halo - $fence_width}]]
dict for {register left} $fences {
    set x1 [ord::microns_to_dbu [expr {floor($left / 0.054) * 0.054}]]
    set x2 [expr {$x1 + [ord::microns_to_dbu $fence_width]}]
    set y1 [ord::microns_to_dbu $fence_margin]
    set y2 [ord::microns_to_dbu [expr {$die_height - $fence_margin}]]
    set region [odb::dbRegion_create $block $register]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $register]
    set count 0
    foreach cell [all_registers -cells] {
        if {[string first "$register\[" [get_full_name $cell]] < 0} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        $group addInst $inst
        set height [[$inst getMaster] getHeight]
        set y [expr {min(max([lindex [$inst getLocation] 1], $y1), $y2 - $height)}]
        $inst setLocation $x1 $y
        incr count
    }
    puts "fence $register: $count registers"
    if {$count == 0} {
        error "no register named $register"
    }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $top_dir/global.odb
