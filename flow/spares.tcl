# Spare cell clusters

set checkpoint 4_scan_swap
source flow/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# One cluster: gates for small logic changes, two scan flops and the tie cell that holds their inputs
set cluster {
    NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 INVx2 INVx2
    XOR2x1 AND2x2 BUFx4 SDFHx1 SDFHx1
}
set cluster_area 0.0
foreach cell [concat $cluster TIELOx1] {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    set cluster_area [expr {$cluster_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# Count clusters from the cell area, with room for the buffers that repair adds later
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
}
set wanted [expr {int(ceil($spare_share * $cell_area * (1.0 + $repair_growth) / $cluster_area))}]

# Sample the rows every 2 um along and every fourth row across, and each short row once
set candidates {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {[$box yMin] / double($dbu)}]
    if {int(round($y / 0.27)) % 4} {
        continue
    }
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    if {$x1 - $x0 < 5.0} {
        lappend candidates [list [expr {($x0 + $x1) / 2.0}] $y 1e9]
        continue
    }
    for {set x [expr {$x0 + 0.5}]} {$x < $x1 - 4.0} {set x [expr {$x + 2.0}]} {
        lappend candidates [list $x $y 1e9]
    }
}

# Pick sites farthest from those already picked, until the area is spent and every sample is within reach
set sites {}
set farthest 1e9
set next [lindex $candidates [expr {[llength $candidates] / 2}]]
while {[llength $sites] < $wanted || $farthest > 0.6 * $spare_reach} {
    lassign $next sx sy
    lappend sites [list $sx $sy]
    set farthest 0.0
    set updated {}
    foreach candidate $candidates {
        lassign $candidate x y distance
        set distance [expr {min($distance, hypot($x - $sx, $y - $sy))}]
        lappend updated [list $x $y $distance]
        if {$distance > $farthest} {
            set farthest $distance
            set next [list $x $y]
        }
    }
    set candidates $updated
}
puts "spares: [llength $sites] clusters of [format %.2f $cluster_area] um2, wanted $wanted, farthest row point [format %.1f $farthest] um"

# Hold a scan input on its own flop's output until the chains are stitched
proc park_scan_input {flop} {
    set output [odb::dbNet_create [$flop getBlock] "[$flop getName].qn"]
    [$flop findITerm QN] connect $output
    [$flop findITerm SI] connect $output
}

# Find the nets that spare flops join
set clock [[$block findBTerm clk] getNet]
set scan_en [$block findNet scan_en]
set ground [$block findNet VSS]

# Place each cluster as one run of cells along its row, held in place through global placement
set index 0
foreach site $sites {
    lassign $site x y
    set x [expr {round($x / 0.054) * 0.054}]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${index}_tie]
    set low [odb::dbNet_create $block spare_${index}_low]
    [$tie findITerm L] connect $low
    set members [list $tie]
    set number 0
    foreach cell $cluster {
        set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] spare_${index}_$number]
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            switch [$mterm getName] {
                CLK { $term connect $clock }
                SE { $term connect $scan_en }
                SI { }
                default { $term connect $low }
            }
        }
        if {[string match SDF* $cell]} {
            park_scan_input $inst
        } else {
            $inst setDoNotTouch 1
        }
        lappend members $inst
        incr number
    }
    $tie setDoNotTouch 1
    $low setDoNotTouch 1
    set left [expr {int($x * $dbu)}]
    foreach inst $members {
        $inst setLocation $left [expr {int($y * $dbu)}]
        $inst setPlacementStatus FIRM
        set left [expr {$left + [[$inst getMaster] getWidth]}]
    }
    incr index
}
global_connect

write_db $build/5_spares.odb
