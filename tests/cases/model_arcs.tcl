# Bad input for the constraint-arc rewrite of the partition's timing model
# (flow/model_arcs.tcl): a three-pin model whose arcs agree with the nominal
# slacks is rewritten into tables; the same model with one arc 2 ps off
# must stop with an error. Run with tclsh from the repository root; the
# argument is a scratch folder.
source flow/model_arcs.tcl
set work [lindex $argv 0]
file mkdir $work

proc write_model {file setup_a} {
    set handle [open $file w]
    puts $handle "library (m) {\n  time_unit : \"1ps\";\n  cell (bpu_bank) {"
    foreach {pin setup} [list a $setup_a b -30.0 c -20.0] {
        puts $handle "    pin(\"$pin\") {\n      direction : input;"
        foreach {kind value} [list hold 150.0 setup $setup] {
            puts $handle "      timing() {\n        related_pin : \"clk\";\n        timing_type : ${kind}_rising;"
            foreach side {rise fall} {
                puts $handle "        ${side}_constraint(scalar) {\n          values(\"$value\");\n        }"
            }
            puts $handle "      }"
        }
        puts $handle "    }"
    }
    puts $handle "  }\n}"
    close $handle
}

# Nominal slacks: setup arc plus slack 1084, hold arc plus slack -8.
set nominal [dict create]
foreach {pin setup} {a -40.0 b -30.0 c -20.0} {
    dict set nominal $pin [dict create setup_rise [expr {1084 - $setup}] setup_fall [expr {1084 - $setup}] \
        hold_rise -158.0 hold_fall -158.0]
}
set derated [dict create]
foreach slew {10 80} {
    foreach clock_slew {10 40} {
        dict for {pin slacks} $nominal {
            set worse [dict create]
            dict for {key value} $slacks {
                dict set worse $key [expr {$value - $slew / 10.0 - $clock_slew / 20.0}]
            }
            dict set derated "$slew $clock_slew" $pin $worse
        }
    }
}

write_model $work/good.lib -40.0
rewrite_constraint_arcs $work/good.lib {10 80} {10 40} $nominal $derated
set text [read [open $work/good.lib]]
if {[regexp -all {constraint\(constraint_template\)} $text] != 12} {
    error "model arcs test: the good model was not rewritten into 12 tables"
}

write_model $work/bad.lib -38.0
if {![catch {rewrite_constraint_arcs $work/bad.lib {10 80} {10 40} $nominal $derated} message]} {
    error "model arcs test: a model 2 ps off its nominal slacks was accepted"
}
if {![string match "model arcs: a setup * arc plus slack 1086.00 ps, against 1084.00 ps*" $message]} {
    error "model arcs test: unexpected error: $message"
}
puts "PASS model_arcs_bad_input: $message"
