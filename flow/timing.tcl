# Corner timing

set clock_tree_built 1
set routed_partitions 1
set constraints_after_extraction 1
set checkpoint 11_finish
source flow/open.tcl

# Time this corner as sign-off does: extracted wires first, then the constraints
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $constraints
set_propagated_clock [all_clocks]

set report $build/views/timing.$corner.txt
file mkdir $build/views
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
puts "$corner: worst setup slack [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps, worst hold slack [format %.1f [sta::worst_slack -min]] ps, total [format %.1f [sta::total_negative_slack -min]] ps"
