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

# Power grid
set strap_pitch 10.8
set m6_pitch 10.8
set m6_width 0.288
set strap_width 0.544

# Spares and scan
set spare_share 0.03
set spare_reach 25.0
# Hold repair at the top adds about half the cell area again after the spares are placed
set repair_growth 0.6
set chain_count {clk 7 hclk 1}
set max_chain_length 1100

# Clock tree and repair
set clock_bottom_layer M4
set root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set delay_buffer BUFx2_ASAP7_75t_L
set clock_skew 40
set gates_to_registers 1
set setup_margin 10
set hold_margin 10

# Routing
set bottom_layer M2
set top_layer M7
