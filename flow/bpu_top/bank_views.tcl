set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
file mkdir $views

# LIBRARIES OF ONE CORNER
# A session holds one corner, because with several loaded every view gets
# the slow clock-to-output and hides hold at the top.
define_corners $corner
set cell_libs [dict create slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS]
foreach lib $::env([dict get $cell_libs $corner]) {
    read_liberty $lib
}
read_liberty $::env(SRAM_LIB)

read_db $::env(BANK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# The model must not carry a driving cell on clk, because write_timing_model
# adds that cell's delay to every arc and the top would read hold about
# 25 ps too well. The partition's constraints are read with clk left out of
# set_driving_cell.
rename set_driving_cell set_driving_cell_all
proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ne "clk"} {
            lappend ports $port
        }
    }
    set_driving_cell_all {*}[lrange $args 0 end-1] $ports
}
# The database has its clock tree, so the clocks are propagated and the
# views carry the tree's latency.
set ::clock_tree_built 1
source constraints/bpu_bank.flow.sdc
estimate_parasitics -placement

# INSERTION DELAY
# Written in the format of the routed partition's published figures.
source flow/bpu_top/clock_report.tcl
set latency [open $views/clock_latency_$corner.txt w]
foreach row [insertion_delay $corner] {
    lassign $row group count low mean high
    puts $latency [format "%-8s %-6s %5d %7.1f %7.1f %7.1f" $corner $group $count $low $mean $high]
}
close $latency

# VIEWS
write_timing_model -library_name bpu_bank_$corner -cell_name bpu_bank $views/bpu_bank_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/bpu_bank.lef
}
