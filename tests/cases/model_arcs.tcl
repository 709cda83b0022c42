# Bad input for the constraint-arc rewrite of the timing models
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

# Two clocks, as at the top: the constants are found for each related pin
# (setup 1084 ps on clk, 9973 ps on pclk), the arcs of a kept pair stay
# scalar, and one pclk arc 2 ps off its own constant must stop the rewrite.
proc write_top_model {file setup_d} {
    set handle [open $file w]
    puts $handle "library (m) {\n  time_unit : \"1ps\";\n  cell (bpu_top) {"
    foreach {pin clock setup} [list a clk -40.0 b clk -30.0 c clk -20.0 d pclk $setup_d e pclk 50.0 f pclk 60.0 \
                                   g clk -10.0 g pclk 70.0] {
        puts $handle "    pin(\"$pin\") {\n      direction : input;"
        foreach {kind value} [list hold 150.0 setup $setup] {
            puts $handle "      timing() {\n        related_pin : \"$clock\";\n        timing_type : ${kind}_rising;"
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

set top_nominal [dict create]
foreach {pin constant setup} {a 1084 -40.0 b 1084 -30.0 c 1084 -20.0 d 9973 40.0 e 9973 50.0 f 9973 60.0 g 1084 -10.0} {
    dict set top_nominal $pin [dict create setup_rise [expr {$constant - $setup}] setup_fall [expr {$constant - $setup}] \
        hold_rise -158.0 hold_fall -158.0]
}
set top_derated [dict create]
foreach slew {10 80} {
    foreach clock_slew {10 40} {
        dict for {pin slacks} $top_nominal {
            dict set top_derated "$slew $clock_slew" $pin [dict map {key value} $slacks {expr {$value - 1.0}}]
        }
    }
}

write_top_model $work/top_good.lib 40.0
rewrite_constraint_arcs $work/top_good.lib {10 80} {10 40} $top_nominal $top_derated {{g pclk}}
set text [read [open $work/top_good.lib]]
if {[regexp -all {constraint\(constraint_template\)} $text] != 28} {
    error "model arcs test: the two-clock model was not rewritten into 28 tables"
}
if {[regexp -all {constraint\(scalar\)} $text] != 4} {
    error "model arcs test: the kept pclk arcs of g were not left scalar"
}
if {![string match {*values("-39.00000, -39.00000", "-39.00000, -39.00000");*} $text] ||
    ![string match {*values("41.00000, 41.00000", "41.00000, 41.00000");*} $text]} {
    error "model arcs test: a two-clock arc was not rewritten with its own clock's constant"
}

write_top_model $work/top_bad.lib 42.0
if {![catch {rewrite_constraint_arcs $work/top_bad.lib {10 80} {10 40} $top_nominal $top_derated {{g pclk}}} message]} {
    error "model arcs test: a pclk arc 2 ps off its nominal slack was accepted"
}
if {![string match "model arcs: d setup * arc plus slack 9975.00 ps, against 9973.00 ps on the other ports related to pclk" $message]} {
    error "model arcs test: unexpected error: $message"
}
puts "PASS model_arcs_bad_top_input: $message"
