# Writes one line per placed instance: its kind and its box in um.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match fakeregfile* $name]} {
        set kind sram
    } elseif {[$master isBlock]} {
        set kind partition
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    } elseif {[string match SDF* $name] || [string match DFF* $name]} {
        set kind flop
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $out "$kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $out
