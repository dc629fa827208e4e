# Hand-off views

# Drop the driving cells, which would otherwise count into every arc of the timing view
set level $::env(LEVEL)
set views $::env(BUILD)/views
file mkdir $views
set constraints $views/$level.$::env(CORNER).model.sdc
set source [open constraints/$level.func.sdc]
set target [open $constraints w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $target $line
    }
}
close $source
close $target

set clock_tree_built 1
set routed_partitions 1
set constraints_after_extraction 1
set checkpoint 11_finish
source flow/open.tcl

# Extract the routed wires and write this corner's parasitics and timing view
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $constraints
set_propagated_clock [all_clocks]
write_spef $views/$level.$corner.spef
write_timing_model -library_name ${level}_$corner $views/$level.$corner.lib

# Write the physical view, the netlist and the constraints once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    write_verilog $views/$level.v
    file copy -force constraints/$level.func.sdc $views/$level.sdc
}
