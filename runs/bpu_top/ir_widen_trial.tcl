# What-if for the grid estimate: each M5 supply pin of the partition's
# master in a copy of a placed top database gets a box WIDEN um wider, on
# the side away from the other rail's pin in the master's own frame, as
# if the partition's straps were that much wider. Only the database copy
# changes; run the grid trial's estimate script on OUTPUT_DB afterwards
# (runs/bpu_top/ir_grid_trial.sh builds that script).
#   INPUT_DB=... OUTPUT_DB=... WIDEN=0.24 openroad -no_init -exit ir_widen_trial.tcl
read_db $::env(INPUT_DB)
set master [[ord::get_db] findMaster bpu_bank]
set m5 [[ord::get_db_tech] findLayer M5]
set add [expr {round($::env(WIDEN) * 1000)}]
set count 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {$name ni {VDD VSS}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        set boxes {}
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $m5} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$name eq "VDD"} {
                odb::dbBox_create $mpin $m5 $x0 $y0 [expr {$x1 + $add}] $y1
            } else {
                odb::dbBox_create $mpin $m5 [expr {$x0 - $add}] $y0 $x1 $y1
            }
            incr count
        }
    }
}
if {$count != 32} {
    error "expected 16 M5 pins per rail, widened $count"
}
puts "Widened $count pin boxes by $::env(WIDEN) um"
write_db $::env(OUTPUT_DB)
