# Repair and detailed placement

set checkpoint 7_scan_stitch
source flow/open.tcl

# Route signals between the level's own layers
set_routing_layers -signal $bottom_layer-$top_layer
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports
repair_design

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner with placement wires and ideal clocks
estimate_parasitics -placement
set report $build/8_detail_place.timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout slew capacitance} -digits 1 >> $report

# Report the decision endpoints on their own, against the margin that the metal-only change needs
if {[info exists decision_endpoints]} {
    set pins {}
    foreach pattern $decision_endpoints {
        lappend pins {*}[get_pins $pattern/D]
    }
    set worst [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
    set verdict [expr {$worst >= $decision_margin ? "meets" : "misses"}]
    set report $build/8_detail_place.decision.txt
    set channel [open $report w]
    puts $channel "decision endpoints: worst setup slack [format %.1f $worst] ps, $verdict the $decision_margin ps margin"
    close $channel
    report_checks -path_delay max -to $pins -group_path_count 10 -format end >> $report
    report_checks -path_delay max -to $pins -fields {fanout slew capacitance} -digits 1 >> $report
    puts "decision endpoints: worst setup slack [format %.1f $worst] ps, $verdict the $decision_margin ps margin"
}

write_db $build/8_detail_place.odb
write_def $build/8_detail_place.def
