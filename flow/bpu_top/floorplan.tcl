source flow/bpu_top/open.tcl
set block [ord::get_db_block]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc dbu {value} {
    return [ord::microns_to_dbu $value]
}

# Round a coordinate down to the placement grid (site width or row height).
proc snap {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# OUTLINE
# The die is two partition heights and one channel tall and twice as wide.
# Core and die coincide, because the partitions sit in the die's corners.
# The north partitions start on a 2.16 um step, where rows (0.27 um) and
# the partitions' M4 pin tracks (0.048 um) meet, so the channel is the
# narrowest such gap of at least 10.8 um.
set site_width 0.054
set row_height 0.27
set bank_master [[ord::get_db] findMaster bpu_bank]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set north_y [expr {ceil(($bank_height + 10.8) / 2.16 - 1e-6) * 2.16}]
set channel [expr {$north_y - $bank_height}]
if {$channel > 12.0} {
    error "channel of $channel um is over 12 um"
}
set die_height [expr {$north_y + $bank_height}]
set die_width [snap [expr {2 * $die_height}] $site_width]
set outline [list 0 0 $die_width $die_height]
initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The outer rails of the first and last rows would lie on the die edge and
# lose their vias, so those two rows are removed.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0 || [$box yMax] == [ord::microns_to_dbu $die_height]} {
        odb::dbRow_destroy $row
    }
}

# PARTITIONS
# Each partition sits in one corner, mirrored so that its east pin edge
# faces the center column.
set column_left $bank_width
set column_right [expr {$die_width - $bank_width}]
set corners [dict create \
    u_bank0 [list 0 $north_y R0] \
    u_bank1 [list 0 0 MX] \
    u_bank2 [list $column_right $north_y MY] \
    u_bank3 [list $column_right 0 R180]]
foreach inst [instances_of bpu_bank] {
    lassign [dict get $corners [$inst getName]] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [dbu $die_width] || [$box yMax] > [dbu $die_height]} {
        error "[$inst getName] lies outside the die"
    }
}

# TOP SRAMS
# The four SRAMs stand in mirrored pairs at the north and south ends of the
# center column, pins facing the logic between them. Their obstructions
# close M2 and M4, and the column has no M6, so they are kept out of its
# middle, where the east-west traffic of the top's logic crosses. The
# indirect tables are read with the lookup address, so they sit north,
# nearer the partitions' clock and lookup pins. The base tables are read in
# S2 and sit south. Closer to the die edge than 10.8 um, the rails beside
# an SRAM reach no M5 strap (PDN-0179).
set center_x [expr {$die_width / 2.0}]
set sram_master [[ord::get_db] findMaster fakeregfile_128x64]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set logic_half_width 30.0
set sram_west [snap [expr {$center_x - $logic_half_width - $sram_width}] $site_width]
set sram_east [snap [expr {$center_x + $logic_half_width}] $site_width]
set sram_margin 10.8
set sram_north [snap [expr {$die_height - $sram_margin - $sram_height}] $row_height]
set sram_south [snap $sram_margin $row_height]
set sram_places [dict create \
    u_ind0 [list $sram_west $sram_north MY] \
    u_ind1 [list $sram_east $sram_north R0] \
    u_base0 [list $sram_west $sram_south MY] \
    u_base1 [list $sram_east $sram_south R0]]
foreach inst [instances_of fakeregfile_128x64] {
    if {![regexp {u_(base|ind)[01]} [$inst getName] wrapper]} {
        error "no place for SRAM [$inst getName]"
    }
    lassign [dict get $sram_places $wrapper] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# ROWS AND TAPS
# Rows are cut 2.16 um (40 sites) around every macro, which keeps cells off
# the pin edges and leaves the cut rows on the die's site grid.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2.16 -halo_width_y 2.16

# CHANNELS
# The channels between partitions take repair buffers only, so the global
# placer is kept out of them by soft blockages.
foreach x [list 0 $column_right] {
    set blockage [odb::dbBlockage_create $block [dbu $x] [dbu $bank_height] \
        [dbu [expr {$x + $bank_width}]] [dbu $north_y]]
    $blockage setSoft
}

# PINS
# clk enters at the middle of the north edge. The other pins are grouped by
# interface on their edges: north and south pins on M3, below the M5 supply
# straps that reach the die edge there, and west and east pins on M6, where
# they run over the partitions.
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# The pin placer keeps pins off every edge that a macro touches, whatever
# its layers, so the pins over the partitions are placed one by one. The
# power grid's M8 straps (2.0 um, alternately VDD and VSS every 3.036 um,
# flow/bpu_top/mesh.tcl) meet the M5 straps by via stacks through M6 and
# M7, cut to 0.6 um (eight rows) in the strap's middle. Over the partitions
# pins keep 0.3 um clear of a stack. In the channels, where the core grid's
# straps and the stacks of the channel pair stand, they keep 0.6 um clear
# of the whole strap, which at this pitch leaves no pin in a channel. The
# grid stage's offset places a strap's centre, not its lower edge, so a
# band starts half a strap width below it.
source flow/bpu_top/mesh.tcl
set strap_pitch [expr {$m8_pitch / 2}]
set strap_width $mesh_width
set strap_offset [expr {fmod([m8_offset [partition_rows $block]] - $strap_width / 2 + 100 * $strap_pitch, $strap_pitch)}]
set strap_margin 0.6
set stack_half_height 0.3
set stack_margin 0.3
proc free_of_straps {y} {
    set phase [expr {fmod($y - $::strap_offset + 10 * $::strap_pitch, $::strap_pitch)}]
    if {$y > $::bank_height && $y < $::north_y} {
        return [expr {$phase > $::strap_width + $::strap_margin && $phase < $::strap_pitch - $::strap_margin}]
    }
    set distance [expr {abs($phase - $::strap_width / 2)}]
    set clearance [expr {min($distance, $::strap_pitch - $distance)}]
    return [expr {$clearance > $::stack_half_height + $::stack_margin}]
}

proc spread_pins {names x y_low y_high} {
    set slots {}
    for {set y [expr {$y_low + 0.5}]} {$y < $y_high - 0.5} {set y [expr {$y + 0.064}]} {
        if {[free_of_straps $y]} {
            lappend slots $y
        }
    }
    puts [format "Pins at x = %.1f: %d on %d free M6 tracks" $x [llength $names] [llength $slots]]
    set step [expr {double([llength $slots]) / [llength $names]}]
    if {$step < 1} {
        error "[llength $names] pins do not fit in [llength $slots] free M6 tracks"
    }
    set index [expr {$step / 2}]
    foreach name $names {
        set y [lindex $slots [expr {int($index)}]]
        place_pin -pin_name $name -layer M6 -location [list $x $y] \
            -pin_size {0.5 0.032} -force_to_die_boundary
        set index [expr {$index + $step}]
    }
}

set clock_x [snap $center_x 0.036]
place_pin -pin_name clk -layer M3 -location [list $clock_x $die_height] \
    -pin_size {0.018 0.5} -force_to_die_boundary

# The prediction pins take the middle of the west edge, between the two
# halves of the fetch bus.
set fetch_in [port_names fetch_in*]
set west [concat [lrange $fetch_in 0 263] [port_names pred_*] [lrange $fetch_in 264 end]]
spread_pins $west 0 0 $die_height
spread_pins [port_names fetch_out*] $die_width 0 $die_height

set column "[expr {$column_left + 1}]-[expr {$column_right - 1}]"
set_io_pin_constraint -region top:$column -pin_names [port_names {pclk rst_n presetn apb_*}]
set_io_pin_constraint -region bottom:$column -pin_names [port_names {redirect_* retire_* scan_*}]
# The pin placer does not see the hand-placed clk pin, and put two APB
# pins on the M3 tracks beside it (two spacing markers in top-r6).
place_pins -hor_layers M6 -ver_layers M3 \
    -exclude top:[expr {$clock_x - 1.0}]-[expr {$clock_x + 1.0}]

# REPORTS
report_design_area
write_db $top_dir/floorplan.odb
