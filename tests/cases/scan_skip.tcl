read_db $::env(INPUT_DB)
set block [ord::get_db_block]

proc next_flop {net} {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "SI"} {
            return [$term getInst]
        }
    }
    error "no scan flop on [$net getName]"
}

# The second flop of chain 1 takes scan_in[1] directly, so the first flop
# drops out of the chain and it is one flop shorter than stitched.
set scan_in [[$block findBTerm {scan_in[1]}] getNet]
set first [next_flop $scan_in]
set second [next_flop [[$first findITerm QN] getNet]]
set input [$second findITerm SI]
$input disconnect
$input connect $scan_in
puts "Skipped [$first getName]"
write_db $::env(OUTPUT_DB)
