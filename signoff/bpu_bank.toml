include = "signoff/bpu_bank.limits.toml"
design = "designs/bpu_bank.json"

[files]
synth = "build/bpu_bank/synth.v"
odb = "build/bpu_bank/final.odb"
gds = "build/bpu_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpu_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpu_bank.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[extra_bench]]
top = "bank_tb"
files = ["tb/bank_tb.sv"]
plusargs = ["+test=cases", "+test=spacing", "+test=slot"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["update_btb_way_known", "update_btb_way"]
reason = "every BTB write finds its way by a probe of its set, so the way that the prediction gave is not read (Muskingum-BPU interface and behaviour, Partition update path)"

# PORT BUDGETS
# The named budgets come first, because the first entry that matches binds.
[[timing.port]]
name = ["lookup_enable", "lookup_pc*", "lookup_dir_index*", "lookup_dir_tag*"]
modes = ["func"]
input_ns = [0.10, 0.846]

[[timing.port]]
name = ["lookup_free", "lookup_redirect"]
modes = ["func"]
input_ns = [0.06, 0.300]

[[timing.port]]
name = ["update_valid", "update_btb_*", "update_dir_*"]
modes = ["func"]
input_ns = [0.06, 0.650]

[[timing.port]]
name = ["update_ready"]
modes = ["func"]
output_ns = [0.0, 0.784]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.06, 0.200]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.06, 0.5555]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
output_ns = [0.0, 0.949]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5555]
output_ns = [0.0, 0.5555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# In shift, the inputs come from the same top registers through the same
# logic as in the functional mode, so they keep its minimums.
[[timing.port]]
name = ["lookup_enable", "lookup_pc*", "lookup_dir_index*", "lookup_dir_tag*"]
modes = ["shift"]
input_ns = [0.10, 4.0]

[[timing.port]]
name = ["lookup_free", "lookup_redirect", "update_valid", "update_btb_*", "update_dir_*", "rst_n", "scan_in*"]
modes = ["shift"]
input_ns = [0.06, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# HAND-OFF VIEWS
# The committed views must equal the ones this build writes.
[[rebuilt]]
committed = "handoff/bpu_bank.lef"
built = "build/bpu_bank/views/bpu_bank.lef"

[[rebuilt]]
committed = "handoff/bpu_bank_*.lib"
built = "build/bpu_bank/views/bpu_bank_*.lib"

[[rebuilt]]
committed = "handoff/clock_latency.txt"
built = "build/bpu_bank/views/clock_latency.txt"

[[rebuilt]]
committed = "handoff/bpu_bank_budgets.rst"
built = "build/handoff/bpu_bank_budgets.rst"
