# Invalidation tracker settings

# Floorplan
set utilization 0.48
set core_margin 1.08
set macro_halo 1.0
set place_density 0.70
set layout_growth 1.14
set queue_macro fakeram_32x46
# A tall, narrow core leaves the top's spine room on both sides for its north-south wires
set aspect 1.6

# Queue and completion pins face the parser to the north, lanes and retirements the port logic to the south
set north_pins {clk rst_n scan_en scan_in* scan_out* iq_* flush_* icpl_* inv_*}
set south_pins {lane_ack* alloc_* hpush_* rt_*}
set pin_layers {hor {M4 M6} ver {M5}}

# Power grid
set m5_pitch 2.7
set m6_pitch 2.16
set m6_width 0.416
set memory_strap_pitch 0.54
set top_strap_pitch 10.8
set top_strap_width 0.544

# Timing-driven placement buffered nets for its own rough placement and kept them, while the repairs after it
# rebuild what the final placement needs (plan, placed cells by origin)
set placement_repair_overflow 0
# One tie cell for each memory and value, its net kept whole through repair (flow/detail_place.tcl)
set memory_ties 1

# Spares and scan
set spare_share 0.03
set spare_reach 25.0
set repair_growth 0.25
set chain_count {clk 5}
set max_chain_length 1100
# Reorder each chain by leaf clock net once the tree is built (flow/clock_tree.tcl)
set restitch_by_leaf 1

# Clock tree and repair
set clock_bottom_layer M4
set root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_skew 40
set gates_to_registers 0
set setup_margin 10
set hold_margin 10
# Leave hold to the routing stage, which reads the constraints once the global routes are estimated and repairs
# hold on extracted wires after detailed routing (flow/route.tcl), with the kit's delay cells
set hold_after_routing 1
set ports_after_global_route 1
set hold_after_detail_route 1
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Both modes hold scan_en constant, so setup repair leaves its tree alone
set constant_ports {scan_en}

# Routing
set bottom_layer M2
set top_layer M6

# Settings that name the router's own options
source tools/hooks/atc_tracker.tcl
