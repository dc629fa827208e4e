# Netlist of a checkpoint

set build $::env(BUILD)
set stage $::env(STAGE)

# Write the stage's netlist without fill, taps or physical-only cells
read_db $build/$stage.odb
write_verilog $build/$stage.v
