# Cache slice settings

# Floorplan
set utilization 0.53
set core_margin 1.08
set macro_halo 1.0
set way_clearance 4.32
set place_density 0.70
set layout_growth 1.14
set way_macro fakeram_256x128
set park_macro fakeregfile_64x64

# Share of the logic width between the way SRAMs, west to east
set channel_share {pair 0.25 select 0.08 spine 0.42}

# Pins on the spine-facing edge, which is east in the slice's own frame, in bands from south to north:
# lookups and responses toward the crossbar, control and invalidations beside the tracker, then
# translation requests and completions toward the parser
set pin_edge right
# Pins stay on M4, every third track: on M6 the top's router could not reach them past the block's obstruction
# without shorts and cut spacing faults against the M7 straps
set pin_layers {M4}
set pin_spacing 3
set pin_bands {
    {0.00 0.40} {lk_* rsp_*}
    {0.40 0.65} {clk rst_n scan_* inv_* miss_pending*}
    {0.65 1.00} {treq_* cpl_*}
}

# Power grid
set m5_pitch 2.7
set m6_pitch 2.16
set m6_width 0.416
set memory_strap_pitch 1.08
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
set chain_count {clk 6}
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

# Registers that take the S3 hit, miss and fault decision, which must keep 150 ps of setup slack
set decision_endpoints {s4_answer* s4_fault* s4_miss* s4_rearm*}
set decision_margin 150

# Settings that name the router's own options
source tools/hooks/atc_slice.tcl
