set previous scan_swap
source flow/bpu_top/open.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails in the rows of the center column and channels, M5 straps
# to lift them, and the M8 and M9 mesh over the whole die, whose pattern
# flow/bpu_top/mesh.tcl sets. Above M6 the default via arrays break the
# kit's cut spacing, hence the cut pitches.
#
# The grid analysis joins a partition's current to its M5 supply pins on
# the row through the partition's centre, and in top-r9 (M8 and M9 every
# 12.5 um) 42.1 mV of u_bank1's 61.3 mV VDD drop fell on those 0.12 um pins
# between that row and the nearest stack. The M8 offset therefore centres
# a VSS strap, and its stacks, on both partition rows; the VDD straps are
# then 3.036 um away. On top-r8's placed database, these pitches with the
# VSS strap 0.48 um above each row read 35.6 mV on VDD and 19.1 mV on VSS
# on the flow's estimate, against 73.9 and 51.1 mV for top-r8's grid
# (runs/bpu_top/ir_grid_trials.txt). No M8 pattern puts both rails on the
# row.
#
# Every stack from an M5 strap to M8 is cut to eight rows in the strap's
# middle. Its M6 and M7 pads are then 0.6 um tall, inside the 0.64 um
# width limit of both layers. Full stacks in the column broke M6.W.2 and
# V7.M7.EN.1 (top-r6), and four rows gave 7 ohm a stack, where a
# partition's stacks next to its feed row carried up to 4.8 mA.
source flow/bpu_top/mesh.tcl
set stack_rows 8
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set rows [partition_rows $block]
set m8_offset [m8_offset $rows]
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $m8_pitch \
    -spacing [expr {$m8_pitch / 2 - $mesh_width}] -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch \
    -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -offset $mesh_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The partitions bring their supply on M5 straps, which the M8 mesh meets
# directly above them. The west and east pins' wires cross the partitions
# on M6, and a via stack as tall as the M8 strap closed every M6 track
# under it (top-r2), which the eight-row stacks leave free. The stacks
# keep one column whatever the pins' width: on 0.408 um pins (a partition
# trial) five columns at six rows put V6 cuts narrower than their M7 pad,
# which the kit's V6.M7.AUX.2 forbids.
define_pdn_grid -name partitions -macro -cells bpu_bank -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows -max_columns 1

# SRAMS
# The core straps need not cross an SRAM, so each takes M5 straps of its
# own across its M4 supply pins, lifted to the M8 mesh. The SRAMs' 2.5 mW
# sets the top's worst drop, which falls from 2.95% to 2.0% as the strap
# pitch goes from 2.7 to 0.675 um, so the straps stand that close.
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 0.675 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

pdngen -dont_add_pins
source flow/via_pads.tcl
grow_via_pads $block

# The VSS M8 strap nearest each partition row must cover the row.
set m8 [$tech findLayer M8]
foreach row $rows {
    set best ""
    foreach swire [[$block findNet VSS] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m8} {
                continue
            }
            set centre [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2}]
            if {$best eq "" || abs($centre - $row) < abs($best - $row)} {
                set best $centre
            }
        }
    }
    if {$best eq "" || abs($best - $row) > 0.02} {
        error "PDN: no VSS M8 strap centred on the partition row at $row um (nearest at $best um)"
    }
    puts [format "PDN: partition row %.3f um, VSS M8 strap centred at %.3f um" $row $best]
}

# BUMPS
# Each rail is fed at bumps 50 um apart, VSS set half a mesh pitch east and
# 25 um north of VDD, so every bump sits on an M9 strap of its own net (50
# um is eight M9 pitches). A bump is a pin over the 16 um of strap under
# its pad, which the grid analysis takes as the source. The mesh offset
# puts two bump columns of each rail over every partition: at 5 um the
# last VSS column fell off the east edge, and the east partitions' VSS
# drop was 22.4 to 23.6 mV in the mesh against 13.7 to 15.0 mV in the west
# (top-r7). The pin is centred on the strap, whose centre the offset
# gives; up to top-r9 it was set 1 um east of it, half off the strap.
# The 16 um pad also covers its net's straps one mesh pitch to either
# side, so each bump is a pin over those three straps (up to top-r12 it
# was the middle one alone).
set bump_pitch 50.0
set pad_size 16.0
set bump_file [open $top_dir/bumps.txt w]
set first_bump [dict create \
    VDD [list $mesh_offset [expr {$bump_pitch / 2}]] \
    VSS [list [expr {$mesh_offset + $mesh_pitch / 2}] $bump_pitch]]
set m9 [$tech findLayer M9]
dict for {net_name start} $first_bump {
    set net [$block findNet $net_name]
    set port [$block findBTerm $net_name]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $net $net_name]
    }
    $port setIoType INOUT
    $port setSigType [$net getSigType]
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
    lassign $start x0 y0
    set count 0
    for {set x $x0} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $y0} {$y + $pad_size / 2 < $die_height} {set y [expr {$y + $bump_pitch}]} {
            set pin [odb::dbBPin_create $port]
            foreach strap [list [expr {$x - $mesh_pitch}] $x [expr {$x + $mesh_pitch}]] {
                if {$strap - $mesh_width / 2 < 0 || $strap + $mesh_width / 2 > $die_width} {
                    continue
                }
                odb::dbBox_create $pin $m9 \
                    [ord::microns_to_dbu [expr {$strap - $mesh_width / 2}]] \
                    [ord::microns_to_dbu [expr {$y - $pad_size / 2}]] \
                    [ord::microns_to_dbu [expr {$strap + $mesh_width / 2}]] \
                    [ord::microns_to_dbu [expr {$y + $pad_size / 2}]]
                for {set point [expr {$y - $pad_size / 2 + $mesh_width / 2}]} \
                    {$point <= $y + $pad_size / 2 - $mesh_width / 2} \
                    {set point [expr {$point + $mesh_width}]} {
                    puts $bump_file [format "%s M9 %.3f %.3f" $net_name $strap $point]
                }
            }
            $pin setPlacementStatus FIRM
            incr count
        }
    }
    puts "$net_name: $count bumps"
}
close $bump_file

# UPPER LAYERS
# M6 and M7 are open over the center column too. With them blocked there
# (the plan's first layer split, top-r5), the column's logic routed on M2
# to M5 alone: global route used 43% of M2, and detailed route still had
# 3,159 violations after its 2nd iteration, most of them on M2 to M4 (end
# of line keep-out, shorts and spacing), and was stopped after four hours.
# The partitions keep M6 and M7 for the fetch bus and the lookup loop.

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $top_dir/pdn.odb
