read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set shift [expr {int([ord::microns_to_dbu 6.0])}]

# TOP: NORTH PARTITIONS RAISED
# The die grows by 6 um and the north partitions move with its edge, which
# widens both channels and breaks the 2:1 outline.
if {[$block getName] eq "bpu_top"} {
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $shift}]]
    foreach name {u_bank0 u_bank2} {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + $shift}]
    }
    write_db $::env(OUTPUT_DB)
    exit
}

# PARTITION: CELLS SWAPPED TO SLVT
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} {
        continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}

# PARTITION: HOLD BUFFERS
# Unconnected buffers under the names that hold repair gives, about 14% of
# the cell area.
set buffer [$db findMaster BUFx2_ASAP7_75t_SL]
set core [$block getCoreArea]
for {set index 0} {$index < 5000} {incr index} {
    set inst [odb::dbInst_create $block $buffer hold[expr {900000 + $index}]]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}

# PARTITION: WIDENED DIE
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] * 3 / 10}] [$die yMax]]
write_db $::env(OUTPUT_DB)
