set previous pdn
source flow/bpu_top/open.tcl

# GLOBAL PLACEMENT
# The center column holds far more area than the top's logic needs, so the
# density target only keeps cells from piling up at their pins.
set_routing_layers -signal M2-M7
global_placement -timing_driven -density 0.6

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $top_dir/global.odb
