# Global and detailed routing

set clock_tree_built 1
set routed_partitions 1
set repair_corners {SS FF}
set checkpoint 9_clock_tree
# The port budgets count from the register nearest the mean clock arrival, which the constraints pick as they
# are read. Read before any wire is estimated, they picked one that arrives far ahead of the mean once the
# routes are estimated (at the top, 270 ps at the slow corner, where the registers that capture the ports
# arrive at about 365 ps), and hold repair padded every input port's paths by the difference. A level that asks
# for it reads them after the global routes instead.
source flow/settings.tcl
if {[info exists ports_after_global_route]} {
    set constraints_after_extraction 1
}
source flow/open.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_wire_rc -clock -layer M5

# Keep a share of the lower layers free for pin access
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-$top_layer 0.1

# Route on the gcell grid and judge the result before any detailed routing
global_route -congestion_report_file $build/10_congestion.rpt -verbose
estimate_parasitics -global_routing
if {[info exists ports_after_global_route]} {
    read_sdc $constraints
    set_propagated_clock [all_clocks]
}
set report $build/10_global_route.timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
puts "global route: worst setup slack [format %.1f [sta::worst_slack -max]] ps, worst hold slack [format %.1f [sta::worst_slack -min]] ps"

# Repair what the routed wires show, then reroute the nets that changed
global_route -start_incremental
if {[info exists case_port_repair]} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $case_port_repair
    set_case_analysis 0 [get_ports scan_en]
} else {
    repair_design
}
repair_setup
# A level that asks for it leaves hold to the extracted wires after detailed routing, because the global routes
# overstate its clock wires: at the top a leaf net read 97.8 ps at the fast corner against 48.3 ps extracted,
# and repair padded each path into such a leaf by the difference
if {![info exists hold_after_detail_route]} {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
puts "global route, repaired: worst setup slack [format %.1f [sta::worst_slack -max]] ps, worst hold slack [format %.1f [sta::worst_slack -min]] ps"

# Stop before detailed routing while the global routes leave setup more than 5% of the period short
set slack_floor -50.0
if {[sta::worst_slack -max] < $slack_floor} {
    error "worst setup slack [format %.1f [sta::worst_slack -max]] ps at global route, below the floor of $slack_floor ps"
}

# Route in detail and keep the router's list of what is left
detailed_route -output_drc $build/10_route.drc.rpt

# Repair hold on the extracted wires where the level asks for it, and route the changed nets again. A level
# that names hold_cells lets this repair use those delay cells, which the platform's list of cells left unused
# bars, in place of strings of the smallest buffers. Those on scan links are swapped for buffers, and a second
# round with buffers alone mends what that leaves.
if {[info exists hold_after_detail_route]} {
    if {![info exists hold_repair_args]} {
        set hold_repair_args {}
    }
    global_route -start_incremental
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    puts "detailed route: worst setup slack [format %.1f [sta::worst_slack -max]] ps, worst hold slack [format %.1f [sta::worst_slack -min]] ps"
    if {[info exists hold_cells]} {
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
        set_dont_use $hold_cells
        buffer_scan_links
    }
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/10_route.drc.rpt
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    puts "detailed route, hold repaired: worst setup slack [format %.1f [sta::worst_slack -max]] ps, worst hold slack [format %.1f [sta::worst_slack -min]] ps"
}
check_antennas

write_db $build/10_route.odb
