# ATS translation cache top, functional mode

# Core and transaction-layer clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB-Lite fabric clock
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold scan_en low, since capture cycles are timed here and shift has a mode of its own
set_case_analysis 0 [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Lookup and retirement ports
set_input_delay {*}$core -max 400 [get_ports {lk_req_valid[*] lk_req_data[*] rt_valid[*] rt_handle[*]}]
set_input_delay {*}$core -min 0 [get_ports {lk_req_valid[*] lk_req_data[*] rt_valid[*] rt_handle[*]}]
set_output_delay {*}$core -max 400 [get_ports {lk_req_ready[*] lk_rsp_valid[*] lk_rsp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {lk_req_ready[*] lk_rsp_valid[*] lk_rsp_data[*]}]

# Transaction layer
set_input_delay {*}$core -max 550 [get_ports {tl_tx_ready tl_tx_np_ready tl_rx_valid tl_rx_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {tl_tx_ready tl_tx_np_ready tl_rx_valid tl_rx_data[*]}]
set_output_delay {*}$core -max 550 [get_ports {tl_tx_valid tl_tx_data[*] tl_rx_ready}]
set_output_delay {*}$core -min 0 [get_ports {tl_tx_valid tl_tx_data[*] tl_rx_ready}]

# Interrupt
set_output_delay {*}$core -max 400 [get_ports irq]
set_output_delay {*}$core -min 0 [get_ports irq]

# AHB-Lite slave, whose reset hresetn rises synchronously to hclk and is timed like the other inputs
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {hrdata[*] hreadyout hresp}]

# Scan ports, with chain 36 on the fabric clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 400 [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$core -min 0 [concat [get_ports scan_en] $core_scan_in]
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 800 [get_ports {scan_in[36]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$fabric -max 800 [get_ports {scan_out[36]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[36]}]

# A partition's scan inputs feed only the scan inputs of its first flops, which scan_en selects in shift alone,
# so the wires to them from the top's chains carry no data in this mode. The shift mode times them, hold too.
set_false_path -setup -through [get_pins {u_slice*/scan_in[*] u_tracker/scan_in[*]}]

# The core reset is asynchronous and enters a two-flop synchronizer, so bound it to one core period and skip
# hold. The zero input delay only gives the bounded path a start in its own domain.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The register handshake crosses between unrelated clocks through synchronizers, with address and data held
# until the far side acknowledges. Bound each direction to one core period so the held words settle before
# the synchronized edge is sampled, and skip hold across the boundary.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
