# Slice floorplan

source flow/open.tcl

# Read the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
    read_lef $platform/lef/$memory.lef
}
read_verilog $build/synth.v
link_design $level
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# Find the macros
set ways {}
set park {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [[$inst getMaster] getName]
    if {$master eq $way_macro} {
        lappend ways $inst
    } elseif {$master eq $park_macro} {
        set park $inst
    }
}
if {[llength $ways] != 4 || $park eq ""} {
    error "expected four $way_macro and one $park_macro, found [llength $ways] and [llength $park]"
}
set way_width [expr {[[[lindex $ways 0] getMaster] getWidth] / double($dbu)}]
set way_height [expr {[[[lindex $ways 0] getMaster] getHeight] / double($dbu)}]
set park_width [expr {[[$park getMaster] getWidth] / double($dbu)}]
set park_height [expr {[[$park getMaster] getHeight] / double($dbu)}]

# Add up the cell area, with scan flops in place of plain ones and the spares, and the growth that taps,
# port buffers, the clock tree and timing repair bring by the final layout
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match DFFHQN* [$master getName]]} {
        set area [expr {$area * 1.25}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set cell_area [expr {$cell_area * (1.0 + $spare_share) * $layout_growth}]

# Size the core so that the way row has rows of logic above and below it and the rest meets the utilization.
# The die snaps to the top's 2.16 um partition grid, and the core width to 0.432 um so that the mirrored
# copies keep their supply pins under the top's straps.
set partition_grid 2.16
set die_height [expr {ceil(($way_height + 2 * $way_clearance + 2 * $core_margin) / $partition_grid) * $partition_grid}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [expr {($cell_area / $utilization + $macro_area) / $core_height}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set die_width [expr {$core_width + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts "slice core $core_width x $core_height um, cell area [format %.0f $cell_area] um2"

# Split the logic width between the pair channels, the way select and the spine strip
set logic_width [expr {$core_width - 4 * $way_width - $park_width}]
set pair [expr {[dict get $channel_share pair] * $logic_width}]
set select [expr {[dict get $channel_share select] * $logic_width}]
set spine [expr {[dict get $channel_share spine] * $logic_width}]

# Place the ways in two mirrored pairs, pin edges facing the compare logic between them. The row sits in the
# middle on a 2.16 um step, where the SRAMs' M4 pins fall on the M4 tracks.
set x $core_margin
set y [expr {round(($die_height - $way_height) / 2.0 / $partition_grid) * $partition_grid}]
place_macro -macro_name [[lindex $ways 0] getName] -location [list $x $y] -orientation MY
set x [expr {$x + $way_width + $pair}]
place_macro -macro_name [[lindex $ways 1] getName] -location [list $x $y] -orientation R0
set x [expr {$x + $way_width + $select}]
place_macro -macro_name [[lindex $ways 2] getName] -location [list $x $y] -orientation MY
set x [expr {$x + $way_width + $pair}]
place_macro -macro_name [[lindex $ways 3] getName] -location [list $x $y] -orientation R0

# Place the park buffer in the spine strip, pin edge toward the ways, with a third of the strip kept for the port logic
set x [expr {$core_margin + $core_width - $park_width - $spine / 3.0}]
set y [expr {round(($die_height - $park_height) / 2.0 / $partition_grid) * $partition_grid}]
place_macro -macro_name [$park getName] -location [list $x $y] -orientation R0
foreach inst [concat $ways [list $park]] {
    $inst setPlacementStatus FIRM
}

# Keep rows out of a halo round each macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Put every pin on the spine-facing edge, each interface in its band
set placed {}
foreach {band patterns} $pin_bands {
    lassign $band low high
    set names {}
    foreach term [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]] && [$term getName] ni $names} {
                lappend names [$term getName]
            }
        }
    }
    set bottom [format %.3f [expr {$low * $die_height}]]
    set top [format %.3f [expr {$high * $die_height}]]
    set_io_pin_constraint -region $pin_edge:$bottom-$top -pin_names $names
    lappend placed {*}$names
}
if {[llength $placed] != [llength [$block getBTerms]]} {
    error "[expr {[llength [$block getBTerms]] - [llength $placed]}] slice pins have no band"
}
# Make the pins long enough to hold an M7 track in either orientation, since the mirrored copies at the top
# land off the M7 track grid and a short pin there has no access point
set_pin_length -hor_length 0.2
place_pins -hor_layers $pin_layers -ver_layers M5 -corner_avoidance 2.0 -min_distance $pin_spacing -min_distance_in_tracks

write_db $build/1_floorplan.odb
