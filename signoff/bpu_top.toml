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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["pred_ind_hit1"]
reason = "the second block's indirect hit is 0 by the interface (Interface, prediction outputs: ind_hit serves branch 1 only)"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access is decoded in the first cycle with psel high and no access in progress, so the enable adds nothing (Interface, register access)"

# CROSSINGS
# The register interface's handshake between pclk and clk (Interface,
# register access).
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge_q", "u_apb.core_ready_q", "u_apb.request_q"]
reason = "the request into clk, the acknowledge and the core-ready bit into pclk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_address_q", "u_apb.held_wdata_q", "u_apb.held_write_q"]
reason = "address, direction and write data are held in pclk from the request until the acknowledge, and the core domain takes them only behind its synchronized request"

[[crossing]]
scheme = "other"
from = ["u_apb.read_data_q"]
to = ["apb_prdata"]
reason = "the read data are held in clk from the acknowledge until the request falls, and the APB side ends the access only behind its synchronized acknowledge, so the master samples them stable"
