# Reproduction of the ECO round on the routed partition: a small repair,
# new and resized cells placed with every other cell locked, the touched
# nets' wires destroyed, and detailed route. HOLD_NETS=1 holds every other
# routed net as a special net while the router runs; PIN_ACCESS=1 runs pin
# access first and routes with -no_pin_access. Run from the repository
# root on a routed database:
#   DESIGN=bpu_bank SDC=constraints/bpu_bank.flow.sdc MAX_ROUTING_LAYER=M5 \
#   INPUT_DB=build/bpu_bank/eco.odb openroad -no_init -exit -threads 4 runs/bpu_bank/eco_reroute.tcl
source flow/load.tcl
set block [ord::get_db_block]

proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# EDIT
set before [net_pins $block]
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
repair_design -slew_margin 15
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set touched [dict create]
dict for {name list} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $list} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    dict set touched $name 1
}
puts "Nets to reroute: [dict size $touched]"
global_route -end_incremental
set fill {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${cell}_ASAP7_75t_$vt
    }
}
filler_placement -prefix FILL_ $fill
global_connect

# HOLD
# Every other routed net becomes special, its wire detached and its shapes
# drawn as special wires.
set route_args {}
if {[info exists ::env(PIN_ACCESS)]} {
    pin_access
    lappend route_args -no_pin_access
}
set held {}
if {[info exists ::env(HOLD_NETS)]} {
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
            continue
        }
        set special [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $special $via [expr {([$shape xMin] + [$shape xMax]) / 2}] \
                        [expr {([$shape yMin] + [$shape yMax]) / 2}] NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
        }
        $net clearGuides
        $wire detach
        $net setSpecial
        foreach iterm [$net getITerms] {
            $iterm setSpecial
        }
        lappend held [list $net $wire $special]
    }
    puts "Nets held: [llength $held]"
}

# ROUTE
detailed_route -droute_end_iter 8 -verbose 1 {*}$route_args
foreach entry $held {
    lassign $entry net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    foreach iterm [$net getITerms] {
        $iterm clearSpecial
    }
    $wire attach $net
}
puts "Routed: [design_is_routed]"
