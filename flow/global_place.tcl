# Global placement

set checkpoint 5_spares
source flow/open.tcl

# Route signals between the level's own layers
set_routing_layers -signal $bottom_layer-$top_layer

# Place timing-driven, with the spare clusters held where they were put. A level that sets
# placement_repair_overflow keeps the placer's own buffering and sizing only from that density overflow down.
set placement_options {}
if {[info exists placement_repair_overflow]} {
    lappend placement_options -keep_resize_below_overflow $placement_repair_overflow
}
global_placement -timing_driven -routability_driven -density $place_density {*}$placement_options

# Free the spares so that legalization can settle them among their neighbours
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# Report timing with placement wires and ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build/6_global_place.timing.txt
report_tns -digits 1 >> $build/6_global_place.timing.txt
report_checks -path_delay max -group_path_count 10 -format end >> $build/6_global_place.timing.txt

write_db $build/6_global_place.odb
