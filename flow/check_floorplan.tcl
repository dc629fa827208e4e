# Floorplan and scan check

set checkpoint $::env(STAGE)
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set results {}
set failures 0

# Record one result
proc judge {name ok text} {
    upvar #0 results results failures failures
    set verdict [expr {$ok ? "pass" : "fail"}]
    if {!$ok} {
        incr failures
    }
    lappend results "$verdict $name: $text"
    puts "$verdict $name: $text"
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# Sort the instances
set macros {}
set cells {}
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
        if {[string match spare_* [$inst getName]]} {
            lappend spares $inst
        }
    }
}

# Utilization: cells and taps over the core outside macros
set cell_area 0.0
set slvt 0
set logic 0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set free_area [expr {[microns [$core getDX]] * [microns [$core getDY]] - $macro_area}]
set measured [expr {$cell_area / $free_area}]
# A placed partition lacks the clock tree, the hold buffers and the finishing rounds' cells, which only add to
# its area: on the layouts of release 1.2 they added 2.1 points in a slice (49.2% placed, 51.3% finished) and
# 2.3 in the tracker (44.4% and 46.7%). At placement the check adds them, and judges the figure that the
# target speaks of, the finished layout's; on a finished layout it judges the measured figure.
set growth 0.0
if {$checkpoint eq "8_detail_place"} {
    set growth [dict get {atc_slice 0.021 atc_tracker 0.023 atc_top 0.0} $level]
}
if {$level ne "atc_top"} {
    set expected [expr {$measured + $growth}]
    set text "[format %.1f [expr {100 * $measured}]]%"
    if {$growth > 0} {
        append text " placed, [format %.1f [expr {100 * $expected}]]% with the\
            [format %.1f [expr {100 * $growth}]] points that the later stages add,"
    }
    judge utilization [expr {abs($expected - $utilization) <= 0.03}] \
        "$text against [format %.0f [expr {100 * $utilization}]]% within 3 points"
} else {
    judge utilization 1 "[format %.1f [expr {100 * $measured}]]% of the spine and channels, no target"
}

# Threshold mix
set share [expr {double($slvt) / $logic}]
judge slvt_share [expr {$share <= 0.35}] "[format %.1f [expr {100 * $share}]]% of $logic cells, at most 35%"

# Keep-outs: no cell inside a macro's halo
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set halo [expr {int(($macro_halo - 0.01) * $dbu)}]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set other [$cell getBBox]
        if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [$cell getName] lies in the halo of [$inst getName]"
            }
        }
    }
}
judge keep_outs [expr {$intruders == 0}] "$intruders cells inside a $macro_halo um macro halo"

# Pin sides and layers
proc pin_edge {term} {
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set die [$::block getDieArea]
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box yMax] >= [$die yMax]} { return top }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    return inside
}
proc pin_layer {term} {
    return [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
}
proc pin_center {term axis} {
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    if {$axis eq "x"} {
        return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set misplaced 0
set wrong_layer 0
set order_faults 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {$name in {VDD VSS}} {
        continue
    }
    set edge [pin_edge $term]
    set layer [pin_layer $term]
    switch $level {
        atc_slice {
            set side $pin_edge
            set layers $pin_layers
        }
        atc_tracker {
            set side bottom
            foreach pattern $north_pins {
                if {[string match $pattern $name]} {
                    set side top
                }
            }
            set layers [dict get $pin_layers [expr {$side in {top bottom} ? "ver" : "hor"}]]
        }
        atc_top {
            if {[regexp {^(lk_|rt_)} $name]} {
                set side bottom
                set layers [dict get $pin_layers south]
            } elseif {[regexp {^(h|irq)} $name]} {
                set side left
                set layers [dict get $pin_layers west]
            } else {
                set side top
                set layers [dict get $pin_layers north]
            }
        }
    }
    if {$edge ne $side} {
        incr misplaced
        if {$misplaced <= 5} {
            puts "  pin $name is on the $edge edge, not $side"
        }
    }
    if {$layer ni $layers} {
        incr wrong_layer
        if {$wrong_layer <= 5} {
            puts "  pin $name is on $layer, not $layers"
        }
    }
}
judge pin_sides [expr {$misplaced == 0}] "$misplaced pins off their edge"
judge pin_layers [expr {$wrong_layer == 0}] "$wrong_layer pins off their layers"

# Lookup and retirement pins go west to east in port order
if {$level eq "atc_top"} {
    set spans {}
    for {set port 0} {$port < 8} {incr port} {
        set xs {}
        foreach pattern [list "lk_req_valid\\\[$port\\\]" "lk_rsp_valid\\\[$port\\\]" "rt_valid\\\[$port\\\]"] {
            foreach term [$block getBTerms] {
                if {[string match $pattern [$term getName]]} {
                    lappend xs [pin_center $term x]
                }
            }
        }
        for {set bit [expr {76 * $port}]} {$bit < 76 * $port + 76} {incr bit} {
            lappend xs [pin_center [$block findBTerm "lk_req_data\[$bit\]"] x]
        }
        for {set bit [expr {64 * $port}]} {$bit < 64 * $port + 64} {incr bit} {
            lappend xs [pin_center [$block findBTerm "lk_rsp_data\[$bit\]"] x]
        }
        for {set bit [expr {8 * $port}]} {$bit < 8 * $port + 8} {incr bit} {
            lappend xs [pin_center [$block findBTerm "rt_handle\[$bit\]"] x]
        }
        lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
    for {set port 1} {$port < 8} {incr port} {
        if {[lindex $spans $port 0] <= [lindex $spans [expr {$port - 1}] 1]} {
            incr order_faults
            puts "  port $port starts west of the end of port [expr {$port - 1}]"
        }
    }
    judge port_order [expr {$order_faults == 0}] "$order_faults ports out of west-to-east order"
}

# Macro orientation, with each pin edge facing rows of logic
set facing_faults 0
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {$master in {atc_slice atc_tracker}} {
        # A partition's pins face the spine: its own east edge, or west when mirrored
        if {$master eq "atc_tracker"} {
            continue
        }
        set expected [dict get [dict get $slices $name] orient]
        set pin_x [expr {$orient eq "MY" ? [$box xMin] : [$box xMax]}]
        set middle [expr {([$die xMin] + [$die xMax]) / 2}]
        set toward [expr {abs($pin_x - $middle) < abs(($orient eq "MY" ? [$box xMax] : [$box xMin]) - $middle)}]
        if {$orient ne $expected || !$toward} {
            incr facing_faults
            puts "  $name is $orient with its pin edge away from the spine"
        }
        continue
    }
    if {$orient ni {R0 MY}} {
        incr facing_faults
        puts "  $name is $orient, not R0 or MY"
        continue
    }
    # Probe a strip beyond the pin edge: it must be core with rows, clear of other macros
    set depth [expr {int(($macro_halo + 2.0) * $dbu)}]
    if {$orient eq "R0"} {
        set x0 [expr {[$box xMin] - $depth}]
        set x1 [$box xMin]
    } else {
        set x0 [$box xMax]
        set x1 [expr {[$box xMax] + $depth}]
    }
    set ok [expr {$x0 >= [$core xMin] && $x1 <= [$core xMax]}]
    foreach other $macros {
        set ob [$other getBBox]
        if {$other ne $inst && [$ob xMin] < $x1 && [$ob xMax] > $x0 && [$ob yMin] < [$box yMax] && [$ob yMax] > [$box yMin]} {
            set ok 0
        }
    }
    set rows 0
    set probe [expr {$x0 + ($x1 - $x0) / 2 - int($macro_halo * $dbu)}]
    if {$orient eq "MY"} {
        set probe [expr {$x1 - ($x1 - $x0) / 2 + int($macro_halo * $dbu)}]
    }
    foreach row [$block getRows] {
        set rb [$row getBBox]
        if {[$rb xMin] <= $probe && [$rb xMax] >= $probe && [$rb yMin] >= [$box yMin] && [$rb yMax] <= [$box yMax]} {
            incr rows
        }
    }
    if {!$ok || $rows == 0} {
        incr facing_faults
        puts "  $name ($orient) has its pin edge toward a macro, the core edge or no rows"
    }
}
judge macro_facing [expr {$facing_faults == 0}] "$facing_faults macros turned away from their logic"

# Channels between partitions at the top
if {$level eq "atc_top"} {
    set wide 0
    foreach a $macros {
        foreach b $macros {
            if {[string compare [$a getName] [$b getName]] >= 0} {
                continue
            }
            set p [$a getBBox]
            set q [$b getBBox]
            set overlap_x [expr {min([$p xMax], [$q xMax]) - max([$p xMin], [$q xMin])}]
            set gap_y [expr {max([$p yMin], [$q yMin]) - min([$p yMax], [$q yMax])}]
            if {$overlap_x > 0 && $gap_y > 0 && [microns $gap_y] > 10.0 && [[$a getMaster] getName] eq [[$b getMaster] getName]} {
                incr wide
                puts "  channel between [$a getName] and [$b getName] is [format %.2f [microns $gap_y]] um"
            }
        }
    }
    judge channels [expr {$wide == 0}] "$wide channels between slices wider than 10 um"
}

# Routing layers: no pin and no supply wire above the level's top layer, the top's own grid aside
set tech [[ord::get_db] getTech]
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
set high 0
foreach term [$block getBTerms] {
    if {[$term getName] in {VDD VSS}} {
        continue
    }
    if {[[$tech findLayer [pin_layer $term]] getRoutingLevel] > $top_number} {
        incr high
    }
}
if {$level ne "atc_top"} {
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_number} {
                    incr high
                }
            }
        }
    }
}
judge routing_layers [expr {$high == 0}] "$high pins or supply shapes above $top_layer"

# Scan chains: trace each chain from its input port through the scan inputs
proc clock_root {term} {
    set net [$term getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm CLK] getNet]
    }
    return ""
}
# Scan chains: trace each chain from its input port through scan inputs, buffers and inverters
proc scan_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" || $master in {atc_slice atc_tracker}} {
            lappend loads $iterm
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$out getNet]]
                }
            }
        }
    }
    return $loads
}
# Follow one chain from its input port, marking its flops
proc trace_chain {bit} {
    upvar #0 on_chain on_chain chain_faults chain_faults
    set net [[$::block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set clocks {}
    set reaches_out 0
    set feeds_partition 0
    while {$net ne "NULL"} {
        set next ""
        foreach load [scan_loads $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$bit\]"} {
                    set reaches_out 1
                }
            } elseif {[[[$load getInst] getMaster] isBlock]} {
                set feeds_partition [expr {$length == 0}]
            } elseif {$next ne ""} {
                incr chain_faults
                puts "  chain $bit forks at [$net getName]"
            } else {
                set next [$load getInst]
            }
        }
        if {$next eq "" || [dict exists $on_chain [$next getName]]} {
            break
        }
        dict set on_chain [$next getName] $bit
        dict set clocks [clock_root [$next findITerm CLK]] 1
        incr length
        set net [[$next findITerm QN] getNet]
    }
    return [list $length [dict keys $clocks] $reaches_out $feeds_partition]
}

set on_chain {}
set chains {}
set chain_faults 0
set bits {}
foreach term [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$term getName]]} {
        lappend bits [string range [$term getName] 8 end-1]
    }
}
foreach bit [lsort -integer $bits] {
    lassign [trace_chain $bit] length clocks reaches_out feeds_partition
    if {$feeds_partition} {
        continue
    }
    if {!$reaches_out || [llength $clocks] != 1} {
        incr chain_faults
        puts "  chain $bit: $length flops, ends at scan_out: $reaches_out, clocks: $clocks"
        continue
    }
    dict lappend chains $clocks $length
}
set flops 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr flops
        if {![dict exists $on_chain [$inst getName]]} {
            incr chain_faults
            if {$chain_faults <= 5} {
                puts "  scan flop [$inst getName] is on no chain"
            }
        }
    }
}
set counts_ok 1
dict for {clock count} $chain_count {
    if {![dict exists $chains $clock] || [llength [dict get $chains $clock]] != $count} {
        set counts_ok 0
    }
}
judge chain_count [expr {$counts_ok && $chain_faults == 0}] "chains by clock: $chains, wanted $chain_count; $chain_faults faults among $flops scan flops"
set lengths [concat {*}[dict values $chains]]
set longest [tcl::mathfunc::max 0 {*}$lengths]
judge chain_length [expr {$longest <= $max_chain_length}] "longest chain $longest flops, at most $max_chain_length"
dict for {clock list} $chains {
    set spread [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
    judge chain_balance_$clock [expr {$spread <= 2}] "lengths $list"
}

# Spares: their share of the cell area, and every cell within reach of a cluster
set spare_area 0.0
set centers {}
foreach inst $spares {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
    lassign [$inst getLocation] x y
    dict lappend centers $cluster [list [microns $x] [microns $y]]
}
set share [expr {$spare_area / $cell_area}]
judge spare_share [expr {$share >= $spare_share}] "[format %.2f [expr {100 * $share}]]% of the cell area, at least [format %.0f [expr {100 * $spare_share}]]%"
set sites {}
dict for {cluster points} $centers {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    lappend sites [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
set farthest 0.0
set beyond 0
foreach inst $cells {
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    set nearest 1e9
    foreach site $sites {
        set nearest [expr {min($nearest, hypot($x - [lindex $site 0], $y - [lindex $site 1]))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
    if {$nearest > $spare_reach} {
        incr beyond
    }
}
judge spare_reach [expr {$beyond == 0}] "[llength $sites] clusters, farthest cell [format %.1f $farthest] um from one, $beyond beyond $spare_reach um"

# Write the results
set report [open $build/check.txt w]
puts $report [join $results \n]
close $report
if {$failures} {
    error "$failures floorplan or scan checks failed"
}
puts "all floorplan and scan checks passed"
