set previous detail_route
source flow/bpu_top/open.tcl

# EXTRACTION FOR THE ECO STAGE
# The routed database is extracted in a session of its own, and the ECO
# stage reads the SPEF that it writes. Run in the ECO stage's own session
# before its cell round, extract_parasitics left the detailed router
# reading the routed wires of hundreds of nets as broken (checkConnectivity
# breaks on 276 nets, then signal 11; runs/bpu_top/eco_reroute_top_r16.txt),
# and the stage had to route every net again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $top_dir/eco.spef
