# Partition views

# Drop the driving cells, which would otherwise count into every arc of the view
set level $::env(LEVEL)
set constraints $::env(BUILD)/abstract.$::env(CORNER).sdc
set source [open constraints/$level.func.sdc]
set target [open $constraints w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $target $line
    }
}
close $source
close $target

set checkpoint 8_detail_place
source flow/open.tcl

# Write the timing view of this corner
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $build/$level.$corner.lib

# Write the physical view once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
