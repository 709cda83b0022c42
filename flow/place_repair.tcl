source [file join [file dirname [info script]] load.tcl]

estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs

# LOOKUP ADDRESS
# The four way SRAMs share their read address, and one buffer drove it to
# all four pin columns over 61 ps of wire, the worst setup path of bank-r8
# (-10.5 ps). Each pair of way SRAMs gets a driver of its own, set at its
# pin column, and repair sizes it.
set block [ord::get_db_block]
set pair_of {u_way0 0 u_way1 0 u_way2 1 u_way3 1}
set split 0
foreach net [$block getNets] {
    set groups [dict create]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(u_way[0-3])\.} [$inst getName] -> way] || ![[$inst getMaster] isBlock] ||
            ![string match raddr* [[$iterm getMTerm] getName]]} {
            continue
        }
        dict lappend groups [dict get $pair_of $way] $iterm
    }
    if {[dict size $groups] < 2} {
        continue
    }
    dict for {pair terms} $groups {
        set name [format "way_address_%d_%d" $split $pair]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] $name]
        set output [odb::dbNet_create $block ${name}_net]
        set sum_x 0
        set sum_y 0
        foreach iterm $terms {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]
        $buffer setPlacementStatus PLACED
    }
    incr split
}
puts "Lookup address: $split nets split by SRAM pair"
if {$split == 0} {
    error "lookup address: no net drives the read address of more than one way SRAM pair"
}
estimate_parasitics -placement

# ELECTRICAL AND SETUP REPAIR
# Both corners are loaded, so repair sees slow setup and fast slews alike.
# Setup is repaired to 10 ps of margin, which legalization would otherwise
# take back. Hold waits for the clock tree.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

write_db $::env(OUTPUT_DB)
