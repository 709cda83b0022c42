#!/bin/bash
# M7 jumper trial on a grid trial's database: for every VDD supply pin of
# each partition, a V5 and V6 stack on the row where the analysis joins the
# partition's current, and a 0.6 um M7 strap from there to the pin's
# nearest VDD stack, then the same IR estimate. Run from the repository root
# with the environment of runs/bpu_top/ir_grid_trial.sh, after that script
# has run in GRID (whose ir_VDD.csv and em_VDD.csv give the pins and stacks).
#   runs/bpu_top/ir_jumper_trial.sh GRID WORK
set -euo pipefail
grid=$1 work=$2
mkdir -p "$work"
python3 - "$grid" "$work" <<'PYTHON'
import csv, sys
from collections import defaultdict
grid, work = sys.argv[1:]
centres = {}
for row in csv.DictReader(open(f"{grid}/ir_VDD.csv")):
    if row["Instance"].startswith("u_bank"):
        centres[row["Instance"]] = (float(row["X location"]), float(row["Y location"]))
if len(centres) != 4:
    sys.exit(f"FAIL found {len(centres)} partition nodes")
nodes, cuts = set(), defaultdict(list)
reader = csv.reader(open(f"{grid}/em_VDD.csv"))
next(reader)
for layer0, x0, y0, layer1, x1, y1, amps in reader:
    x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
    if layer0 == "M5" and layer1 == "M5":
        nodes.update({(x0, y0), (x1, y1)})
    elif layer0 == "M5" and layer1 == "M6":
        cuts[x0].append(y0)
with open(f"{work}/jumpers.txt", "w") as out:
    for name, (x_centre, y_feed) in sorted(centres.items()):
        pins = sorted({x for x, y in nodes if abs(y - y_feed) < 0.01 and abs(x - x_centre) < 45.0})
        if len(pins) != 16:
            sys.exit(f"FAIL {name}: {len(pins)} supply pins on its feed row")
        for x in pins:
            clusters = []
            for y in sorted(set(y for y in cuts[x] if abs(y - y_feed) < 8.0)):
                if clusters and y - clusters[-1][-1] < 1.0:
                    clusters[-1].append(y)
                else:
                    clusters.append([y])
            stack = min((sum(c) / len(c) for c in clusters), key=lambda y: abs(y - y_feed))
            out.write(f"{name} {x:.4f} {y_feed:.4f} {stack:.4f}\n")
PYTHON
cat > "$work/jumpers.tcl" <<TCL
read_db $grid/trial.odb
set block [ord::get_db_block]
set v56 [\$block findVia VIA56_8_1_78_78]
set v67 [\$block findVia via6_7_120_2000_8_1_78_78]
if {\$v56 eq "NULL" || \$v67 eq "NULL"} { error "grid vias not found" }
set m7 [[ord::get_db_tech] findLayer M7]
set wire [odb::dbSWire_create [\$block findNet VDD] ROUTED]
set file [open $work/jumpers.txt]
set count 0
while {[gets \$file line] >= 0} {
    lassign \$line name x feed stack
    set x [expr {round(\$x * 1000)}]
    set feed [expr {round(\$feed * 1000)}]
    set stack [expr {round(\$stack * 1000)}]
    odb::dbSBox_create \$wire \$v56 \$x \$feed STRIPE
    odb::dbSBox_create \$wire \$v67 \$x \$feed STRIPE
    odb::dbSBox_create \$wire \$m7 [expr {\$x - 300}] [expr {min(\$feed, \$stack) - 300}] \
        [expr {\$x + 300}] [expr {max(\$feed, \$stack) + 300}] STRIPE
    incr count
}
puts "Jumpers: \$count"
write_db $work/trial.odb
TCL
openroad -no_init -exit -threads 1 "$work/jumpers.tcl" </dev/null | grep '^Jumpers'
cp "$grid/ir_trial.tcl" "$work/ir_trial.tcl"
TOP_DIR=$work PARTITION_MW=40.4 openroad -no_init -exit -threads 1 -log "$work/ir.log" "$work/ir_trial.tcl" </dev/null >/dev/null
grep '^IR estimate' "$work/ir.log"
for net in VDD VSS; do
    python3 flow/bpu_top/ir_path.py --voltage "$work/ir_$net.csv" --current "$work/em_$net.csv" --net $net --rows 8
done
