# Invalidation tracker, functional mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low, since capture cycles are timed here and shift has a mode of its own
set_case_analysis 0 [get_ports scan_en]

# Drive and load every port like a top-level buffer
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Invalidation queue and flush requests from the parser and register file
set requests [get_ports {rst_n iq_valid iq_rid[*] iq_itag[*] iq_none iq_all_ctx iq_ctx[*] iq_page[*] iq_size[*] flush_req[*]}]
set_input_delay {*}$outside -max 350 $requests
set_input_delay {*}$outside -min 0 $requests

# Lane acknowledges, allocations, retirements and formatter ready
set lanes [get_ports {lane_ack[*] alloc_* rt_valid[*] rt_handle[*] icpl_ready}]
set_input_delay {*}$outside -max 350 $lanes
set_input_delay {*}$outside -min 0 $lanes

# Broadcast, handles, completions and status
set results [get_ports {iq_ready flush_done flush_done_ctx[*] inv_* hpush_* rt_unknown icpl_valid icpl_rid[*] icpl_itag[*]}]
set_output_delay {*}$outside -max 800 $results
set_output_delay {*}$outside -min 0 $results

# Scan ports
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Queue memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_32x46]
