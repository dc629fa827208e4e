# Top level
include = "signoff/atc_top.limits.toml"
design = "designs/atc_top.json"

[files]
synth = "build/top/synth.v"
def = "build/top/11_finish.def"
gds = "build/top/atc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/atc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atc_top.shift.sdc"]

[[macro]]
name = "atc_slice"
lef = "build/slice/views/atc_slice.lef"
gds = "build/slice/atc_slice.gds"
lib = { slow = "build/slice/views/atc_slice.SS.lib", typical = "build/slice/views/atc_slice.TT.lib", fast = "build/slice/views/atc_slice.FF.lib" }

[[macro]]
name = "atc_tracker"
lef = "build/tracker/views/atc_tracker.lef"
gds = "build/tracker/atc_tracker.gds"
lib = { slow = "build/tracker/views/atc_tracker.SS.lib", typical = "build/tracker/views/atc_tracker.TT.lib", fast = "build/tracker/views/atc_tracker.FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/models/fakeram_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops are swapped in and stitched after the floorplan"
