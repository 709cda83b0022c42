source [file join [file dirname [info script]] .. load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# CORE SIZE
# Every flop is counted as its scan twin, and the standard cells are grown
# by the clock tree and the repair buffers still to come, so that the final
# layout lands at the planned utilization.
set utilization 0.52
set growth 0.12
set aspect 1.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} [$master getName] -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area * (1.0 + $growth) + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $aspect / $row_height / 2) * 2 * $row_height}]
# The specification's goal for the partition's die is 7,450 um2, and the
# sized core gave 7,451 um2 in bank-r27: a core that would exceed it is
# narrowed a site at a time.
set margin 1.08
set die_goal 7450.0
while {($core_width + 2 * $margin) * ($core_height + 2 * $margin) > $die_goal} {
    set core_width [expr {$core_width - $site_width}]
}
puts [format "Floorplan: cells %.1f um2 with scan, macros %.1f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

# DIE AND ROWS
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SRAMS
# A row along the north edge near the east side, west to east. Mirrored
# pairs face their pins across a shared channel; u_dir faces the compare
# logic to the east.
# The u_way2/u_way3 channel is 3.24 um wider than the other, because the
# read data of every way passes its mouth on the way to the compare logic.
set macro_order {
    u_way0 MY 10.8
    u_way1 R0 1.08
    u_way2 MY 14.04
    u_way3 R0 1.08
    u_dir  MY 0.0
}
set east_strip 17.28
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]
set row_width [expr {5 * $macro_width + [tcl::mathop::+ {*}[lmap {name orient gap} $macro_order {set gap}]]}]
# On a narrow core the row starts at the west edge and the compare logic
# takes what is left.
set x [expr {$margin + max(0.0, $core_width - $east_strip - $row_width)}]
set y [expr {$margin + floor(($core_height - $macro_height) / $row_height) * $row_height}]
set placed 0
foreach {name orient gap} $macro_order {
    set match [lsearch -all -inline -regexp [lmap inst $macros {$inst getName}] "(^|/)$name\[./\]"]
    if {[llength $match] != 1} {
        error "expected one SRAM under $name, found [llength $match]: $match"
    }
    place_macro -macro_name [lindex $match 0] -location [list $x $y] -orientation $orient
    [$block findInst [lindex $match 0]] setPlacementStatus FIRM
    dict set sram_insts $name [$block findInst [lindex $match 0]]
    incr placed
    set x [expr {$x + $macro_width + $gap}]
}
if {$placed != [llength $macros]} {
    error "placed $placed of [llength $macros] SRAMs"
}

# KEEP-OUTS AND TAPS
# Each SRAM gets a halo of 1.08 um, a placement blockage over it and no
# rows inside it. Every row segment, however short, starts and ends on a
# tap.
set halo 1.08
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# Rows that overlap a keep-out lose the part inside it, and a placement
# blockage covers it.
proc cut_rows {west south east north} {
    odb::dbBlockage_create $::block $west $south $east $north
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $south || [$box yMin] >= $north || [$box xMax] <= $west || [$box xMin] >= $east} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set west_sites [expr {($west - [$box xMin]) / $site_width}]
        set east_start [expr {[$box xMin] + (($east - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set east_sites [expr {([$box xMax] - $east_start) / $site_width}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $::block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $site_width
        }
        if {$east_sites > 0} {
            odb::dbRow_create $::block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $site_width
        }
    }
}

# ROUTING STRIP UNDER THE SRAM ROW
# Every way's read data and the lookup address run east and west along the
# foot of the row, where M4 is closed by the SRAMs just above. With only the
# halo there, a run overflowed at the foot of each SRAM's pin edge
# (bank-r5), so a wider strip below the row is kept free of cells.
set strip_height [expr {round($::env(BANK_SOUTH_HALO_ROWS) * $row_height * $dbu)}]
set row_west [[[dict get $sram_insts u_way0] getBBox] xMin]
set row_east [[[dict get $sram_insts u_dir] getBBox] xMax]
set row_south [[[dict get $sram_insts u_way0] getBBox] yMin]
cut_rows [expr {$row_west - $halo_dbu}] [expr {$row_south - $strip_height}] \
    [expr {$row_east + $halo_dbu}] [expr {$row_south - $halo_dbu}]

# CHANNEL KEEP-OUTS
# The compare logic reads all five SRAMs, and the placer packs it into an
# open pin channel. In the u_way2/u_way3 channel (bank-r1) its mouth then
# carried the read data of u_way0 and u_way1 as well, so that channel gets
# a placement blockage and loses its rows. In the u_way0/u_way1 channel
# (bank-r22) its results ran to the east over the SRAM row, through the
# strip north of it, and global route kept 76 units of overflow there. That
# channel gets a soft blockage and keeps its rows: global placement leaves
# it empty, and the hold buffers on the two SRAMs' inputs are legalized into
# it beside their pins (kept out of it, they exceeded the 10% buffer limit of
# hold repair after the tree).
set west_box [[dict get $sram_insts u_way2] getBBox]
set east_box [[dict get $sram_insts u_way3] getBBox]
cut_rows [expr {[$west_box xMax] + $halo_dbu}] [expr {[$west_box yMin] - $halo_dbu}] \
    [expr {[$east_box xMin] - $halo_dbu}] [[$block getCoreArea] yMax]
set west_box [[dict get $sram_insts u_way0] getBBox]
set east_box [[dict get $sram_insts u_way1] getBBox]
set channel [odb::dbBlockage_create $block [expr {[$west_box xMax] + $halo_dbu}] [expr {[$west_box yMin] - $halo_dbu}] \
    [expr {[$east_box xMin] - $halo_dbu}] [[$block getCoreArea] yMax]]
$channel setSoft

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# PINS
# Every signal pin is on the east edge on M4, south to north by interface:
# clock and reset at the south-east corner, which faces the top's centre
# for u_bank0, then scan, update, result and lookup, which ends beside the
# SRAMs.
set interfaces {{clk rst_n} {scan_en scan_in* scan_out*} {update_*} {result_*} {lookup_*}}
set names [lmap term [$block getBTerms] {$term getName}]
set ordered {}
set breaks {}
foreach patterns $interfaces {
    foreach pattern $patterns {
        lappend ordered {*}[lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
    }
    lappend breaks [llength $ordered]
}
set signal_pins [lsearch -all -inline -not -regexp $names {^(VDD|VSS)$}]
if {[llength $ordered] != [llength $signal_pins]} {
    error "[expr {[llength $signal_pins] - [llength $ordered]}] ports belong to no interface"
}
set track 0.048
set track_offset 0.012
set interface_gap 8
set first_track [expr {int(ceil(($margin + 1.0 - $track_offset) / $track))}]
set last_track [expr {int(floor(($die_height - $margin - 1.0 - $track_offset) / $track))}]
set free_tracks [expr {$last_track - $first_track - $interface_gap * ([llength $interfaces] - 1)}]
set pitch [expr {$free_tracks / [llength $ordered]}]
set pin_track $first_track
set index 0
foreach name $ordered {
    if {$index > 0 && $index in $breaks} {
        incr pin_track $interface_gap
    }
    place_pin -pin_name $name -layer M4 -pin_size {0.24 0.024} \
        -location [list $die_width [expr {$track_offset + $pin_track * $track}]] \
        -force_to_die_boundary
    incr pin_track $pitch
    incr index
}
puts "Pins: [llength $ordered] on the east edge, every $pitch M4 tracks"

write_db $::env(OUTPUT_DB)
