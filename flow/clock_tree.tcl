# Clock tree

set routed_partitions 1
set repair_corners {SS FF}
set checkpoint 8_detail_place
source flow/open.tcl

set block [ord::get_db_block]
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer

# Estimate clock wires on M5, where the trunks run, instead of the platform's mean of all layers
set_wire_rc -clock -layer M5

# Take the memories' clock pins off the tree, so that the tree builder does not give them a macro tree of
# their own, clocked well ahead of the registers
set memory_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $memories} {
        continue
    }
    foreach term [$inst getITerms] {
        if {[string match *clk [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
            dict set memory_clocks [list [$inst getName] [[$term getMTerm] getName]] [$term getNet]
            $term disconnect
        }
    }
}
puts "clock tree: [dict size $memory_clocks] memory clock pins held back"

# Put a root buffer beside the clock pin, so that the tree starts at the pin's edge
set port [$block findBTerm clk]
set root_net [$port getNet]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer] clock_root]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set inset [expr {2 * [$block getDbUnitsPerMicron]}]
set root_x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
set root_y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
set tree_net [odb::dbNet_create $block clock_root_out]
foreach term [$root_net getITerms] {
    $term disconnect
    $term connect $tree_net
}
[$root findITerm A] connect $root_net
[$root findITerm Y] connect $tree_net
detailed_placement

# Build the trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer -max_skew $clock_skew \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40

# Give each memory a leaf buffer of its own, a copy of the leaf buffer of its nearest register behind the same
# clock net and fed from the same branch. The memory is then clocked with the logic around it and behind the
# same clock gate, and its clock pins do not load that register's leaf.
proc clock_source {net} {
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}
set registers {}
foreach inst [$block getInsts] {
    set term [$inst findITerm CLK]
    if {$term ne "NULL" && [$term getNet] ne "NULL" && [[$inst getMaster] isSequential]} {
        dict lappend registers [[clock_source [$term getNet]] getName] $term
    }
}
set memory_pins {}
dict for {pin net} $memory_clocks {
    lassign $pin name pin_name
    dict lappend memory_pins [list $name [$net getName]] $pin_name
}
set index 0
dict for {key pin_names} $memory_pins {
    lassign $key name net_name
    set inst [$block findInst $name]
    lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found x y

    # Find the nearest register and the buffer that drives its leaf
    set nearest ""
    set best 1e18
    foreach register [dict get $registers $net_name] {
        lassign [$register getAvgXY] found rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $register
        }
    }
    set leaf [$nearest getNet]
    set driver ""
    foreach term [$leaf getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }

    # Copy the leaf buffer beside the memory, or join the leaf where no buffer drives it
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set buffer [odb::dbInst_create $block [$driver getMaster] memory_clock_$index]
        set output [odb::dbNet_create $block memory_clock_${index}_out]
        $output setSigType CLOCK
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr index
    } else {
        set output $leaf
    }
    foreach pin_name $pin_names {
        [$inst findITerm $pin_name] connect $output
    }
    puts "clock tree: $name on [$output getName], beside the leaf of [[$nearest getInst] getName]"
}
detailed_placement

# Time with the tree: port budgets move to the mean clock arrival
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report $build/9_clock_tree.timing.txt
report_clock_skew -digits 1 > $report
report_clock_latency -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# Repair setup, then hold with a margin for the top's flat timing, and legalize
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report the repaired tree and timing
estimate_parasitics -placement
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report

write_db $build/9_clock_tree.odb
