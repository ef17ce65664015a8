include = "signoff/d2d_bridge.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/d2d_bridge/synth/d2d_bridge.v"
def = "build/d2d_bridge/place/d2d_bridge.def"

[[mode]]
name = "func"
sdc = ["constraints/d2d_bridge.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/d2d_bridge.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan_en and test_mode at 0"

[[crossing]]
scheme = "reset"
from = ["rst_link_n", "rst_fab_n", "presetn"]
modes = ["func"]
reason = "each reset port passes a two-stage reset synchronizer in its own domain"

# Port budgets in shift, where the functional ports keep the budgets of func
[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 0.235]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.235]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# Clocks, resets, test controls and scan ports in the modes that the budgets above leave out
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8
