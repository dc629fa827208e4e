# Repair and detailed placement

set checkpoint 7_scan_stitch
source flow/open.tcl

# Route signals between the level's own layers
set_routing_layers -signal $bottom_layer-$top_layer
estimate_parasitics -placement

# Give each memory tie cells of its own, and keep their nets whole, where the level asks for it. Synthesis ties the
# memories' unused pins from one cell for all of them, and repair then split it into a cell for each pin (177 in
# the slice), though a constant pin has neither a slew nor a load to meet.
if {[info exists memory_ties]} {
    set block [ord::get_db_block]
    set tie_nets {}
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        set output [lindex [$inst getITerms] [lsearch -exact [lmap term [$inst getITerms] {$term isOutputSignal}] 1]]
        set net [$output getNet]
        set groups {}
        set memories_only 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            if {![[[$term getInst] getMaster] isBlock]} {
                set memories_only 0
            }
            dict lappend groups [[$term getInst] getName] $term
        }
        if {!$memories_only || ![dict size $groups]} {
            continue
        }

        # Keep the first memory on the original cell, and move each other memory's pins to a new one
        set index 0
        dict for {memory terms} $groups {
            if {$index == 0} {
                set tie $inst
                set tie_net $net
            } else {
                set tie [odb::dbInst_create $block [$inst getMaster] [$inst getName]_memory_$index]
                set tie_net [odb::dbNet_create $block [$net getName]_memory_$index]
                [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
                foreach term $terms {
                    $term disconnect
                    $term connect $tie_net
                }
            }
            set sum_x 0
            set sum_y 0
            foreach term $terms {
                lassign [$term getAvgXY] found x y
                incr sum_x $x
                incr sum_y $y
            }
            $tie setLocation [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]
            $tie setPlacementStatus PLACED
            lappend tie_nets [get_nets [$tie_net getName]]
            incr index
        }
    }
    set_dont_touch $tie_nets
    puts "memory ties: [llength $tie_nets] tie nets kept whole"
}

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
