# Repair, fill and final checks

set clock_tree_built 1
set routed_partitions 1
set constraints_after_extraction 1
set repair_corners {SS FF}
set checkpoint 10_route
source flow/open.tcl

set block [ord::get_db_block]
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer

# Repair on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $constraints
set_propagated_clock [all_clocks]
puts "routed: worst setup slack [format %.1f [sta::worst_slack -max]] ps, worst hold slack [format %.1f [sta::worst_slack -min]] ps"
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules -exact]

# Fill every gap in the rows with plain fillers of its own threshold flavor, since decap cells after routing
# can touch the wires
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Check the wiring and count what the router's own checker finds
set opens [check_wiring]
detailed_route -check_only -output_drc $build/11_finish.drc.rpt
check_antennas

# Write the layout before extraction, which drops the router's patches
write_db $build/11_finish.odb
write_def $build/11_finish.def
write_verilog $build/11_finish.v

# Time with extracted wires at this session's corner
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report $build/11_finish.timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
puts "final: worst setup slack [format %.1f [sta::worst_slack -max]] ps, worst hold slack [format %.1f [sta::worst_slack -min]] ps, $opens wiring faults"
