# Top nets over and beside the partitions

set clock_tree_built 1
set routed_partitions 1
set constraints_after_extraction 1
set checkpoint 11_finish
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $build/top_nets.txt
file delete $report
puts "top nets: $build/$checkpoint.odb at $corner"

# Time on extracted wires, with the constraints read once the tree is propagated, as sign-off does
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $constraints
set_propagated_clock [all_clocks]

# Collect the partitions' outlines, each also grown by the distance that counts as beside it. Each box is kept
# twice, as {along_low across_low along_high across_high} for horizontal and for vertical wires.
set beside 5.0
set margin [expr {round($beside * $dbu)}]
set over_boxes {horizontal {} vertical {}}
set near_boxes {horizontal {} vertical {}}
set partition_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict keys $partitions]} {
        continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    dict lappend over_boxes horizontal [list $x0 $y0 $x1 $y1]
    dict lappend over_boxes vertical [list $y0 $x0 $y1 $x1]
    lassign [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] x0 y0 x1 y1
    dict lappend near_boxes horizontal [list $x0 $y0 $x1 $y1]
    dict lappend near_boxes vertical [list $y0 $x0 $y1 $x1]
    incr partition_count
}
if {$partition_count == 0} {
    error "top nets: no partition instance in $build/$checkpoint.odb"
}
puts "top nets: $partition_count partitions"

# Measure the part of a centre line from along position a to b, at across position c, that lies in any of the
# boxes. The grown outlines of neighbouring partitions overlap in the channels, so the spans are merged first.
proc covered {a b c boxes} {
    set spans {}
    foreach box $boxes {
        lassign $box along_low across_low along_high across_high
        if {$c < $across_low || $c > $across_high} {
            continue
        }
        set low [expr {max($a, $along_low)}]
        set high [expr {min($b, $along_high)}]
        if {$high > $low} {
            lappend spans [list $low $high]
        }
    }
    set length 0
    set reach $a
    foreach span [lsort -real -index 0 $spans] {
        lassign $span low high
        set low [expr {max($low, $reach)}]
        if {$high > $low} {
            set length [expr {$length + $high - $low}]
            set reach $high
        }
    }
    return $length
}

# Tell whether a box reaches any of the grown outlines
proc reaches {box boxes} {
    foreach outline $boxes {
        lassign $outline x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            return 1
        }
    }
    return 0
}

# Walk every routed signal net's wire segments. A segment's rectangle runs half a wire width past each end of
# its centre line, so the centre line is the long side less the short side, as the database counts wire length.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set rows {}
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr signal_nets
    if {![reaches [$wire getBBox] [dict get $near_boxes horizontal]]} {
        continue
    }
    set near 0
    set over 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set width [expr {[$shape xMax] - [$shape xMin]}]
        set height [expr {[$shape yMax] - [$shape yMin]}]
        if {$width > $height} {
            set direction horizontal
            set a [expr {[$shape xMin] + $height / 2.0}]
            set b [expr {[$shape xMax] - $height / 2.0}]
            set c [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
        } elseif {$height > $width} {
            set direction vertical
            set a [expr {[$shape yMin] + $width / 2.0}]
            set b [expr {[$shape yMax] - $width / 2.0}]
            set c [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
        } else {
            continue
        }
        set near [expr {$near + [covered $a $b $c [dict get $near_boxes $direction]]}]
        set over [expr {$over + [covered $a $b $c [dict get $over_boxes $direction]]}]
    }
    if {$near > 0} {
        lappend rows [list $net [expr {[$wire getLength] / double($dbu)}] [expr {$near / $dbu}] [expr {$over / $dbu}]]
    }
}
if {![llength $rows]} {
    error "top nets: no signal net runs over or within $beside um of a partition"
}
puts "top nets: [llength $rows] of $signal_nets routed signal nets run over or within $beside um of a partition"

# Name a net's driver and count its loads
proc driver_and_loads {net} {
    set driver none
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [$bterm getName]
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    return [list $driver $loads]
}

# Read the slew at every load of each net, and the slew checks of its pins. The load of least slack gives the
# net's margin. The driver is left out because its slew, taken with the wire's effective load, can read above
# that of its loads. An output port has no library limit, so a net that ends only at ports gives the largest
# slew at its loads and no margin.
set measured {}
set unlimited 0
foreach row $rows {
    lassign $row net length near over
    lassign [driver_and_loads $net] driver loads
    set sta_net [sta::db_net_to_sta $net]
    set slews {}
    foreach pin [get_pins -quiet -of_objects $sta_net] {
        if {[get_property $pin direction] eq "input"} {
            dict set slews [get_full_name $pin] [get_property $pin slew_max]
        }
    }
    foreach port [get_ports -quiet -of_objects $sta_net] {
        if {[get_property $port direction] eq "output"} {
            dict set slews [get_full_name $port] [get_property $port slew_max]
        }
    }
    if {[dict size $slews] != $loads} {
        error "top nets: [dict size $slews] of the $loads loads of net [$net getName] found in timing"
    }
    dict for {pin slew} $slews {
        if {![string is double -strict $slew]} {
            error "top nets: no slew at $pin"
        }
    }
    with_output_to_variable text {
        report_check_types -max_slew -net $sta_net -max_count [expr {$loads + 1}] -digits 2 -no_line_splits
    }
    set check {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> pin limit slew slack]
            && [dict exists $slews $pin]} {
            set check [list $pin $limit $slew $slack]
            break
        }
    }
    if {[llength $check]} {
        lassign $check pin limit slew slack
        set percent [expr {100.0 * $slack / $limit}]
    } else {
        set slew -1
        dict for {load value} $slews {
            if {$value > $slew} {
                set pin $load
                set slew $value
            }
        }
        lassign {- - -} limit slack percent
        incr unlimited
    }
    lappend measured [list [$net getName] $length $near $over $driver $loads $slew $limit $slack $percent $pin]
}

# Write the 20 longest nets and the least slew margin of all
proc figure {value} {
    return [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
}
set handle [open $report w]
puts $handle "Top signal nets over or within $beside um of a partition, from $build/$checkpoint.odb at $corner"
puts $handle "The wire is each net's routed length, near its part over or beside a partition and over its part above one."
puts $handle "Slew, limit and slack are read at the net's load pin of least slew slack, on extracted wires."
puts $handle [format "%-44s %8s %8s %8s %6s %8s %8s %8s %7s  %s" net wire_um near_um over_um loads slew_ps \
    limit_ps slack_ps slack_% driver]
foreach item [lrange [lsort -real -decreasing -index 1 $measured] 0 19] {
    lassign $item name length near over driver loads slew limit slack percent
    puts $handle [format "%-44s %8.1f %8.1f %8.1f %6d %8.1f %8s %8s %7s  %s" $name $length $near $over $loads \
        $slew [figure $limit] [figure $slack] [figure $percent] $driver]
}
set limited [lsearch -all -inline -not -index 9 $measured -]
if {![llength $limited]} {
    error "top nets: no net has a load with a slew limit"
}
set worst [lindex [lsort -real -index 9 $limited] 0]
lassign $worst name length near over driver loads slew limit slack percent pin
set near_total [tcl::mathop::+ {*}[lmap item $measured {lindex $item 2}]]
puts $handle [format "%d nets with %.0f um of wire over or beside the partitions. Least slew margin %.1f ps (%.1f%%\
    of the %.1f ps limit) at %s on net %s. %d nets end only at output ports, which have no limit." \
    [llength $measured] $near_total $slack $percent $limit $pin $name $unlimited]
close $handle
puts [format "top nets: %d nets, least slew margin %.1f ps (%.1f%%), written to %s" [llength $measured] $slack \
    $percent $report]
