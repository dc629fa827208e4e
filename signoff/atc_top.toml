# Top level
include = "signoff/atc_top.limits.toml"
design = "designs/atc_top.json"

# Partition views: the routed ones, or placed abstracts for an early run
[vars]
slice_views = "build/slice/views"
tracker_views = "build/tracker/views"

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
lef = "$slice_views/atc_slice.lef"
gds = "build/slice/atc_slice.gds"
lib = { slow = "$slice_views/atc_slice.SS.lib", typical = "$slice_views/atc_slice.TT.lib", fast = "$slice_views/atc_slice.FF.lib" }

[[macro]]
name = "atc_tracker"
lef = "$tracker_views/atc_tracker.lef"
gds = "build/tracker/atc_tracker.gds"
lib = { slow = "$tracker_views/atc_tracker.SS.lib", typical = "$tracker_views/atc_tracker.TT.lib", fast = "$tracker_views/atc_tracker.FF.lib" }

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
