# pdngen joins the M2 to M3 and M3 to M4 vias of each rail stack with an M3
# pad 34 nm tall. The kit spaces a long edge 25 nm from an edge of 36 nm or
# less, where the router keeps 18, so each such pad is drawn 38 nm tall,
# and its sides then keep the 18 nm of two long edges.
proc grow_via_pads {block} {
    set m3 [[ord::get_db_tech] findLayer M3]
    set height [ord::microns_to_dbu 0.038]
    set short [ord::microns_to_dbu 0.036]
    set grown 0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m3 || [$box getDY] > $short} {
                    continue
                }
                set x0 [$box xMin]
                set x1 [$box xMax]
                set y0 [expr {([$box yMin] + [$box yMax] - $height) / 2}]
                set type [$box getWireShapeType]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $m3 $x0 $y0 $x1 [expr {$y0 + $height}] $type
                incr grown
            }
        }
    }
    puts "Via pads: $grown M3 pads drawn [ord::dbu_to_microns $height] um tall"
    return $grown
}
