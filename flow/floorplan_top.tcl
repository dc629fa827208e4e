# Top floorplan

source flow/open.tcl

# Read the netlist and the partitions' views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach {partition folder} $partitions {
    read_lef build/$folder/$partition.lef
}
read_verilog $build/synth.v
link_design $level
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# Find the partitions
set tracker [$block findInst u_tracker]
set slice_master [[$block findInst u_slice0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set tracker_width [expr {[[$tracker getMaster] getWidth] / double($dbu)}]
set tracker_height [expr {[[$tracker getMaster] getHeight] / double($dbu)}]

# Add up the top's own cell area, with scan flops, spares, and 7% for taps, port buffers and repair
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[string match DFFHQN* [$master getName]]} {
        set area [expr {$area * 1.25}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set cell_area [expr {$cell_area * (1.0 + $spare_share) * 1.07}]

# Size the spine: it holds the tracker and the top's own logic, which also fills the channel between the slices.
# Partitions go on a 2.16 um grid across the rows and 0.432 um along them, where rows, sites and the M4 and M5
# tracks of both levels line up.
set row_grid 2.16
set site_grid 0.432
set channel [expr {floor($channel / $row_grid) * $row_grid}]
set core_height [expr {2 * $slice_height + $channel}]
set channel_area [expr {2 * $slice_width * $channel}]
set spine_width [expr {($cell_area / $utilization + $tracker_width * $tracker_height - $channel_area) / $core_height}]
set spine_width [expr {max($spine_width, $tracker_width + 2 * $spine_margin)}]
set west $core_margin

# Find the first VDD pin of a partition and its width, in microns from the partition's west edge
proc supply_pin {master} {
    set first 1e9
    foreach mpin [[$master findMTerm VDD] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box xMin] < $first} {
                set first [$box xMin]
                set width [$box getDX]
            }
        }
    }
    return [list [expr {$first / double($::dbu)}] [expr {$width / double($::dbu)}]]
}

# Put the east slices where their mirrored supply pins fall on the M7 straps that cross the west slices.
# The straps repeat every strap pitch, a whole number of site steps.
lassign [supply_pin $slice_master] slice_pin pin_width
set strap_x [expr {$west + $slice_pin}]
set east [expr {$strap_x - $slice_width + $slice_pin + $pin_width}]
set east [expr {$east + ceil(($west + $slice_width + $spine_width - $east) / $strap_pitch) * $strap_pitch}]
set east [expr {round($east / $site_grid) * $site_grid}]
set core_width [expr {$east + $slice_width - $core_margin}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set spine_width [expr {$east - $west - $slice_width}]
puts "top core [format %.3f $core_width] x [format %.3f $core_height] um, spine [format %.1f $spine_width] um, channel $channel um, own cell area [format %.0f $cell_area] um2"

# Place the slices two a side of the spine, each pin edge toward it
set south $core_margin
set north [expr {$core_margin + $slice_height + $channel}]
foreach {name placement} $slices {
    set corner [dict get $placement corner]
    set x [expr {[string match *west $corner] ? $west : $east}]
    set y [expr {[string match north* $corner] ? $north : $south}]
    place_macro -macro_name $name -location [list $x $y] -orientation [dict get $placement orient] -exact
}

# Place the tracker in the middle of the spine, with its supply pins under the same straps
lassign [supply_pin [$tracker getMaster]] tracker_pin
set x [expr {$west + $slice_width + $spine_width / 2.0 - $tracker_width / 2.0}]
set x [expr {$strap_x - $tracker_pin + round(($x + $tracker_pin - $strap_x) / $strap_pitch) * $strap_pitch}]
set x [expr {round($x / $site_grid) * $site_grid}]
set y [expr {round(($core_margin + $core_height / 2.0 - $tracker_height / 2.0) / $row_grid) * $row_grid}]
place_macro -macro_name u_tracker -location [list $x $y] -orientation R0 -exact
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Keep rows out of a halo round each partition
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the placer's logic off a strip along each slice's pin edge, where several hundred pins on M4 and M6
# must escape into the spine, and off the mouths of the channels, which the fabric wires share with those pins.
# The strips are soft, so that taps stay and legalization may still use them.
set strip [expr {int($pin_strip * $dbu)}]
foreach {name placement} $slices {
    set box [[$block findInst $name] getBBox]
    if {[dict get $placement orient] eq "MY"} {
        set edge [$box xMin]
        set blockage [odb::dbBlockage_create $block [expr {$edge - $strip}] [$box yMin] $edge [$box yMax]]
    } else {
        set edge [$box xMax]
        set blockage [odb::dbBlockage_create $block $edge [$box yMin] [expr {$edge + $strip}] [$box yMax]]
    }
    $blockage setSoft
}
foreach side {west east} {
    set x0 [expr {int(($side eq "west" ? $west + $slice_width : $east) * $dbu)}]
    set x1 [expr {$x0 + ($side eq "west" ? 1 : -1) * 2 * $strip}]
    set y0 [expr {int(($south + $slice_height) * $dbu) - $strip}]
    set y1 [expr {int($north * $dbu) + $strip}]
    set blockage [odb::dbBlockage_create $block [expr {min($x0, $x1)}] $y0 [expr {max($x0, $x1)}] $y1]
    $blockage setSoft
}

# Sort the ports by edge: lookups and retirements south, fabric west, the rest north
set ports {north {} south {} west {}}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[regexp {^(lk_|rt_)} $name]} {
        continue
    } elseif {[regexp {^(h|irq)} $name]} {
        dict lappend ports west $name
    } else {
        dict lappend ports north $name
    }
}

# Order the south pins by port, west to east, each port's group in a slot of its own under the spine and channels
set span_west [expr {$west + $slice_width - $channel}]
set span_east [expr {$east + $channel}]
set slot [expr {($span_east - $span_west) / 8.0}]
for {set port 0} {$port < 8} {incr port} {
    set group [list "lk_req_valid\[$port\]" "lk_req_ready\[$port\]" "lk_rsp_valid\[$port\]" "rt_valid\[$port\]"]
    for {set bit [expr {76 * $port}]} {$bit < 76 * $port + 76} {incr bit} {
        lappend group "lk_req_data\[$bit\]"
    }
    for {set bit [expr {64 * $port}]} {$bit < 64 * $port + 64} {incr bit} {
        lappend group "lk_rsp_data\[$bit\]"
    }
    for {set bit [expr {8 * $port}]} {$bit < 8 * $port + 8} {incr bit} {
        lappend group "rt_handle\[$bit\]"
    }
    set begin [expr {$span_west + $port * $slot}]
    set_io_pin_constraint -region bottom:[format %.3f $begin]-[format %.3f [expr {$begin + $slot}]] -pin_names $group
}

# Put the transaction layer, clock, reset and test pins north over the spine
set spine_west [expr {$west + $slice_width}]
set spine_east $east
set_io_pin_constraint -region top:[format %.3f $spine_west]-[format %.3f $spine_east] -pin_names [dict get $ports north]

# Put the fabric pins west, at the channel between the two west slices
set channel_south [expr {$south + $slice_height}]
set channel_north $north
set_io_pin_constraint -region left:[format %.3f $channel_south]-[format %.3f $channel_north] -pin_names [dict get $ports west]

place_pins -hor_layers [dict get $pin_layers west] -ver_layers [dict get $pin_layers north] -corner_avoidance 2.0 -min_distance 1 -min_distance_in_tracks

# The level's settings for the router, which the database keeps for every later stage
router_settings

write_db $build/1_floorplan.odb
