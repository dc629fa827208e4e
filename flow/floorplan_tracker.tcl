# Tracker floorplan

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

# Find the queue memories
set queue {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $queue_macro} {
        lappend queue $inst
    }
}
set queue [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $queue]
if {[llength $queue] != 2} {
    error "expected two $queue_macro, found [llength $queue]"
}
set queue_width [expr {[[[lindex $queue 0] getMaster] getWidth] / double($dbu)}]
set queue_height [expr {[[[lindex $queue 0] getMaster] getHeight] / double($dbu)}]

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

# Size a core of the set aspect that meets the utilization, its width on the 0.432 um step along the rows at
# which the top places partitions
set core_area [expr {$cell_area / $utilization + $macro_area}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / 0.432) * 0.432}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts "tracker core $core_width x $core_height um, cell area [format %.0f $cell_area] um2"

# Place the queue memories on the north side, pin edges facing each other across the queue logic
set gap [expr {$core_width / 4.0}]
set y [expr {$core_margin + $core_height - $queue_height - 4 * $row_height}]
set x [expr {$core_margin + $core_width / 2.0 - $gap / 2.0 - $queue_width}]
place_macro -macro_name [[lindex $queue 0] getName] -location [list $x $y] -orientation MY
set x [expr {$core_margin + $core_width / 2.0 + $gap / 2.0}]
place_macro -macro_name [[lindex $queue 1] getName] -location [list $x $y] -orientation R0
foreach inst $queue {
    $inst setPlacementStatus FIRM
}

# Keep rows out of a halo round each macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Put parser-side pins north and lane-side pins south
set north {}
set south {}
foreach term [$block getBTerms] {
    set name [$term getName]
    foreach pattern $north_pins {
        if {[string match $pattern $name]} {
            lappend north $name
        }
    }
    foreach pattern $south_pins {
        if {[string match $pattern $name]} {
            lappend south $name
        }
    }
}
if {[llength $north] + [llength $south] != [llength [$block getBTerms]]} {
    error "a tracker pin has no side: [llength $north] north, [llength $south] south, [llength [$block getBTerms]] in all"
}
set_io_pin_constraint -region top:* -pin_names $north
set_io_pin_constraint -region bottom:* -pin_names $south
place_pins -hor_layers [dict get $pin_layers hor] -ver_layers [dict get $pin_layers ver] -corner_avoidance 2.0

write_db $build/1_floorplan.odb
