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

# Bump sites on the M9 straps, one per rail every 43.2 um in each direction
[power]
sources.VDD = [["M9", 4.16, 15.92], ["M9", 4.16, 59.12], ["M9", 4.16, 102.32], ["M9", 4.16, 145.52], ["M9", 4.16, 188.72], ["M9", 47.36, 15.92], ["M9", 47.36, 59.12], ["M9", 47.36, 102.32], ["M9", 47.36, 145.52], ["M9", 47.36, 188.72], ["M9", 90.56, 15.92], ["M9", 90.56, 59.12], ["M9", 90.56, 102.32], ["M9", 90.56, 145.52], ["M9", 90.56, 188.72], ["M9", 133.76, 15.92], ["M9", 133.76, 59.12], ["M9", 133.76, 102.32], ["M9", 133.76, 145.52], ["M9", 133.76, 188.72], ["M9", 176.96, 15.92], ["M9", 176.96, 59.12], ["M9", 176.96, 102.32], ["M9", 176.96, 145.52], ["M9", 176.96, 188.72], ["M9", 220.16, 15.92], ["M9", 220.16, 59.12], ["M9", 220.16, 102.32], ["M9", 220.16, 145.52], ["M9", 220.16, 188.72], ["M9", 263.36, 15.92], ["M9", 263.36, 59.12], ["M9", 263.36, 102.32], ["M9", 263.36, 145.52], ["M9", 263.36, 188.72], ["M9", 306.56, 15.92], ["M9", 306.56, 59.12], ["M9", 306.56, 102.32], ["M9", 306.56, 145.52], ["M9", 306.56, 188.72], ["M9", 349.76, 15.92], ["M9", 349.76, 59.12], ["M9", 349.76, 102.32], ["M9", 349.76, 145.52], ["M9", 349.76, 188.72], ["M9", 392.96, 15.92], ["M9", 392.96, 59.12], ["M9", 392.96, 102.32], ["M9", 392.96, 145.52], ["M9", 392.96, 188.72]]
sources.VSS = [["M9", 6.76, 15.92], ["M9", 6.76, 59.12], ["M9", 6.76, 102.32], ["M9", 6.76, 145.52], ["M9", 6.76, 188.72], ["M9", 49.96, 15.92], ["M9", 49.96, 59.12], ["M9", 49.96, 102.32], ["M9", 49.96, 145.52], ["M9", 49.96, 188.72], ["M9", 93.16, 15.92], ["M9", 93.16, 59.12], ["M9", 93.16, 102.32], ["M9", 93.16, 145.52], ["M9", 93.16, 188.72], ["M9", 136.36, 15.92], ["M9", 136.36, 59.12], ["M9", 136.36, 102.32], ["M9", 136.36, 145.52], ["M9", 136.36, 188.72], ["M9", 179.56, 15.92], ["M9", 179.56, 59.12], ["M9", 179.56, 102.32], ["M9", 179.56, 145.52], ["M9", 179.56, 188.72], ["M9", 222.76, 15.92], ["M9", 222.76, 59.12], ["M9", 222.76, 102.32], ["M9", 222.76, 145.52], ["M9", 222.76, 188.72], ["M9", 265.96, 15.92], ["M9", 265.96, 59.12], ["M9", 265.96, 102.32], ["M9", 265.96, 145.52], ["M9", 265.96, 188.72], ["M9", 309.16, 15.92], ["M9", 309.16, 59.12], ["M9", 309.16, 102.32], ["M9", 309.16, 145.52], ["M9", 309.16, 188.72], ["M9", 352.36, 15.92], ["M9", 352.36, 59.12], ["M9", 352.36, 102.32], ["M9", 352.36, 145.52], ["M9", 352.36, 188.72], ["M9", 395.56, 15.92], ["M9", 395.56, 59.12], ["M9", 395.56, 102.32], ["M9", 395.56, 145.52], ["M9", 395.56, 188.72]]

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
