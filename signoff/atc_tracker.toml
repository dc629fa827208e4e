# Invalidation tracker partition
include = "signoff/atc_tracker.limits.toml"
design = "designs/atc_tracker.json"

[files]
synth = "build/tracker/synth.v"
def = "build/tracker/11_finish.def"
gds = "build/tracker/atc_tracker.gds"

[[mode]]
name = "func"
sdc = ["constraints/atc_tracker.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atc_tracker.shift.sdc"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/models/fakeram_32x46.v"]

# Memories of the other levels, which the top's testbench simulates around this one
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops are swapped in and stitched after the floorplan"

# Partition port budgets, derived in the budget document
[[timing.port]]
name = ["rst_n", "iq_valid", "iq_rid*", "iq_itag*", "iq_none", "iq_all_ctx", "iq_ctx*", "iq_page*", "iq_size*", "flush_req*", "lane_ack*", "alloc_*", "rt_valid*", "rt_handle*", "icpl_ready"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["iq_ready", "flush_done", "flush_done_ctx*", "inv_*", "hpush_*", "rt_unknown", "icpl_valid", "icpl_rid*", "icpl_itag*"]
modes = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
