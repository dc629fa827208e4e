# Constraint, macro and supply checks

set checkpoint $::env(STAGE)
source flow/open.tcl

set block [ord::get_db_block]
set failures 0

# Check the constraints. The flow runs this stage in strict mode, where a constraint that matches
# nothing or an open endpoint stops the run.
check_setup -verbose

# Check that each macro lies inside the core, on the manufacturing grid and clear of every other
set core [$block getCoreArea]
set grid [expr {max(1, [[[ord::get_db] getTech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        puts "macro [$inst getName] is not placed"
        incr failures
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "macro [$inst getName] leaves the core"
        incr failures
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        puts "macro [$inst getName] is off the manufacturing grid"
        incr failures
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "macros [$first getName] and [$second getName] overlap"
            incr failures
        }
    }
}

# Check that every supply pin is on its net and every net reaches the grid
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
            incr failures
        }
    }
}

# Cells join the rails only once they are legal, so a global placement is checked as a floorplan
set grid_options {}
if {[string match *global_place $checkpoint]} {
    set grid_options -floorplanning
}
check_power_grid -net VDD {*}$grid_options
check_power_grid -net VSS {*}$grid_options

if {$failures} {
    error "$failures macro or supply faults"
}
puts "setup, macro and supply checks passed"
