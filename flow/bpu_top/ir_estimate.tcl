set previous $::env(IR_STAGE)
source flow/bpu_top/open.tcl
set block [ord::get_db_block]

# CURRENTS
# Each partition draws its own sign-off power and each SRAM the 2.5 mW that
# the specification gives it. The top's cells take the timer's power at
# its default activity.
set partition_watts [expr {$::env(PARTITION_MW) / 1000.0}]
set sram_watts 0.0025
set partitions 0
set srams 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "bpu_bank"} {
        psm::set_inst_power $inst [sta::cmd_scene] $partition_watts
        incr partitions
    } elseif {$master eq "fakeregfile_128x64"} {
        psm::set_inst_power $inst [sta::cmd_scene] $sram_watts
        incr srams
    }
}
if {$partitions != 4 || $srams != 4} {
    error "IR estimate: found $partitions partitions and $srams SRAMs"
}

# DROP
# The bumps are the supply ports' pins, so the analysis feeds each net
# there alone.
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $top_dir/ir_$net.csv
}

# PARTITION NODES
# The analysis joins a partition's current to its supply pins on the row
# through its centre, where the drop is worst.
foreach net {VDD VSS} {
    set file [open $top_dir/ir_$net.csv]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        if {[string match u_bank* [lindex $fields 0]]} {
            set volts [lindex $fields end]
            set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
            puts [format "IR estimate %s %s: %.1f mV (%.2f%%)" $net [lindex $fields 0] \
                [expr {$drop * 1000}] [expr {$drop / 0.7 * 100}]]
        }
    }
    close $file
}
