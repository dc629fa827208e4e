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

# Move each clock gate to the middle of its registers where the level asks for it. The placer keeps a gate
# beside its enable logic, which at the top can lie 120 um from the registers, and the gated branch then
# starts with a long wire that the routed tree does not keep in balance.
if {$gates_to_registers} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach term [$net getITerms] {
            if {[$term getInst] ne $inst} {
                lassign [[$term getInst] getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
            $inst setPlacementStatus PLACED
            incr moved
        }
    }
    puts "clock tree: $moved clock gates moved to their registers"
}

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

    # Copy the leaf buffer beside the memory, once for each clock pin, or join the leaf where no buffer drives it.
    # A memory clock pin loads a buffer about as much as a leaf of registers, so the park memory's two pins on
    # one copy came out some 50 ps behind the registers.
    foreach pin_name $pin_names {
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            set buffer [odb::dbInst_create $block [$driver getMaster] memory_clock_$index]
            set output [odb::dbNet_create $block memory_clock_${index}_out]
            $output setSigType CLOCK
            [$buffer findITerm A] connect [[$driver findITerm A] getNet]
            [$buffer findITerm Y] connect $output
            lassign [[$inst findITerm $pin_name] getAvgXY] found x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr index
        } else {
            set output $leaf
        }
        [$inst findITerm $pin_name] connect $output
        puts "clock tree: $name/$pin_name on [$output getName], beside the leaf of [[$nearest getInst] getName]"
    }
}
detailed_placement

# Balance each partition against the top's registers. The tree builder lines a partition up by the latest
# clock delay in its view, so a partition with a late straggler comes out ahead of the top's registers, and
# hold repair then pads the paths between the levels. Delay each partition's clock pin by whole buffers until
# the middle of its spread, as its view gives it, reaches the middle of the top's. Placement wires overstate
# the top's latency, so a buffer goes in only while the gap is at least one buffer's delay.
proc late_arrival {pin} {
    with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return ""
    }
    return $late
}
# Read a partition's earliest and latest register clock delay at 20 ps of slew on its clock pin
proc view_insertion {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set range {}
    foreach type {min max} {
        set pattern [string map [list TYPE $type] {timing_type : TYPE_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"\)}]
        if {![regexp $pattern $text -> values]} {
            error "no ${type}_clock_tree_path in $path"
        }
        lappend range [lindex [split $values ,] 3]
    }
    return $range
}
if {[llength $partitions]} {
    unset_timing_derate
    estimate_parasitics -placement
    set dbu [$block getDbUnitsPerMicron]

    # Find the middle of the top's own registers, the earliest hundredth left out
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set arrival [late_arrival $pin]
        if {$arrival ne "" && [string match */CLK [get_full_name $pin]]} {
            lappend arrivals $arrival
        }
    }
    set arrivals [lsort -real $arrivals]
    set low [lindex $arrivals [expr {[llength $arrivals] / 100}]]
    set high [lindex $arrivals end]
    set target [expr {($low + $high) / 2.0}]
    puts "clock tree: top registers at [format %.1f $low] to [format %.1f $high] ps"

    # Add delay buffers in front of each partition's clock pin
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $partitions $master]} {
            continue
        }
        lassign [view_insertion build/[dict get $partitions $master]/views/$master.SS.lib] inside_min inside_max
        set pin [get_pins [$inst getName]/clk]
        set before [late_arrival $pin]
        set arrival $before
        set step 20.0
        set count 0
        while {$target - $arrival - ($inside_min + $inside_max) / 2.0 >= $step && $count < 6} {
            lassign [[$inst findITerm clk] getAvgXY] found x y
            set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins [list $pin] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock_delay]
            set_dont_touch $buffer
            estimate_parasitics -placement
            set previous $arrival
            set arrival [late_arrival $pin]
            set step [expr {max(10.0, $arrival - $previous)}]
            incr count
        }
        puts "clock tree: [$inst getName] clock pin at [format %.1f $before] ps, [format %.1f $arrival] behind $count delay buffers, registers at [format %.1f [expr {$arrival + $inside_min}]] to [format %.1f [expr {$arrival + $inside_max}]] ps"
    }
    detailed_placement
}

# Clock the registers that capture the core clock's input ports earlier, where the level asks for it. Their
# data may change at the mean clock arrival (a minimum input delay of 0 ps), while the tree put them behind a
# clock gate, the gate's fan-out buffer and a leaf buffer loaded with 14 to 20 registers, about 30 ps after the
# mean at the fast corner. Instead of padding every bit, each clock gate whose registers are mostly port
# registers takes its clock from one level higher in the tree and is made stronger, and their leaf buffers are
# made stronger; an ungated port register's leaf buffer moves one level up. The advance that this needs, and
# the room that the paths through these registers have for it, are derived in the plan's clock section.
proc clock_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}
proc clock_input {inst} {
    set term [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    return [$term getNet]
}
proc move_clock_input {inst levels} {
    # Connect a clock cell's input to the net the given number of levels up, past buffers alone
    set upper [clock_input $inst]
    for {set level 0} {$level < $levels} {incr level} {
        set driver [clock_driver $upper]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set upper [[$driver findITerm A] getNet]
    }
    set term [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set former [$term getNet]
    $term disconnect
    $term connect $upper
    dict set ::clock_moves [$inst getName] [list $term $former]
    return 1
}
proc registers_behind {net} {
    # The registers behind a clock net, past buffers and clock gates
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                lappend found $inst
            }
        }
    }
    return $found
}
if {[info exists port_clock_inputs]} {
    set ::clock_moves {}
    set_propagated_clock [all_clocks]
    unset_timing_derate
    estimate_parasitics -placement
    set port_registers {}
    foreach endpoint [get_fanout -from [get_ports $port_clock_inputs] -endpoints_only -flat] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $endpoint]]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"} {
            dict set port_registers [$inst getName] $inst
        }
    }
    proc port_arrivals {registers} {
        set arrivals {}
        foreach inst $registers {
            set arrival [late_arrival [get_pins [$inst getName]/CLK]]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
        return [lsort -real $arrivals]
    }
    set before [port_arrivals [dict values $port_registers]]

    # Take in the registers that the port registers feed directly, where the level asks for it, so that the
    # paths between the two stages keep the skew they had
    set followers {}
    if {[info exists port_clock_stages] && $port_clock_stages > 1} {
        set outputs {}
        foreach inst [dict values $port_registers] {
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    lappend outputs [get_pins [$inst getName]/[[$term getMTerm] getName]]
                }
            }
        }
        foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
            if {[get_property $endpoint is_port] || [lindex [split [get_full_name $endpoint] /] end] eq "SI"} {
                continue
            }
            set inst [$block findInst [get_full_name [get_cells -of_objects $endpoint]]]
            if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"
                && ![dict exists $port_registers [$inst getName]]} {
                dict set followers [$inst getName] $inst
            }
        }
    }
    set stage_registers [dict merge $port_registers $followers]

    # Sort the port registers' leaf buffers and clock gates, with the share of port registers behind each
    set leaves {}
    set gates {}
    foreach inst [dict values $stage_registers] {
        set leaf [clock_driver [[$inst findITerm CLK] getNet]]
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
            continue
        }
        dict set leaves [$leaf getName] $leaf
        set cell $leaf
        for {set level 0} {$level < 3} {incr level} {
            set cell [clock_driver [clock_input $cell]]
            if {$cell eq "" || [string match ICG* [[$cell getMaster] getName]]} {
                break
            }
        }
        if {$cell ne "" && [string match ICG* [[$cell getMaster] getName]]} {
            dict set gates [$cell getName] $cell
        } else {
            dict set ungated [$leaf getName] $leaf
        }
    }
    proc port_share {net registers} {
        # Share of the registers behind a clock net that capture input ports
        set behind [registers_behind $net]
        set ports 0
        foreach inst $behind {
            if {[dict exists $registers [$inst getName]]} {
                incr ports
            }
        }
        return [expr {[llength $behind] ? double($ports) / [llength $behind] : 0.0}]
    }
    set moved_gates 0
    dict for {name gate} $gates {
        if {[port_share [[$gate findITerm GCLK] getNet] $stage_registers] < 0.5} {
            continue
        }
        incr moved_gates [move_clock_input $gate $port_gate_levels]
        if {[info exists port_gate_cell]} {
            $gate swapMaster [[ord::get_db] findMaster $port_gate_cell]
        }
    }
    set moved_leaves 0
    if {[info exists ungated]} {
        dict for {name leaf} $ungated {
            if {[port_share [[$leaf findITerm Y] getNet] $stage_registers] >= 0.5} {
                incr moved_leaves [move_clock_input $leaf 1]
            }
        }
    }
    set sized 0
    dict for {name leaf} $leaves {
        if {[info exists port_leaf_buffer] && [port_share [[$leaf findITerm Y] getNet] $stage_registers] >= 0.5} {
            $leaf swapMaster [[ord::get_db] findMaster $port_leaf_buffer]
            incr sized
        }
    }
    detailed_placement
    estimate_parasitics -placement

    # Take back each move that puts a register more than port_clock_lead ahead of the mean arrival of the
    # clock's registers, which sign-off holds port registers to within 50 ps of
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set arrival [late_arrival $pin]
        if {$arrival ne "" && [string match */CLK [get_full_name $pin]]} {
            lappend arrivals $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set taken_back 0
    set earliest $mean
    dict for {name move} $::clock_moves {
        lassign $move term former
        set inst [$term getInst]
        set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
        set behind [port_arrivals [registers_behind $net]]
        if {![llength $behind]} {
            error "clock tree: no register with a clock arrival behind [$inst getName]"
        }
        set first [lindex $behind 0]
        if {$mean - $first > $port_clock_lead} {
            $term disconnect
            $term connect $former
            incr taken_back
        } else {
            set earliest [expr {min($earliest, $first)}]
        }
    }
    estimate_parasitics -placement

    # Make the clock gates and leaf buffers of the latest registers stronger as well, where the level asks for it,
    # so that the earlier port registers do not stretch the skew between the earliest and the latest register.
    # Moving these gates up instead loaded the nets above them and made their neighbours the latest.
    set late_sized 0
    if {[info exists late_gate_lag]} {
        set late_cells {}
        foreach pin [all_registers -clock clk -clock_pins] {
            set arrival [late_arrival $pin]
            if {$arrival eq "" || $arrival - $mean <= $late_gate_lag || ![string match */CLK [get_full_name $pin]]} {
                continue
            }
            set cell [clock_driver [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK] getNet]]
            if {$cell ne "" && [string match BUF* [[$cell getMaster] getName]]} {
                dict set late_cells [$cell getName] [list $cell $port_leaf_buffer]
            }
            for {set level 0} {$level < 3 && $cell ne ""} {incr level} {
                if {[string match ICG* [[$cell getMaster] getName]]} {
                    dict set late_cells [$cell getName] [list $cell $port_gate_cell]
                    break
                }
                set cell [clock_driver [clock_input $cell]]
            }
        }
        dict for {name item} $late_cells {
            lassign $item cell master
            if {[[$cell getMaster] getName] ne $master} {
                $cell swapMaster [[ord::get_db] findMaster $master]
                incr late_sized
            }
        }
        detailed_placement
        estimate_parasitics -placement
    }
    set latest 0.0
    foreach pin [all_registers -clock clk -clock_pins] {
        set arrival [late_arrival $pin]
        if {$arrival ne "" && [string match */CLK [get_full_name $pin]]} {
            set latest [expr {max($latest, $arrival)}]
        }
    }
    puts "clock tree: $late_sized clock gates and leaf buffers of the latest registers made stronger, latest register\
        [format %.1f [expr {$latest - $mean}]] ps after the mean"
    puts "clock tree: mean register clock arrival at SS [format %.1f $mean] ps, $taken_back of [dict size $::clock_moves]\
        moves taken back for a lead over [format %.1f $port_clock_lead] ps, earliest register behind a kept move\
        [format %.1f [expr {$mean - $earliest}]] ps ahead"
    set after [port_arrivals [dict values $port_registers]]
    set middle_before [lindex $before [expr {[llength $before] / 2}]]
    set middle_after [lindex $after [expr {[llength $after] / 2}]]
    puts "clock tree: [dict size $port_registers] input port registers and [dict size $followers] behind them, $moved_gates of [dict size $gates] clock gates\
        moved $port_gate_levels levels up, $moved_leaves ungated leaf buffers one level up, $sized leaf buffers made stronger;\
        middle clock arrival at SS [format %.1f $middle_before] ps before, [format %.1f $middle_after] ps after"
}

# Centre the strongest clock buffers on an M5 strap of the level's grid where the level asks for it. Each draws
# as much current as a row of logic, and the tree builder put the root at a row end beside the tracker, 9 um
# past the last strap, where it read 13 mV of static drop through the rails alone.
if {[info exists strap_buffers]} {
    set m5 [[ord::get_db_tech] findLayer M5]
    set straps {}
    foreach wire [[$block findNet VDD] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box getDY] > [$box getDX]} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            }
        }
    }
    set centred 0
    foreach inst [$block getInsts] {
        set output [$inst findITerm Y]
        if {[[$inst getMaster] getName] ni $strap_buffers || $output eq "NULL" || [$output getNet] eq "NULL"
            || ([[$output getNet] getSigType] ne "CLOCK" && $inst ne $root)} {
            continue
        }
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set best ""
        foreach strap $straps {
            lassign $strap strap_x low high
            if {$y >= $low && $y <= $high && ($best eq "" || abs($strap_x - $x - $width / 2) < abs($best - $x - $width / 2))} {
                set best $strap_x
            }
        }
        if {$best ne ""} {
            $inst setLocation [expr {$best - $width / 2}] $y
            incr centred
        }
    }
    detailed_placement
    puts "clock tree: $centred clock buffers centred on an M5 strap"
}

# Restitch each of the level's chains so that the flops of one leaf clock net follow each other, where the level
# asks for it. The chains were cut by location before the tree existed, so most links joined two leaves and
# carried their skew into a hold check. Chain membership and lengths stay; a synchronizer pair stays together.
proc scan_successor {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                return [list port $bterm]
            }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[[$term getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}
proc scan_chain {port_net} {
    set flops {}
    lassign [scan_successor $port_net] kind next
    while {$kind eq "flop"} {
        lappend flops $next
        lassign [scan_successor [[$next findITerm QN] getNet]] kind next
    }
    return [list $kind $next $flops]
}
proc drop_floating {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            return
        }
        set driver [$term getInst]
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    drop_floating $input
}

# The source of a net's signal: the first driver that is not a buffer, or the input port
proc signal_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
}

# The source of every input pin but a scan input and a buffer's, and of every output port but a scan output
proc functional_sources {block} {
    set sources [dict create]
    foreach inst [$block getInsts] {
        if {[string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [[$term getMTerm] getName] eq "SI" || [$term getNet] eq "NULL"} {
                continue
            }
            dict set sources "[$inst getName]/[[$term getMTerm] getName]" [signal_source [$term getNet]]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [string match {scan_out*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        dict set sources [$bterm getName] [signal_source [$bterm getNet]]
    }
    return $sources
}

# Hand scan_out[bit] from a chain's old last flop to its new one. The path from the old last flop's output to
# the port may share buffers with functional loads, since repair buffered the nets before the tree: only the
# part of the path that carries nothing else moves, so that every functional load keeps its source.
proc move_scan_out {tail_net link bit} {
    set port "scan_out\[$bit\]"
    set nets [list $tail_net]
    set buffers {}
    set net $tail_net
    while {1} {
        set found 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                set found 1
            }
        }
        if {$found} {
            break
        }
        set next ""
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
                && [lindex [scan_successor [[$inst findITerm Y] getNet]] 0] eq "port"} {
                set next $inst
                break
            }
        }
        if {$next eq "" || [llength $buffers] > 20} {
            error "scan chain $bit: the path toward $port was not found"
        }
        lappend buffers $next
        set net [[$next findITerm Y] getNet]
        lappend nets $net
    }

    # The first buffer after which every net of the path has one sink
    set first [llength $buffers]
    for {set index [llength $buffers]} {$index >= 1} {incr index -1} {
        set net [lindex $nets $index]
        set sinks [llength [$net getBTerms]]
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                incr sinks
            }
        }
        if {$sinks != 1} {
            break
        }
        set first [expr {$index - 1}]
    }
    if {$first < [llength $buffers]} {
        set term [[lindex $buffers $first] findITerm A]
        $term disconnect
        $term connect $link
    } else {
        set bterm [[ord::get_db_block] findBTerm $port]
        $bterm disconnect
        $bterm connect $link
    }
}

if {[info exists restitch_by_leaf]} {
    set sources_before [functional_sources $block]
    set handle [open $build/scan_chains.txt]
    set chains [split [string trim [read $handle]] \n]
    close $handle
    foreach line $chains {
        lassign $line - bit clock length

        # Trace the chain from its port
        set port_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
        lassign [scan_chain $port_net] kind end flops
        if {$kind ne "port" || [$end getName] ne "scan_out\[$bit\]" || [llength $flops] != $length} {
            error "scan chain $bit does not trace from scan_in to scan_out over $length flops"
        }
        set head_net [[[lindex $flops 0] findITerm SI] getNet]
        set tail_net [[[lindex $flops end] findITerm QN] getNet]

        # Group the flops by leaf clock net, keeping synchronizer pairs and the order of first appearance
        set groups {}
        set before 0
        set previous_leaf ""
        for {set index 0} {$index < [llength $flops]} {incr index} {
            set flop [lindex $flops $index]
            set unit [list $flop]
            set next [lindex $flops [expr {$index + 1}]]
            if {[string match *u_first [$flop getName]] && $next ne ""
                && [string range [$next getName] 0 end-6] eq [string range [$flop getName] 0 end-5]} {
                lappend unit $next
                incr index
            }
            set leaf [[[$flop findITerm CLK] getNet] getName]
            if {$leaf ne $previous_leaf} {
                incr before
            }
            set previous_leaf $leaf
            dict lappend groups $leaf {*}$unit
        }

        # Relink the chain in the new order
        set ordered [concat {*}[dict values $groups]]
        set link $head_net
        foreach flop $ordered {
            set term [$flop findITerm SI]
            set old [$term getNet]
            $term disconnect
            $term connect $link
            if {$old ne $link} {
                drop_floating $old
            }
            set link [[$flop findITerm QN] getNet]
        }
        if {$link ne $tail_net} {
            move_scan_out $tail_net $link $bit
        }

        # Trace the chain again and check the new order
        lassign [scan_chain $port_net] kind end traced
        if {$kind ne "port" || $traced ne $ordered} {
            error "scan chain $bit does not trace in its new order"
        }
        puts "scan chain $bit: [llength $ordered] flops, $before leaf changes before, [dict size $groups] after"
    }

    # Restitching moves scan links only: every functional pin and port keeps the source that it had
    set sources_after [functional_sources $block]
    set changed {}
    dict for {pin source} $sources_before {
        if {![dict exists $sources_after $pin] || [dict get $sources_after $pin] ne $source} {
            lappend changed $pin
        }
    }
    if {[llength $changed] || [dict size $sources_after] != [dict size $sources_before]} {
        error "restitching changed the source of [llength $changed] functional pins, among them [lrange $changed 0 4]"
    }
    puts "scan chains restitched: [dict size $sources_after] functional pins and ports keep their sources"
}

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
repair_setup
if {![info exists hold_after_routing]} {
    repair_timing -hold -hold_margin $hold_margin
}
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
