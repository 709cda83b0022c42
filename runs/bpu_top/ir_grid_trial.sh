#!/bin/bash
# Grid trial on the top's placed database: the pdn stage's script with the
# M8 and M9 pitches and the M8 offset changed, then the flow's IR estimate
# with the kit's sheet and cut resistances. Run from the repository root
# after make top-place, with the environment that make exports to the top's
# stages (PLATFORM_DIR, SLOW_LIBS, FAST_LIBS, CELL_LEFS, SRAM_LEF, SRAM_LIB,
# BANK_LEF, BANK_SLOW, BANK_FAST).
#   runs/bpu_top/ir_grid_trial.sh WORK MESH_PITCH M8_PITCH M8_SHIFT
set -euo pipefail
work=$1 mesh_pitch=$2 m8_pitch=$3 m8_shift=$4
mkdir -p "$work"
cp build/bpu_top/place.odb "$work/place.odb"

sed -e 's|^set previous scan_swap$|set previous place|' \
    -e 's|^source flow/bpu_top/open.tcl$|&\nforeach net {VDD VSS} { foreach swire [[[ord::get_db_block] findNet $net] getSWires] { odb::dbSWire_destroy $swire } }|' \
    -e "s|^set mesh_pitch 12.5$|set mesh_pitch $mesh_pitch|" \
    -e "s|^set m8_pitch 12.5$|set m8_pitch $m8_pitch|" \
    -e "s|- \$mesh_width / 2, \$m8_pitch)}\]$|- \$mesh_width / 2 + $m8_shift + 10 * \$m8_pitch, \$m8_pitch)}]|" \
    -e 's|write_db $top_dir/pdn.odb|write_db $top_dir/trial.odb|' \
    flow/bpu_top/pdn.tcl > "$work/pdn_trial.tcl"
sed -e 's|^set previous $::env(IR_STAGE)$|set previous trial|' \
    -e 's|^set block \[ord::get_db_block\]$|&\nforeach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3} { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }|' \
    -e 's|-voltage_file $top_dir/ir_$net.csv|& -enable_em -em_outfile $top_dir/em_$net.csv|' \
    flow/bpu_top/ir_estimate.tcl > "$work/ir_trial.tcl"
for edit in 'set previous place' 'dbSWire_destroy' "set mesh_pitch $mesh_pitch" "set m8_pitch $m8_pitch" "+ $m8_shift + 10" 'trial.odb'; do
    grep -qF -- "$edit" "$work/pdn_trial.tcl" || { echo "FAIL grid script lacks: $edit"; exit 1; }
done
for edit in 'set previous trial' 'setResistance' 'em_outfile'; do
    grep -qF -- "$edit" "$work/ir_trial.tcl" || { echo "FAIL estimate script lacks: $edit"; exit 1; }
done

TOP_DIR=$work openroad -no_init -exit -threads 1 -log "$work/pdn.log" "$work/pdn_trial.tcl" </dev/null >/dev/null
TOP_DIR=$work PARTITION_MW=40.4 openroad -no_init -exit -threads 1 -log "$work/ir.log" "$work/ir_trial.tcl" </dev/null >/dev/null
grep '^IR estimate' "$work/ir.log"
for net in VDD VSS; do
    python3 flow/bpu_top/ir_path.py --voltage "$work/ir_$net.csv" --current "$work/em_$net.csv" --net $net --rows 8
done
