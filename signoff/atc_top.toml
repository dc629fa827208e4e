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

# Structure
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]", "hburst", "hprot", "hsize", "hmastlock", "htrans[0]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "tl_rx_data[0]", "tl_rx_data[1]", "tl_rx_data[2]", "tl_rx_data[3]", "tl_rx_data[4]", "tl_rx_data[5]", "tl_rx_data[6]", "tl_rx_data[7]", "tl_rx_data[8]", "tl_rx_data[9]", "tl_rx_data[10]", "tl_rx_data[11]", "tl_rx_data[12]", "tl_rx_data[13]", "tl_rx_data[14]", "tl_rx_data[15]", "tl_rx_data[16]", "tl_rx_data[17]", "tl_rx_data[18]", "tl_rx_data[19]", "tl_rx_data[20]", "tl_rx_data[21]", "tl_rx_data[22]", "tl_rx_data[23]", "tl_rx_data[24]", "tl_rx_data[25]", "tl_rx_data[26]", "tl_rx_data[27]", "tl_rx_data[28]", "tl_rx_data[29]", "tl_rx_data[30]", "tl_rx_data[31]", "tl_rx_data[32]", "tl_rx_data[33]", "tl_rx_data[34]", "tl_rx_data[35]", "tl_rx_data[36]", "tl_rx_data[37]", "tl_rx_data[38]", "tl_rx_data[39]", "tl_rx_data[40]", "tl_rx_data[41]", "tl_rx_data[42]", "tl_rx_data[43]", "tl_rx_data[44]", "tl_rx_data[45]", "tl_rx_data[46]", "tl_rx_data[47]", "tl_rx_data[48]", "tl_rx_data[49]", "tl_rx_data[50]", "tl_rx_data[51]", "tl_rx_data[52]", "tl_rx_data[53]", "tl_rx_data[54]", "tl_rx_data[55]", "tl_rx_data[56]", "tl_rx_data[57]", "tl_rx_data[58]", "tl_rx_data[59]", "tl_rx_data[60]", "tl_rx_data[61]", "tl_rx_data[62]", "tl_rx_data[63]", "tl_rx_data[64]", "tl_rx_data[65]", "tl_rx_data[66]", "tl_rx_data[67]", "tl_rx_data[68]", "tl_rx_data[69]", "tl_rx_data[70]", "tl_rx_data[71]", "tl_rx_data[72]", "tl_rx_data[73]", "tl_rx_data[74]", "tl_rx_data[75]", "tl_rx_data[76]", "tl_rx_data[77]", "tl_rx_data[78]", "tl_rx_data[79]", "tl_rx_data[80]", "tl_rx_data[81]", "tl_rx_data[82]", "tl_rx_data[83]", "tl_rx_data[84]", "tl_rx_data[85]", "tl_rx_data[86]", "tl_rx_data[87]", "tl_rx_data[88]", "tl_rx_data[89]", "tl_rx_data[90]", "tl_rx_data[91]", "tl_rx_data[92]", "tl_rx_data[93]", "tl_rx_data[94]", "tl_rx_data[95]", "tl_rx_data[96]", "tl_rx_data[97]", "tl_rx_data[98]", "tl_rx_data[99]", "tl_rx_data[100]", "tl_rx_data[101]", "tl_rx_data[102]", "tl_rx_data[103]", "tl_rx_data[104]", "tl_rx_data[105]", "tl_rx_data[106]", "tl_rx_data[107]", "tl_rx_data[108]", "tl_rx_data[109]", "tl_rx_data[110]", "tl_rx_data[111]", "tl_rx_data[112]", "tl_rx_data[113]", "tl_rx_data[114]", "tl_rx_data[115]", "tl_rx_data[116]", "tl_rx_data[117]", "tl_rx_data[118]", "tl_rx_data[119]", "tl_rx_data[120]", "tl_rx_data[121]", "tl_rx_data[122]", "tl_rx_data[123]", "tl_rx_data[124]", "tl_rx_data[125]", "tl_rx_data[126]", "tl_rx_data[127]", "tl_rx_data[128]", "tl_rx_data[129]", "tl_rx_data[130]", "tl_rx_data[131]", "tl_rx_data[132]", "tl_rx_data[133]", "tl_rx_data[134]", "tl_rx_data[135]", "tl_rx_data[136]", "tl_rx_data[137]", "tl_rx_data[138]", "tl_rx_data[139]", "tl_rx_data[140]", "tl_rx_data[141]", "tl_rx_data[142]", "tl_rx_data[143]", "tl_rx_data[144]", "tl_rx_data[145]", "tl_rx_data[146]", "tl_rx_data[147]", "tl_rx_data[148]", "tl_rx_data[149]", "tl_rx_data[150]", "tl_rx_data[151]", "tl_rx_data[152]"]
reason = "the slave decodes haddr[11:2] and ignores the AHB-Lite transfer attributes, no register field uses hwdata[30:20], and tl_rx_data[152:0] is the descriptors' ignored part"

[[allow]]
what = "constant_output"
names = ["tl_tx_data[0]", "tl_tx_data[1]", "tl_tx_data[2]", "tl_tx_data[3]", "tl_tx_data[4]", "tl_tx_data[5]", "tl_tx_data[6]", "tl_tx_data[7]", "tl_tx_data[8]", "tl_tx_data[9]", "tl_tx_data[10]", "tl_tx_data[11]", "tl_tx_data[12]", "tl_tx_data[13]", "tl_tx_data[14]", "tl_tx_data[15]", "tl_tx_data[16]", "tl_tx_data[17]", "tl_tx_data[18]", "tl_tx_data[19]", "tl_tx_data[20]", "tl_tx_data[21]", "tl_tx_data[22]", "tl_tx_data[23]", "tl_tx_data[24]", "tl_tx_data[25]", "tl_tx_data[26]", "tl_tx_data[27]", "tl_tx_data[28]", "tl_tx_data[29]", "tl_tx_data[30]", "tl_tx_data[31]", "tl_tx_data[32]", "tl_tx_data[33]", "tl_tx_data[34]", "tl_tx_data[35]", "tl_tx_data[36]", "tl_tx_data[37]", "tl_tx_data[38]", "tl_tx_data[39]", "tl_tx_data[40]", "tl_tx_data[41]", "tl_tx_data[42]", "tl_tx_data[43]", "tl_tx_data[44]", "tl_tx_data[45]", "tl_tx_data[46]"]
reason = "tl_tx_data[46:0] is 0 in both descriptor kinds"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_first"]
reason = "the core reset pin is asynchronous and enters its two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_sync.u_first"]
reason = "the fabric reset pin is asynchronous and enters its two-flop synchronizer on hclk"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_second"]
reason = "the synchronized core reset enters a synchronizer on hclk, so the AHB-Lite slave answers ERROR while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_bridge.acknowledge"]
reason = "four-phase request and acknowledge of a register access, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_write", "u_ahb.held_addr", "u_ahb.held_wdata"]
reason = "direction, address and write data are held from before the request rises until the acknowledge falls, and the core side loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_rdata"]
reason = "read data is held from before the acknowledge rises until the request falls, and the slave loads it on the synchronized acknowledge"
