include = "signoff/bpu_top.limits.toml"
design = "designs/bpu_top.json"
patience = 3

[files]
synth = "build/bpu_top/synth.v"
odb = "build/bpu_top/final.odb"
gds = "build/bpu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpu_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "bpu_bank"
lef = "build/bpu_bank/views/bpu_bank.lef"
gds = "build/bpu_bank/final.gds"
lib = { slow = "build/bpu_bank/views/bpu_bank_slow.lib", fast = "build/bpu_bank/views/bpu_bank_fast.lib", typical = "build/bpu_bank/views/bpu_bank_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
