import pya

# A small layout with one fault of each kind that checks/layout_rules.py
# must find, beside shapes that keep every rule.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout_rules_case")
m2 = layout.layer(20, 0)
m5 = layout.layer(50, 0)
m8 = layout.layer(80, 0)

# M5: a strap that steps from 408 to 120 nm, and a straight one
top.shapes(m5).insert(pya.Box(1512, 1071, 1920, 47496))
top.shapes(m5).insert(pya.Box(1512, 47496, 1632, 85329))
top.shapes(m5).insert(pya.Box(6912, 1071, 7320, 85329))

# M2: a line end 22 nm from a long edge, a wire 18 nm beside the first,
# and two line ends 40 nm apart
top.shapes(m2).insert(pya.Box(10000, 10000, 12000, 10018))
top.shapes(m2).insert(pya.Box(12022, 9900, 12040, 10200))
top.shapes(m2).insert(pya.Box(10000, 10036, 11900, 10054))
top.shapes(m2).insert(pya.Box(11940, 10036, 11990, 10054))

# M8: a 60 nm end 42 nm from a long edge
top.shapes(m8).insert(pya.Box(20000, 20000, 22000, 20060))
top.shapes(m8).insert(pya.Box(22042, 19000, 22142, 21000))

layout.write(output)
