#!/bin/bash
# Placement trial: the top's place stage with the buffers behind tie cells
# removed ahead of the tie fanout repair. Run from the repository root after
# make top-global, with the environment that make exports to the top's
# stages; it prints the driver of every partition's update_dir_mask[8] and
# [11] pin.
#   runs/bpu_top/tie_fanout_trial.sh WORK
set -euo pipefail
work=$1
mkdir -p "$work"
cp build/bpu_top/scan_stitch.odb "$work/scan_stitch.odb"
python3 - "$work" <<'PYTHON'
import sys
work = sys.argv[1]
script = open("flow/bpu_top/place.tcl").read()
anchor = "repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H"
if script.count(anchor) != 1:
    sys.exit("FAIL the place stage has no single tie fanout repair")
removal = """# BUFFERS BEHIND TIE CELLS
set tie_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} { continue }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {[string match BUF* [[$cell getMaster] getName]] && [$load isInputSignal]} {
                lappend tie_buffers [$cell getName]
            }
        }
    }
}
puts "Buffers behind tie cells: [llength $tie_buffers]"
if {[llength $tie_buffers]} {
    remove_buffers {*}$tie_buffers
}
"""
open(f"{work}/place_trial.tcl", "w").write(script.replace(anchor, removal + anchor))
PYTHON
TOP_DIR=$work openroad -no_init -exit -threads 4 -log "$work/place.log" "$work/place_trial.tcl" </dev/null >/dev/null
grep -E 'Buffers behind tie cells|RSZ-0026|RSZ-0042' "$work/place.log"
cat > "$work/drivers.tcl" <<'TCL'
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    foreach bit {8 11} {
        set pin [[$block findInst $bank] findITerm "update_dir_mask\[$bit\]"]
        foreach term [[$pin getNet] getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
                puts [format "%s update_dir_mask\[%d\]: %d pins on the net, driver %s (%s) at %s, partition pin at %s" \
                    $bank $bit [llength [[$pin getNet] getITerms]] [$driver getName] \
                    [[$driver getMaster] getName] [$driver getLocation] [lrange [$pin getAvgXY] 1 2]]
            }
        }
    }
}
TCL
TRIAL_DB=$work/place.odb openroad -no_init -exit -threads 1 "$work/drivers.tcl" </dev/null | grep update_dir_mask
