# Cache slice partition, B stepping
include = "signoff/atc_slice.limits.toml"
design = "designs/atc_slice_b.json"

# The routed A build that the ECO starts from
[vars]
a_build = "build"

[files]
synth = "build/eco/slice/synth.v"
def = "build/eco/slice/11_finish.def"
gds = "build/eco/slice/atc_slice.gds"

# Metal-only change: cells, places, the clock tree and every layer below V1 stay as the A layout has them
[frozen]
start = "$a_build/slice/11_finish.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "outline"]
layers = ["M1"]
# The spare cells in use keep their places, so only nets are listed: those whose M1 shapes or V1 cuts differ
# between the A and B layouts, which eco/frozen_except.py copies here (make frozen-except)
except = [
    "eco_net_*", "_01528_", "_04787_", "_04788_", "_06700_", "_11140_", "_11145_", "_11146_", "_11436_",
    "_12770_", "_22667_", "_22668_", "_23040_", "net13656", "spare_14_low", "spare_24_low", "spare_33_low",
    "spare_36_low", "spare_58_low", "spare_62_low", "spare_9_low"
]
reason = "the B stepping connects spare cells with new wires from V1 up; the VIA12 cuts of these nets, the rewired ones and any neighbour that the router moved, land on M1 pins that stay as they are"

[[mode]]
name = "func"
sdc = ["constraints/atc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atc_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.v"]

# Memories of the other levels, which the top's testbench simulates around this one
[[macro]]
name = "fakeram_32x46"
model = ["sim/models/fakeram_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops are swapped in and stitched after the floorplan"

# Partition port budgets, derived in the budget document
[[timing.port]]
name = ["lk_valid", "lk_ctx*", "lk_page*", "lk_write", "lk_tag*", "lk_port*"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["rst_n", "rsp_credit", "treq_ready", "cpl_*", "inv_*"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["lk_ready", "rsp_valid", "rsp_ack", "rsp_port*", "rsp_tag*", "rsp_fault", "rsp_ppn*", "rsp_ctx*", "rsp_page_lo*", "treq_valid", "treq_entry*", "treq_ctx*", "treq_page*", "treq_nowrite", "miss_pending*"]
modes = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
