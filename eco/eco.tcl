# Metal-only ECO on spare cells

set clock_tree_built 1
set routed_partitions 1
set checkpoint 11_finish
source flow/open.tcl

set out $::env(OUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out

# Read the change list of the cone script, one Tcl list a line
set gates {}
set flops {}
set connects {}
set ports {}
set listing [open $::env(CHANGES)]
foreach line [split [read $listing] "\n"] {
    if {[llength $line] == 0} {
        continue
    }
    switch [lindex $line 0] {
        gate { lappend gates [lrange $line 1 end] }
        flop { lappend flops [lrange $line 1 end] }
        connect { lappend connects [lrange $line 1 end] }
        port { lappend ports [lrange $line 1 end] }
        default { error "unknown change record: $line" }
    }
}
close $listing
puts "eco: [llength $gates] gates, [llength $flops] flops, [llength $connects] reconnected pins, [llength $ports] output ports"

# Give the centre of an instance in microns
proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find where a net is driven, at a cell output or a port
proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set dbu [[$net getBlock] getDbUnitsPerMicron]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return {}
}

# Resolve an existing net. Of equal nets (a signal and its buffered copies), take the one driven nearest to
# the change, so that the new loads hang on a short branch.
proc existing_net {names} {
    global block anchor
    set best ""
    set best_distance 1e9
    foreach name [split $names ,] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set place [driver_place $net]
        set d [expr {[info exists anchor] && $place ne "" ? [distance $place $anchor] : 0.0}]
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "none of the nets $names is in the routed database"
    }
    return $best
}

# List the free spare cells by function, with their places
set free {}
set spare_count 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    incr spare_count
    set function [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]
    if {$function eq "SDFHx1"} {
        set data [[$inst findITerm D] getNet]
        if {$data eq "NULL" || ![string match spare_*_low [$data getName]]} {
            continue
        }
    } elseif {[string match TIE* $function]} {
        continue
    } else {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] ne "NULL"} {
            continue
        }
    }
    dict lappend free $function [list $inst [centre $inst]]
}
puts "eco: $spare_count spare cells, free by function: [join [lmap {function list} $free {format "%s %d" $function [llength $list]}] {, }]"

# Take the nearest free spare of a function
proc take_spare {function anchor} {
    global free
    if {![dict exists $free $function] || [llength [dict get $free $function]] == 0} {
        error "no free spare $function left"
    }
    set best -1
    set best_distance 1e9
    set index 0
    foreach entry [dict get $free $function] {
        set d [distance [lindex $entry 1] $anchor]
        if {$d < $best_distance} {
            set best $index
            set best_distance $d
        }
        incr index
    }
    set entry [lindex [dict get $free $function] $best]
    dict set free $function [lreplace [dict get $free $function] $best $best]
    return [list [lindex $entry 0] $best_distance]
}

# Anchor the change at the registers it rewires
set points {}
foreach record $connects {
    lassign $record name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "register $name is not in the routed database"
    }
    lappend points [centre $inst]
}

# An output port is rewired at the input of the buffer that drives it
proc port_buffer {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is not in the routed database"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "port $name has no buffer of its own to rewire"
}
foreach record $ports {
    lappend points [centre [port_buffer [lindex $record 0]]]
}
foreach record $gates {
    foreach {pin reference} [lrange $record 1 end] {
        if {[string match existing:* $reference]} {
            set place [driver_place [existing_net [string range $reference 9 end]]]
            if {$place ne ""} {
                lappend points $place
            }
        }
    }
}
if {[llength $points] == 0} {
    error "the change list names no register to rewire"
}
set anchor [list [::tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] [::tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]]]
set anchor [list [expr {[lindex $anchor 0] / [llength $points]}] [expr {[lindex $anchor 1] / [llength $points]}]]
puts "eco: change anchored at [format {%.1f %.1f} {*}$anchor] um"

# Count the spare clusters within reach of the change
set reach_clusters {}
foreach {function list} $free {
    foreach entry $list {
        lassign $entry inst place
        if {[distance $place $anchor] <= $spare_reach} {
            dict incr reach_clusters [lindex [split [$inst getName] _] 1]
        }
    }
}
puts "eco: [dict size $reach_clusters] spare clusters within $spare_reach um of the anchor"

# Keep the nets whose pins change, for rerouting
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

# Start the incremental global route before any edit, so the router sees every change
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-$top_layer 0.1
global_route -start_incremental

# Move a pin to another net, lifting the spare's hold on it first
proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# Map the new nets to database nets as they are made
set nets {}
proc resolve {reference} {
    global block nets
    set kind [lindex [split $reference :] 0]
    set name [join [lrange [split $reference :] 1 end] :]
    switch $kind {
        existing { return [existing_net $name] }
        new - flop {
            if {![dict exists $nets $name]} {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block $name]
                }
                dict set nets $name $net
            }
            return [dict get $nets $name]
        }
        default { error "cannot resolve $reference" }
    }
}

set report [open $out/changed.txt w]
puts $report "anchor [format {%.1f %.1f} {*}$anchor] clusters [dict size $reach_clusters] [lsort -integer [dict keys $reach_clusters]]"

# Find the clock tree leaves below a clock net: nets that reach flops through buffers only
proc clock_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|CLK)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [$master getName]]} {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Place each new flop on a free spare flop, on the nearest clock leaf and in a scan chain
set flop_cells {}
set flop_pins {}
foreach record $flops {
    set name [lindex $record 0]
    set pins [lrange $record 1 end]
    lassign [take_spare SDFHx1 $anchor] spare reach
    $spare setDoNotTouch 0
    dict set nets $name [[$spare findITerm QN] getNet]
    puts $report "flop [$spare getName] $name [format %.1f $reach]"
    puts "eco: flop $name on [$spare getName], [format %.1f $reach] um from the anchor"

    # Join the nearest leaf of the flop's clock. The equal nets of a clock are its whole tree, so walk up from
    # any of them through the tree's buffers to the root.
    set root [$block findNet [lindex [split [string range [dict get $pins CLK] 6 end] ,] 0]]
    while {1} {
        set driver ""
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CLK)} [[$driver getMaster] getName]]} {
            break
        }
        set root [[$driver findITerm A] getNet]
    }
    set nearest ""
    set nearest_distance 1e9
    foreach leaf [clock_leaves $root] {
        set d [distance [driver_place $leaf] [centre $spare]]
        if {$d < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $d
        }
    }
    if {$nearest eq ""} {
        error "clock [$root getName] has no leaf"
    }
    set clock_pin [$spare findITerm CLK]
    if {[$clock_pin getNet] ne $nearest} {
        puts "eco: [$spare getName] moves from clock net [[$clock_pin getNet] getName] to [$nearest getName]"
        rewire $clock_pin $nearest
    }
    puts $report "clock [$spare getName] [$nearest getName] [format %.1f $nearest_distance]"

    # Stitch the flop into the nearest chain of its own clock when its scan input is still parked on its own
    # output: between a scan flop of that clock (not another spare) and the scan input that its output drives
    # straight, so the rest of the chain stays as it is
    set domain {}
    foreach leaf [clock_leaves $root] {
        dict set domain [$leaf getName] 1
    }
    set scan_pin [$spare findITerm SI]
    set output [[$spare findITerm QN] getNet]
    if {[$scan_pin getNet] eq $output || [$scan_pin getNet] eq "NULL"} {
        set previous ""
        set previous_distance 1e9
        foreach inst [$block getInsts] {
            if {$inst eq $spare || ![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
                continue
            }
            set clock_net [[$inst findITerm CLK] getNet]
            if {$clock_net eq "NULL" || ![dict exists $domain [$clock_net getName]]} {
                continue
            }
            set chain_net [[$inst findITerm QN] getNet]
            if {$chain_net eq "NULL" || [[$inst findITerm SI] getNet] eq $chain_net} {
                continue
            }
            set next_pins {}
            foreach iterm [$chain_net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $inst} {
                    lappend next_pins $iterm
                }
            }
            if {[llength $next_pins] == 0} {
                continue
            }
            set d [distance [centre $inst] [centre $spare]]
            if {$d < $previous_distance} {
                set previous $inst
                set previous_distance $d
                set previous_pins $next_pins
            }
        }
        if {$previous eq ""} {
            error "no scan flop drives a scan input straight, so [$spare getName] cannot be stitched"
        }
        rewire $scan_pin [[$previous findITerm QN] getNet]
        foreach iterm $previous_pins {
            rewire $iterm $output
        }
        puts "eco: [$spare getName] stitched after [$previous getName]"
    }
    set scan_driver ""
    foreach iterm [[$scan_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set scan_driver [[$iterm getInst] getName]
        }
    }
    puts $report "chain [$spare getName] $scan_driver"
    dict set flop_cells $name $spare
    dict set flop_pins $name $pins
}

# Places of the registers that each new net feeds, so that the gate driving a rewired register sits between
# its inputs and that register rather than near the anchor alone
set load_places {}
foreach record $connects {
    lassign $record name pin reference
    if {[string match new:* $reference]} {
        dict lappend load_places [string range $reference 4 end] [centre [$block findInst $name]]
    }
}
dict for {name pins} $flop_pins {
    foreach {pin reference} $pins {
        if {$pin ni {CLK QN} && [string match new:* $reference]} {
            dict lappend load_places [string range $reference 4 end] [centre [dict get $flop_cells $name]]
        }
    }
}

# Place each gate on the nearest free spare of its function, inputs first
set placed {}
set pending $gates
while {[llength $pending]} {
    set waiting {}
    set progress 0
    foreach record $pending {
        lassign $record function
        set pins [lrange $record 1 end]
        set ready 1
        # A gate that drives a rewired register stands between its inputs and that register, without the anchor
        set output [string range [dict get $pins Y] 4 end]
        set points [expr {[dict exists $load_places $output] ? {} : [list $anchor]}]
        foreach {pin reference} $pins {
            if {$pin eq "Y"} {
                continue
            }
            if {[string match new:* $reference]} {
                set name [string range $reference 4 end]
                if {![dict exists $placed $name]} {
                    set ready 0
                    break
                }
                lappend points [dict get $placed $name]
            } elseif {[string match existing:* $reference]} {
                set place [driver_place [resolve $reference]]
                if {$place ne ""} {
                    lappend points $place
                }
            } elseif {[string match flop:* $reference]} {
                lappend points [centre [dict get $flop_cells [string range $reference 5 end]]]
            }
        }
        if {!$ready} {
            lappend waiting $record
            continue
        }
        if {[dict exists $load_places $output]} {
            lappend points {*}[dict get $load_places $output]
        }
        set x [expr {[::tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[::tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        lassign [take_spare $function [list $x $y]] spare reach
        $spare setDoNotTouch 0
        foreach {pin reference} $pins {
            rewire [$spare findITerm $pin] [resolve $reference]
        }
        dict set placed [string range [dict get $pins Y] 4 end] [centre $spare]
        puts $report "gate [$spare getName] $function [format %.1f $reach]"
        puts "eco: $function on [$spare getName], [format %.1f $reach] um from its inputs"
        set progress 1
    }
    if {!$progress} {
        error "the gates form a loop or wait on a net that nothing drives"
    }
    set pending $waiting
}

# Feed each new flop
dict for {name spare} $flop_cells {
    foreach {pin reference} [dict get $flop_pins $name] {
        if {$pin in {CLK QN}} {
            continue
        }
        rewire [$spare findITerm $pin] [resolve $reference]
    }
}

# Rewire the changed registers
foreach record $connects {
    lassign $record name pin reference
    set inst [$block findInst $name]
    rewire [$inst findITerm $pin] [resolve $reference]
    puts $report "connect $name $pin [[[$inst findITerm $pin] getNet] getName]"
}

# Rewire the changed output ports
foreach record $ports {
    lassign $record name reference
    set buffer [port_buffer $name]
    rewire [$buffer findITerm A] [resolve $reference]
    puts $report "port $name [$buffer getName] [[[$buffer findITerm A] getNet] getName]"
}

# Leave a net whose driver lost every load without wires, and hold the spare tie nets again
foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[string match spare_*_low $name]} {
        $net setDoNotTouch 1
    }
}
puts "eco: [dict size $touched] nets to route again"
puts $report "nets [dict size $touched] [lsort [dict keys $touched]]"
close $report

# Route only the changed nets
global_route -end_incremental
detailed_route -output_drc $out/route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set opens [check_wiring]
check_antennas

write_db $out/eco.odb
write_def $out/11_finish.def
write_verilog $out/eco.v
puts "eco: routed, $opens wiring faults"
