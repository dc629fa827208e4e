# Top settings

# Floorplan
set core_margin 2.16
set channel 10.0
set utilization 0.55
# The spine's north-south wires pass the tracker on both sides below M7: with 5 um a side, global
# routing asked for a third more tracks than there were
set spine_margin 16.0
set macro_halo 1.0

# Strips kept free of logic along the slices' pin edges and at the channel mouths
set pin_strip 5.0
set place_density 0.65

# Partitions, with the east pair mirrored so that every pin edge faces the spine
set slices {
    u_slice0 {corner north_west orient R0}
    u_slice1 {corner south_west orient R0}
    u_slice2 {corner north_east orient MY}
    u_slice3 {corner south_east orient MY}
}

# Pin layers by edge
set pin_layers {north {M5 M7} south {M5 M7} west {M4 M6}}

# Power grid. M6 straps every 5.4 um keep the 0.12 um M5 straps, which feed the rows, short: at 10.8 um the
# spine's densest rows read 9 mV of drop. M5 straps every 8.64 um, placed by flow/power.tcl, end every row
# beside a partition within 3.6 um of a strap: at 10.8 um the spine's rows ran 9 um past the last strap and
# read 13 mV, and at 5.4 um the spine's vertical wires no longer fit (-53 ps of setup at global routing).
set strap_pitch 10.8
set m5_pitch 8.64
set m6_pitch 5.4
set m6_width 0.288
set strap_width 0.544

# Timing-driven placement buffered nets for its own rough placement and kept them, while the repairs after it
# rebuild what the final placement needs (plan, placed cells by origin)
set placement_repair_overflow 0

# Spares and scan
set spare_share 0.03
set spare_reach 25.0
# Hold repair at the top adds about half the cell area again after the spares are placed
set repair_growth 0.6
set chain_count {clk 7 hclk 1}
# Reorder each chain by leaf clock net once the tree is built (flow/clock_tree.tcl)
set restitch_by_leaf 1
set max_chain_length 1100

# Clock tree and repair
set clock_bottom_layer M4
set root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set delay_buffer BUFx2_ASAP7_75t_L
set clock_skew 40
set gates_to_registers 1
set strap_buffers {BUFx24_ASAP7_75t_L}
# Core-clock data inputs, whose capturing registers get their clock gates one level higher in the tree, stronger
# gates and stronger leaf buffers (flow/clock_tree.tcl)
set port_clock_inputs {lk_req_valid* lk_req_data* rt_valid* rt_handle* tl_rx_valid tl_rx_data* tl_tx_ready tl_tx_np_ready}
set port_gate_cell ICGx3_ASAP7_75t_R
set port_gate_levels 1
set port_clock_stages 2
# Largest lead over the mean register clock arrival, at the slow corner on placement wires, that a move may give.
# Sign-off holds port registers to 50 ps either way, and read 53.1 ps where the placement wires gave 52.8 ps;
# at 45 ps the flat skew came to 120.4 ps, at 30 ps (with the latest gates made stronger) to 92.6 ps.
set port_clock_lead 30
# Clock gates and leaf buffers of registers more than this many ps after the mean at the slow corner, on placement
# wires, are made stronger too, so that the earlier port registers leave the flat skew under 100 ps. At 25 ps
# the context table's gates and the crossbar's output registers for slice 1 stayed about 31 ps after the mean.
set late_gate_lag 15
set port_leaf_buffer BUFx8_ASAP7_75t_L
set setup_margin 10
set hold_margin 10
# Repair no hold at the clock tree stage. Estimated at the tree, the skew between the top's branches came out
# different enough that the tree stage and the routing stage each padded about 4,500 paths, many of them twice.
set hold_after_routing 1
# Read the constraints once the global routes are estimated (flow/route.tcl)
set ports_after_global_route 1
# Repair hold on extracted wires after detailed routing, not on the global routes (flow/route.tcl), with the
# kit's delay cells
set hold_after_detail_route 1
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Both modes hold scan_en constant, so setup repair leaves its tree alone
set constant_ports {scan_en}
# Repair the scan enable tree at global routing with scan_en free. Both modes hold scan_en constant, and repair
# leaves a constant net alone, yet the sign-off holds its pins to the slew limit and read up to 81 of them 3% to
# 16% over it once hold buffers had crowded the tree. The slew margin in percent covers the step from global
# routes to extracted wires.
set case_port_repair 5

# Routing
set bottom_layer M2
set top_layer M7

# Upper grid and bumps (flow/upper_grid.tcl): 1.6 um M8 and M9 straps, VDD and VSS alternating every 2.7 um,
# bump slots every 21.6 um on a checkerboard, pads of seven 16 um fingers
set upper_offset 2.0
set upper_pitch 5.4
set upper_width 1.6
set bump_slot 21.6
set pad_fingers 3
set pad_length 16.0
set pad_gap 1.1

# Settings that name the router's own commands and options
source tools/hooks/atc_top.tcl
