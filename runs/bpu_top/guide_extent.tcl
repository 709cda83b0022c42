# Guide extent of the nets that the west and east ports drive.
# Usage: DB=<database after global route> OUT=<report> openroad -no_init -exit runs/bpu_top/guide_extent.tcl
# For each fetch_in and pred_ port: the net's half perimeter over its pins
# and the port's pin, and the summed length of its global-route guide boxes
# by layer (each box's longer side; boxes of one gcell count 0.57 um). A
# net routed straight along M6 reads about 1.0 times its half perimeter.
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set dbu [$block getDbUnitsPerMicron]
set nets 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match fetch_in* $name] && ![string match pred_* $name]} { continue }
    set net [$bterm getNet]
    if {$net eq "NULL"} { continue }
    set xs {}; set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x; lappend ys $y
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set bylayer [dict create]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        if {![dict exists $bylayer $layer]} { dict set bylayer $layer 0.0 }
        dict set bylayer $layer [expr {[dict get $bylayer $layer] + max([$box dx], [$box dy]) / double($dbu)}]
    }
    if {[dict size $bylayer] == 0} {
        error "$name: net [$net getName] has no guides in $::env(DB)"
    }
    set total 0
    set parts {}
    dict for {layer length} $bylayer {
        set total [expr {$total + $length}]
        lappend parts [format "%s=%.0f" $layer $length]
    }
    set pin_y [expr {[lindex $ys end] / double($dbu)}]
    puts $out [format "%s %s py=%.3f hpwl=%.1f guide=%.1f %s loads=%d" $name [$net getName] $pin_y $hpwl $total \
        [join $parts " "] [llength [$net getITerms]]]
    incr nets
}
close $out
if {$nets == 0} {
    error "no port nets found in $::env(DB)"
}
puts "Guide extent: $nets port nets written to $::env(OUT)"
