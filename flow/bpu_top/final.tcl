set previous eco_slew
source flow/bpu_top/open.tcl
source flow/bpu_top/clock_report.tcl

# FINAL DATABASE
global_connect

# NET NAMES
# The tree stage gives a buffer it inserts and the buffer's output net the
# same name (insert_driver in flow/bpu_top/clock_tree.tcl), and a Verilog
# reader refuses a netlist in which a wire and a cell share a name (the
# sign-off command's synthesis read of top-r6 stopped on
# partition_clock_east). Each such net takes the suffix _net here.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        if {[$block findNet ${name}_net] ne "NULL"} {
            error "net ${name}_net exists already"
        }
        $net rename ${name}_net
        incr renamed
    }
}
puts "Nets renamed apart from their cells: $renamed"
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $top_dir/final.odb
write_def $top_dir/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $top_dir/final.v

# EXTRACTED TIMING
# The kit has one set of extraction rules, so both corners read the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $top_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $top_dir/final.spef
}
# The constraints are read after the parasitics, since the port delays
# follow the registers nearest the mean clock arrival.
set ::clock_tree_built 1
source constraints/bpu_top.flow.sdc
report_flat_clock {slow fast} [published_latency $::env(BANK_VIEWS)/clock_latency.txt]
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {slew cap fanout}
    puts [format "Corner %s, extracted: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
