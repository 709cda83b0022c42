#!/bin/bash
# Grid trial: the partition's M5 VDD straps at another width (its power
# stage's vdd_strap_width), judged on
# the top's placement estimate. Run from the repository's root after
# make bank-global (for build/bpu_bank/scan_swap.odb) and make top-synth.
# Usage: runs/bpu_top/ir_width_trial.sh VDD_WIDTH WORKDIR
# Needs FLOW_HOME. Writes only under WORKDIR.
set -euo pipefail
vdd_width=$1
work=$2
mkdir -p "$work/flow/bpu_bank" "$work/top"
ln -sf "$PWD/flow/load.tcl" "$work/flow/load.tcl"
# The partition's grid stage with the VDD strap width replaced, and an
# abstract written from its database.
sed -e "s/^set vdd_strap_width .*/set vdd_strap_width $vdd_width/" \
    -e 's#^write_db $::env(OUTPUT_DB)$#write_db $::env(OUTPUT_DB)\nwrite_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)#' \
    flow/bpu_bank/power.tcl > "$work/flow/bpu_bank/power.tcl"
grep -q -- "^set vdd_strap_width $vdd_width$" "$work/flow/bpu_bank/power.tcl" || { echo "FAIL width not set"; exit 1; }
DESIGN=bpu_bank NETLIST=build/bpu_bank/synth.v SDC=constraints/bpu_bank.flow.sdc MAX_ROUTING_LAYER=M5 \
    BANK_SOUTH_HALO_ROWS=12 INPUT_DB=build/bpu_bank/scan_swap.odb OUTPUT_DB="$work/power.odb" \
    LEF_OUT="$work/bpu_bank.lef" openroad -no_init -exit -threads 4 -log "$work/power.log" \
    "$work/flow/bpu_bank/power.tcl" </dev/null >/dev/null
# The top's stages to placement on that abstract, then the flow's estimate.
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
lib=$PLATFORM_DIR/lib/NLDM
export SLOW_LIBS="$(ls $lib/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $lib/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib* | tr '\n' ' ')"
export FAST_LIBS="$(ls $lib/asap7sc7p5t_*_LVT_FF_nldm_2*.lib* $lib/asap7sc7p5t_*_SLVT_FF_nldm_2*.lib* | tr '\n' ' ')"
export CELL_LEFS="$PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
export SRAM_LEF=$PLATFORM_DIR/lef/fakeregfile_128x64.lef SRAM_LIB=$lib/fakeregfile_128x64.lib
export BANK_LEF="$work/bpu_bank.lef" BANK_SLOW=build/bpu_bank/views/bpu_bank_slow.lib BANK_FAST=build/bpu_bank/views/bpu_bank_fast.lib
export TOP_DIR="$work/top"
cp build/bpu_top/synth.v "$TOP_DIR/"
run="openroad -no_init -exit -threads 4"
$run -log "$TOP_DIR/floorplan.log" flow/bpu_top/floorplan.tcl </dev/null >/dev/null
INPUT_DB="$TOP_DIR/floorplan.odb" OUTPUT_DB="$TOP_DIR/scan_swap.odb" SDC=constraints/bpu_top.flow.sdc MAX_ROUTING_LAYER=M7 \
    $run -log "$TOP_DIR/scan_swap.log" flow/scan_swap.tcl </dev/null >/dev/null
for stage in pdn global scan_stitch place; do
    $run -log "$TOP_DIR/$stage.log" flow/bpu_top/$stage.tcl </dev/null >/dev/null
done
IR_STAGE=place PARTITION_MW=40.4 $run -log "$TOP_DIR/ir_estimate.log" flow/bpu_top/ir_estimate.tcl </dev/null >/dev/null
grep -E "IR estimate (VDD|VSS) u_bank[0-3]:" "$TOP_DIR/ir_estimate.log" || { echo "FAIL no estimate"; exit 1; }
