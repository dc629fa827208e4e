# Layout picture

set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the views and the placed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeregfile_64x64 fakeram_32x46} {
    read_lef $platform/lef/$memory.lef
}
if {$level eq "atc_top"} {
    read_lef build/slice/atc_slice.lef
    read_lef build/tracker/atc_tracker.lef
}
set stage 8_detail_place
set name layout.png
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
    set name routed.png
}
read_def $build/$stage.def

# Draw cells, macros and pins without the power grid, at 0.1 um a pixel so that rows of cells still show. With
# GRID set, draw the power grid and the cells from M5 up instead, at 0.25 um a pixel.
if {[info exists ::env(GRID)]} {
    set resolution 0.25
    set image [file normalize $build/routed_grid.png]
    set controls {
        gui::set_display_controls {Nets/Signal} visible false
        gui::set_display_controls {Nets/Clock} visible false
        foreach layer {M1 V1 M2 V2 M3 V3 M4 V4} {
            gui::set_display_controls "Layers/$layer" visible false
        }
    }
} else {
    set resolution 0.1
    set image [file normalize $build/$name]
    set controls {
        gui::set_display_controls {Nets/Power} visible false
        gui::set_display_controls {Nets/Ground} visible false
        gui::set_display_controls {Misc/Instances/Names} visible true
    }
}
gui::show "
    $controls
    save_image -resolution $resolution $image
" false
