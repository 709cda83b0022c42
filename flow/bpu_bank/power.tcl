source [file join [file dirname [info script]] .. load.tcl]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M1 and M2 follow the rails. The M5 straps cross the whole block and are
# its supply pins, which the top joins from above. The top's grid analysis
# joins the block's whole current to these pins on the row through its
# centre, and with a pair every 5.4 um 20 mV of the top's 32.5 mV VDD drop
# fell on the 0.12 um pins between that row and the nearest stack (top-r10,
# 4.78% at sign-off against the top's 2.5%). A pair every 1.8 um carries a
# third of the current each and gives the top three times the stacks: on
# the top's placed database the estimate fell from 32.3 to 32.6 mV (4.61 to
# 4.66%) to 14.1 to 14.5 mV (2.02 to 2.07%) on VDD and from 16.5 to 18.0 mV
# to 7.7 to 9.3 mV on VSS (2.7 um read 2.72 to 2.77% on VDD;
# runs/bpu_top/ir_grid_trials.txt).
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The SRAM supply pins are M4 stripes across the macro. The block's M5
# straps run on over each macro and tie them in.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $::env(OUTPUT_DB)
