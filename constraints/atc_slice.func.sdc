# Cache slice, functional mode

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

# Lookup from the crossbar
set crossbar [get_ports {lk_valid lk_ctx[*] lk_page[*] lk_write lk_tag[*] lk_port[*]}]
set_input_delay {*}$outside -max 650 $crossbar
set_input_delay {*}$outside -min 0 $crossbar

# Registered inputs from the top and the tracker
set registered [get_ports {rst_n rsp_credit treq_ready cpl_* inv_*}]
set_input_delay {*}$outside -max 350 $registered
set_input_delay {*}$outside -min 0 $registered

# Response lane, translation requests and miss state
set lanes [get_ports {lk_ready rsp_valid rsp_ack rsp_port[*] rsp_tag[*] rsp_fault rsp_ppn[*] rsp_ctx[*] rsp_page_lo[*] treq_valid treq_entry[*] treq_ctx[*] treq_page[*] treq_nowrite miss_pending[*]}]
set_output_delay {*}$outside -max 800 $lanes
set_output_delay {*}$outside -min 0 $lanes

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

# Way and park memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
