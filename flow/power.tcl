# Power grid

set checkpoint 1_floorplan
source flow/open.tcl

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps; a partition ends in M6 straps and the top in M9, where the bumps land. A partition's M6
# straps are dense and wide because its supply enters only under the top's M7 straps, 10.8 um apart, and a
# memory between two of them draws its current about 5 um along M6. Its M5 straps are dense as well, so
# that the short rows beside a memory, which end in the memory's clock buffers, are fed close to their ends.
if {$level eq "atc_top"} {
    define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
} else {
    define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Place the top's M5 straps so that no row that ends beside a partition runs far past the last strap. Rows end
# at each partition's halo, and the strongest clock buffers of the top sit at those row ends along the spine.
set m5_offset 0.3
if {$level eq "atc_top"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box xMax] / double($dbu) + $macro_halo}] \
                [$box yMin] [$box yMax]]
        }
    }
    set gaps {}
    foreach left $boxes {
        foreach right $boxes {
            lassign $left - left_x left_low left_high
            lassign $right right_x - right_low right_high
            if {$right_x > $left_x && $left_low < $right_high && $right_low < $left_high} {
                set between 0
                foreach other $boxes {
                    lassign $other other_west other_east other_low other_high
                    if {$other_west >= $left_x && $other_east <= $right_x && $other_low < $left_high && $left_low < $other_high} {
                        set between 1
                    }
                }
                if {!$between} {
                    lappend gaps [list $left_x $right_x]
                }
            }
        }
    }
    set best 1e9
    for {set step 0} {$step < round($m5_pitch * 100)} {incr step} {
        set offset [expr {$step / 100.0}]
        set worst 0.0
        foreach gap $gaps {
            lassign $gap west east
            set first [expr {$core_x + $offset + ceil(($west - $core_x - $offset) / $m5_pitch) * $m5_pitch}]
            set last [expr {$core_x + $offset + floor(($east - 0.312 - $core_x - $offset) / $m5_pitch) * $m5_pitch}]
            set worst [expr {max($worst, $first - $west, $east - $last - 0.312)}]
        }
        if {$worst < $best - 1e-6} {
            set best $worst
            set m5_offset $offset
        }
    }
    puts "M5 straps every $m5_pitch um from [format %.2f $m5_offset] um: rows run at most [format %.2f $best] um past a strap in [llength $gaps] columns between partitions"
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Add M7 to M9 at the top, with via pitches that keep the cut spacing rules. VDD and VSS alternate every half
# pitch on M7, so that a mirrored partition still has each supply pin under a strap of its own net. The straps
# line up with the supply pins of u_slice0. The M8 and M9 straps here only let the grid generator join the
# partitions, and are replaced once it is done.
if {$level eq "atc_top"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set anchor [$block findInst u_slice0]
    set pin_x 1e9
    foreach mpin [[[$anchor getMaster] findMTerm VDD] getMPins] {
        foreach box [$mpin getGeometry] {
            set pin_x [expr {min($pin_x, [$box xMin])}]
        }
    }
    set core_x [[$block getCoreArea] xMin]
    set strap_offset [expr {fmod(([lindex [$anchor getLocation] 0] + $pin_x - $core_x) / double($dbu) + $strap_width / 2.0, $strap_pitch)}]
    add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing [expr {$strap_pitch / 2.0 - $strap_width}] \
        -pitch $strap_pitch -offset $strap_offset
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch [expr {4 * $strap_pitch}] -offset 2.0
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch [expr {4 * $strap_pitch}] -offset 2.0
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# Strap the memories densely on M5 and join their M4 supply pins to it. With the core straps alone, the
# 8.4 um park memory met one strap of each net, and its whole current went down that strap.
if {[llength $memories]} {
    define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories \
        -halo [lrepeat 4 $macro_halo]
    add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $memory_strap_pitch -offset 0.3
    add_pdn_connect -grid memories -layers {M4 M5}
    add_pdn_connect -grid memories -layers {M5 M6}
}

# Join the partitions' M6 supply pins to the M7 straps
if {$level eq "atc_top"} {
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {atc_slice atc_tracker} \
        -halo [lrepeat 4 $macro_halo]
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# Replace M8 and M9 with the top's own grid and bump pads, and write the bumps as the sign-off's feed points
if {$level eq "atc_top"} {
    source flow/upper_grid.tcl
    atc_clear_upper_grid
    set sites [atc_upper_grid]
    atc_write_bump_sources $sites $build/bump_sources.toml
}

# Check that an M7 strap of the same net covers every supply pin of every partition
if {$level eq "atc_top"} {
    set m7 [[[ord::get_db] getTech] findLayer M7]
    set uncovered 0
    set covered 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set straps {}
            foreach swire [[$term getNet] getSWires] {
                foreach shape [$swire getWires] {
                    if {![$shape isVia] && [$shape getTechLayer] eq $m7} {
                        lappend straps $shape
                    }
                }
            }
            foreach geometry [$term getGeometries] {
                set pin [lindex $geometry 1]
                set hit 0
                foreach strap $straps {
                    if {[$strap xMin] <= [$pin xMin] && [$strap xMax] >= [$pin xMax] && [$strap yMin] <= [$pin yMin] && [$strap yMax] >= [$pin yMax]} {
                        set hit 1
                        break
                    }
                }
                if {$hit} {
                    incr covered
                } else {
                    incr uncovered
                }
            }
        }
    }
    puts "partition supply pins: $covered under an M7 strap of their net, $uncovered not"
    if {$uncovered || !$covered} {
        error "$uncovered partition supply pins are not under an M7 strap of their net"
    }
}

# Make a partition's supply pins: only the M6 segments that the top's M7 straps will cross, so that its own
# drop analysis feeds the grid where the top does. VSS pins follow VDD pins by half a pitch. The first VDD pin
# sits where twice its offset plus its width is a whole number of 0.432 um site steps, which keeps the pins of
# a mirrored copy on the top's straps too.
if {$level ne "atc_top"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer M6]
    set width [expr {int(round($top_strap_width * $dbu))}]
    set pitch [expr {int(round($top_strap_pitch * $dbu))}]
    set step [expr {int(round(0.432 * $dbu))}]

    # Collect the M6 straps of each net
    set straps {}
    set west 1e12
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [$shape getTechLayer] eq $layer && [$shape getDX] > 10 * [$shape getDY]} {
                    dict lappend straps $name $shape
                    if {$name eq "VDD"} {
                        set west [expr {min($west, [$shape xMin])}]
                    }
                }
            }
        }
    }
    set start [expr {((2 * $west + $width + $step - 1) / $step * $step - $width) / 2}]

    # Cut the pins out of the straps
    foreach {name type offset} [list VDD POWER 0 VSS GROUND [expr {$pitch / 2}]] {
        set term [odb::dbBTerm_create [$block findNet $name] $name]
        $term setSigType $type
        $term setIoType INOUT
        $term setSpecial
        set pin [odb::dbBPin_create $term]
        $pin setPlacementStatus FIRM
        set count 0
        foreach shape [dict get $straps $name] {
            for {set x [expr {$start + $offset}]} {$x + $width <= [$shape xMax]} {incr x $pitch} {
                if {$x >= [$shape xMin]} {
                    odb::dbBox_create $pin $layer $x [$shape yMin] [expr {$x + $width}] [$shape yMax]
                    incr count
                }
            }
        }
        puts "$name: $count supply pin segments on M6, the first at [format %.3f [expr {($start + $offset) / double($dbu)}]] um"
    }
}

write_db $build/2_power.odb
