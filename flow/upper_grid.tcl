# Upper supply grid of the top: M8 and M9 straps, via arrays at every crossing of one net, and the bump
# landing pads drawn in M9. The derivation of the widths and pitches is in the plan's power section.
#
# Both layers carry VDD and VSS straps of upper_width, alternating every half upper_pitch, so each net covers
# upper_width / upper_pitch of each layer; the deck allows M8 and M9 at most 2 um wide with 1 um between long
# edges. Bump sites lie on a checkerboard of bump_slot: a slot (a, b) with a + b even holds a bump, VDD where
# (a - b) is a multiple of four and VSS otherwise, so each rail has one bump per bump_slot^2 * 4 of area and
# no two bumps stand closer than bump_slot * sqrt(2). A pad is 2 * pad_fingers + 1 M9 fingers, pad_length
# long, centred on an M9 strap of its net: the straps of the other net that pass through it are cut with
# pad_gap at each end and replaced by fingers of the pad's net.

# One via array definition per layer pair, with the cut sizes, spacings and enclosures that the cut spacing
# rules of the deck accept at a crossing of two straps of the given widths
proc atc_upper_via {block name rule bottom cut top size spacing rows cols enclosure} {
    set tech [ord::get_db_tech]
    set via [$block findVia $name]
    if {$via ne "NULL" && $via ne ""} {
        return $via
    }
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer $bottom]
    $params setCutLayer [$tech findLayer $cut]
    $params setTopLayer [$tech findLayer $top]
    $params setXCutSize $size
    $params setYCutSize $size
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    $params setNumCutRows $rows
    $params setNumCutCols $cols
    lassign $enclosure xb yb xt yt
    $params setXBottomEnclosure $xb
    $params setYBottomEnclosure $yb
    $params setXTopEnclosure $xt
    $params setYTopEnclosure $yt
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$tech findViaGenerateRule $rule]
    $via setViaParams $params
    return $via
}

# Remove the M8 and M9 shapes, the V7 and V8 arrays and the supply pins
proc atc_clear_upper_grid {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set upper [list [$tech findLayer M8] [$tech findLayer M9]]
    set removed 0
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set drop [expr {[[[$box getBlockVia] getBottomLayer] getName] in {M7 M8}}]
                } else {
                    set drop [expr {[$box getTechLayer] in $upper}]
                }
                if {$drop} {
                    odb::dbSBox_destroy $box
                    incr removed
                }
            }
        }
        foreach term [[$block findNet $net] getBTerms] {
            foreach pin [$term getBPins] {
                odb::dbBPin_destroy $pin
                incr removed
            }
        }
    }
    puts "upper grid: $removed shapes and pins removed"
}

# The bump sites of the core: a list of {net x y} in database units, x on an M9 strap of the net
proc atc_bump_sites {} {
    global upper_offset upper_pitch bump_slot pad_fingers pad_length upper_width
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set pitch [expr {round($upper_pitch * $dbu)}]
    set slot [expr {round($bump_slot * $dbu)}]
    set half_width [expr {$pad_fingers * $pitch / 2 + round($upper_width * $dbu / 2)}]
    set half_length [expr {round($pad_length * $dbu / 2)}]

    # Centre the slots in the core, on VDD straps in x
    set x0 [expr {[$core xMin] + round($upper_offset * $dbu)}]
    set columns [expr {([$core dx] - 2 * $half_width - $pitch / 2) / $slot + 1}]
    set spare_x [expr {[$core dx] - 2 * $half_width - $pitch / 2 - ($columns - 1) * $slot}]
    set first_x [expr {[$core xMin] + $half_width + $spare_x / 2}]
    set first_x [expr {$x0 + int(ceil(double($first_x - $x0) / $pitch)) * $pitch}]
    set rows [expr {([$core dy] - 2 * $half_length) / $slot + 1}]
    set first_y [expr {[$core yMin] + $half_length + ([$core dy] - 2 * $half_length - ($rows - 1) * $slot) / 2}]

    set sites {}
    for {set a 0} {$a < $columns} {incr a} {
        for {set b 0} {$b < $rows} {incr b} {
            if {($a + $b) % 2} {
                continue
            }
            set x [expr {$first_x + $a * $slot}]
            set y [expr {$first_y + $b * $slot}]
            if {($a - $b) % 4 == 0} {
                lappend sites [list VDD $x $y]
            } else {
                lappend sites [list VSS [expr {$x + $pitch / 2}] $y]
            }
        }
    }
    return $sites
}

# Build the straps, pads and vias of M8 and M9, and return the bump sites
proc atc_upper_grid {} {
    global upper_offset upper_pitch upper_width pad_fingers pad_length pad_gap
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set m7 [$tech findLayer M7]
    set m8 [$tech findLayer M8]
    set m9 [$tech findLayer M9]
    set width [expr {round($upper_width * $dbu)}]
    set half [expr {$width / 2}]
    set pitch [expr {round($upper_pitch * $dbu)}]
    set half_length [expr {round($pad_length * $dbu / 2)}]
    set gap [expr {round($pad_gap * $dbu)}]

    # The same arrays as at a crossing of 0.544 um M7 and 1.6 um M8 straps, and of two 1.6 um straps
    if {$width != 1600} {
        error "the via arrays are sized for 1.6 um M8 and M9 straps, not [expr {$width / double($dbu)}] um"
    }
    set v7 [atc_upper_via $block via7_8_544_1600_21_7_78_78 M8_M7 M7 V7 M8 32 46 21 7 {22 0 11 4}]
    set v8 [atc_upper_via $block via8_9_1600_1600_14_14_114_114 M9_M8 M8 V8 M9 40 74 14 14 {0 39 39 20}]

    set sites [atc_bump_sites]

    # Strap centres of each net: VDD on the upper_offset grid, VSS half a pitch later
    set x0 [expr {[$core xMin] + round($upper_offset * $dbu)}]
    set y0 [expr {[$core yMin] + round($upper_offset * $dbu)}]
    foreach {net offset} [list VDD 0 VSS [expr {$pitch / 2}]] {
        set rows($net) {}
        for {set y [expr {$y0 + $offset}]} {$y + $half <= [$core yMax]} {incr y $pitch} {
            lappend rows($net) $y
        }
        set columns($net) {}
        for {set x [expr {$x0 + $offset}]} {$x + $half <= [$core xMax]} {incr x $pitch} {
            lappend columns($net) $x
        }
    }

    # M9 segments of each net: whole straps, cut where a pad of the other net stands, and the pads' fingers
    foreach net {VDD VSS} {
        set segments($net) {}
    }
    foreach net {VDD VSS} {
        set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
        foreach x $columns($net) {
            set cuts {}
            foreach site $sites {
                lassign $site pad_net px py
                if {$pad_net eq $other && abs($x - $px) <= $pad_fingers * $pitch / 2} {
                    lappend cuts [list [expr {$py - $half_length - $gap}] [expr {$py + $half_length + $gap}]]
                    lappend segments($other) [list $x [expr {$py - $half_length}] [expr {$py + $half_length}]]
                }
            }
            set start [$core yMin]
            foreach cut [lsort -integer -index 0 $cuts] {
                lassign $cut low high
                if {$low > $start} {
                    lappend segments($net) [list $x $start $low]
                }
                set start $high
            }
            if {$start < [$core yMax]} {
                lappend segments($net) [list $x $start [$core yMax]]
            }
        }
    }

    # Check that each pad is centred on a strap of its net and lies inside the core
    set pad_half_width [expr {$pad_fingers * $pitch / 2 + $half}]
    foreach site $sites {
        lassign $site net px py
        if {[lsearch -exact $columns($net) $px] < 0} {
            error "bump site $net at [expr {$px / double($dbu)}] um lies on no M9 strap of its net"
        }
        if {$px - $pad_half_width < [$core xMin] || $px + $pad_half_width > [$core xMax]
            || $py - $half_length < [$core yMin] || $py + $half_length > [$core yMax]} {
            error "bump pad $net at [expr {$px / double($dbu)}], [expr {$py / double($dbu)}] um leaves the core"
        }
    }

    foreach net {VDD VSS} {
        set wire [odb::dbSWire_create [$block findNet $net] ROUTED]

        # M8 straps across the core
        foreach y $rows($net) {
            odb::dbSBox_create $wire $m8 [$core xMin] [expr {$y - $half}] [$core xMax] [expr {$y + $half}] STRIPE
        }

        # M9 segments and a V8 array wherever one crosses an M8 strap of its net
        # Leave out the short ends that a cut leaves with no crossing, which would float
        set v8_count 0
        set m9_count 0
        foreach segment $segments($net) {
            lassign $segment x low high
            set crossings {}
            foreach y $rows($net) {
                if {$y - $half >= $low && $y + $half <= $high} {
                    lappend crossings $y
                }
            }
            if {![llength $crossings]} {
                continue
            }
            odb::dbSBox_create $wire $m9 [expr {$x - $half}] $low [expr {$x + $half}] $high STRIPE
            incr m9_count
            foreach y $crossings {
                odb::dbSBox_create $wire $v8 $x $y STRIPE
                incr v8_count
            }
        }

        # A V7 array wherever an M7 strap of the net crosses an M8 strap of it
        set v7_count 0
        foreach other_wire [[$block findNet $net] getSWires] {
            if {$other_wire eq $wire} {
                continue
            }
            foreach box [$other_wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m7 || [$box getDY] < [$box getDX]} {
                    continue
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                foreach y $rows($net) {
                    if {$y - $half >= [$box yMin] && $y + $half <= [$box yMax]} {
                        odb::dbSBox_create $wire $v7 $x $y STRIPE
                        incr v7_count
                    }
                }
            }
        }
        # Make the pads' fingers the net's pins, where the package's bumps land
        set term [$block findBTerm $net]
        if {$term eq "NULL" || $term eq ""} {
            set term [odb::dbBTerm_create [$block findNet $net] $net]
        }
        $term setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
        $term setIoType INOUT
        $term setSpecial
        set pin [odb::dbBPin_create $term]
        $pin setPlacementStatus FIRM
        foreach site $sites {
            lassign $site pad_net px py
            if {$pad_net eq $net} {
                for {set m -$pad_fingers} {$m <= $pad_fingers} {incr m} {
                    set x [expr {$px + $m * $pitch / 2}]
                    odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$py - $half_length}] [expr {$x + $half}] [expr {$py + $half_length}]
                }
            }
        }

        set pads [llength [lsearch -all -index 0 $sites $net]]
        puts "$net: [llength $rows($net)] M8 straps, $m9_count M9 segments, $v8_count V8 and $v7_count V7 arrays, $pads bump pads"
    }
    return $sites
}

# Write the bump sites as the sign-off's feed points: one on each finger of each pad, at the pad's centre
# and a pad finger's width above and below it
proc atc_write_bump_sources {sites path} {
    global pad_fingers upper_pitch pad_length
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pitch [expr {round($upper_pitch * $dbu)}]
    set step [expr {round($pad_length * $dbu / 4)}]
    set out [open $path w]
    puts $out "# Bump sites of the top, written by the power grid stage (flow/upper_grid.tcl): one feed point on"
    puts $out "# each M9 finger of each landing pad, at the pad's centre and a quarter of its length above and below"
    foreach net {VDD VSS} {
        set points {}
        foreach site $sites {
            lassign $site pad_net px py
            if {$pad_net ne $net} {
                continue
            }
            for {set m -$pad_fingers} {$m <= $pad_fingers} {incr m} {
                foreach dy [list -$step 0 $step] {
                    lappend points [format {["M9", %.3f, %.3f]} [expr {($px + $m * $pitch / 2) / double($dbu)}] [expr {($py + $dy) / double($dbu)}]]
                }
            }
        }
        puts $out "sources.$net = \[[join $points {, }]\]"
    }
    close $out
}
