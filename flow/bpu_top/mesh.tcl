# M8 AND M9 MESH
# The mesh's pattern, shared by the grid stage, which builds it, and the
# floorplan, which keeps the west and east pins' M6 tracks clear of its via
# stacks. Straps are 2.0 um, the widest M8 and M9 that the kit allows, at
# the densest pitches that keep the kit's 1.0 um spacing between long
# edges: M9 every 6.25 um (1.125 um between straps) and M8 every 6.072 um
# (1.036 um). A stripe's offset is its first strap's centre, and the VSS
# straps lie half a pitch above or east of the VDD ones.
set mesh_width 2.0
set mesh_pitch 6.25
set mesh_offset 1.5
set m8_pitch 6.072

# The y of the partitions' centre rows, south first.
proc partition_rows {block} {
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "bpu_bank"} {
            continue
        }
        set box [$inst getBBox]
        lappend rows [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2}]
    }
    set rows [lsort -real -unique $rows]
    if {[llength $rows] != 2} {
        error "MESH: the partitions' centre rows are $rows, not two rows"
    }
    return $rows
}

# The M8 offset (the first VDD strap's centre) that sets a VSS strap on
# both partition rows. Their distance is 16 M8 pitches within 12 nm, which
# the offset splits, so each strap lies 6 nm from its row.
proc m8_offset {rows} {
    lassign $rows south north
    set vss_row [expr {($south + $north + 16 * $::m8_pitch) / 2}]
    return [expr {fmod($vss_row - $::m8_pitch / 2 + 100 * $::m8_pitch, $::m8_pitch)}]
}
