# Rebuild the upper supply grid of the routed top in a copy, so that a new M8 and M9 grid can be judged for
# static drop before the flow is run again. Only M8, M9 and the V7 and V8 arrays change: no signal uses them.

set level atc_top
set build $::env(BUILD)
set target $::env(TARGET)
source flow/$level.tcl
source flow/upper_grid.tcl
read_db $build/11_finish.odb

atc_clear_upper_grid
set sites [atc_upper_grid]
file mkdir $target
atc_write_bump_sources $sites $target/bump_sources.toml
write_db $target/11_finish.odb
write_def $target/11_finish.def
