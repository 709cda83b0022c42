source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE, KEEPING LARGE MODULES
set extra_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {$::env(SYNTH_HIERARCHICAL)} {
    synth -run :fine {*}$extra_map
    convert_liberty_areas
    keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
    synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS) {*}$extra_map
} else {
    synth -flatten -run :fine {*}$::env(SYNTH_ARGS) {*}$extra_map
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) {*}$extra_map

chformal -remove
delete t:\$print
renames -wire
opt -purge

# CLOCK GATES
# One gate for each enable. The test enable is tied low here and moved to
# scan_en by the scan swap after floorplan.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# FLOPS AND LOGIC
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
