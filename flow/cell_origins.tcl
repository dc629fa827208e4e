# Placed cells by origin

set level $::env(LEVEL)
set build $::env(BUILD)
set folder $build/origins
file mkdir $folder
set stages {1_floorplan 2_power 3_taps 4_scan_swap 5_spares 6_global_place 7_scan_stitch 8_detail_place
            9_clock_tree 10_route 11_finish}

# Write the instances of one checkpoint and stop. One run of the tool holds one database, so every
# checkpoint before the last is listed by a run of its own.
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
    read_db $build/$stage.odb
    set handle [open $folder/$stage.txt w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $handle [list [$inst getName] [[$inst getMaster] getName]]
    }
    close $handle
    puts "cell origins: $level $stage, [llength [[ord::get_db_block] getInsts]] instances"
    exit 0
}

# Read the earlier lists, newest first, and the final layout
set present {}
foreach stage [lrange $stages 0 end-1] {
    set path $folder/$stage.txt
    if {![file readable $path]} {
        error "no instance list $path"
    }
    set names {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        dict set names [lindex $line 0] 1
    }
    close $handle
    dict set present $stage $names
}
read_db $build/11_finish.odb
set block [ord::get_db_block]
puts "cell origins: $level, $build/11_finish.odb"

# Give each origin its name patterns, by the stages that may add it
set patterns {
    synthesis {1_floorplan .*}
    spares {5_spares {^spare_}}
    placement_buffers {6_global_place {^(rebuffer|split)[0-9]+$}}
    scan {7_scan_stitch .*}
    port_buffers {8_detail_place {^(input|output)[0-9]+$}}
    slew_repair {8_detail_place|9_clock_tree|10_route|11_finish {^(load_slew|max_length|max_cap|fanout)[0-9]+$}}
    tie_copies {8_detail_place TIE}
    clock_tree {9_clock_tree {^(clkbuf_|clkload|clock_root$|clone_[0-9]+_clock_root$|memory_clock_)|_clock_delay[0-9]*$}}
    setup_repair {9_clock_tree|10_route|11_finish {^(rebuffer|split|remap|clone|gate_clone|wire)[0-9]+$}}
    hold_buffers {9_clock_tree|10_route|11_finish {^hold[0-9]+$}}
}

# Find the stage that added each placed cell: the earliest from which it is present in every later checkpoint
set counts {}
set unknown {}
set excluded {taps 0 fill 0 macros 0}
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        dict incr excluded macros
        continue
    }
    if {[string match FILLER* $master]} {
        dict incr excluded fill
        continue
    }
    if {[string match TAPCELL* $master]} {
        dict incr excluded taps
        continue
    }
    set name [$inst getName]
    set added 11_finish
    foreach stage [lreverse [lrange $stages 0 end-1]] {
        if {![dict exists $present $stage $name]} {
            break
        }
        set added $stage
    }

    # Name the origin from the stage and the name, or the master for tie cells
    set origin ""
    dict for {candidate rule} $patterns {
        lassign $rule allowed pattern
        if {![regexp "^($allowed)$" $added]} {
            continue
        }
        set subject [expr {$candidate eq "tie_copies" ? $master : $name}]
        if {[regexp -- $pattern $subject]} {
            set origin $candidate
            break
        }
    }
    if {$origin eq ""} {
        lappend unknown "$name $master $added"
        continue
    }
    dict incr counts "$origin $added"
    if {$origin eq "synthesis" && [string match SDF* $master]} {
        incr swapped
    }
}

# Count what synthesis gave and what later stages took out of it
set synthesized 0
set handle [open $folder/1_floorplan.txt]
while {[gets $handle line] >= 0} {
    incr synthesized
}
close $handle
set synthesized [expr {$synthesized - [dict get $excluded macros]}]

# Write the table, by origin and stage
set report_file $build/cell_origins.txt
set output [open $report_file w]
puts $output "Placed cells of $level by origin, from $build/11_finish.odb and the checkpoints before it"
puts $output [format "%-18s %-15s %8s" origin stage cells]
set placed 0
set totals {}
foreach origin [dict keys $patterns] {
    foreach stage $stages {
        if {[dict exists $counts "$origin $stage"]} {
            set count [dict get $counts "$origin $stage"]
            puts $output [format "%-18s %-15s %8d" $origin $stage $count]
            dict incr totals $origin $count
            incr placed $count
        }
    }
}
puts $output ""
foreach origin [dict keys $patterns] {
    set count [expr {[dict exists $totals $origin] ? [dict get $totals $origin] : 0}]
    puts $output [format "%-18s %8d" $origin $count]
}
puts $output [format "%-18s %8d" placed $placed]
dict for {kind count} $excluded {
    puts $output [format "%-18s %8d  not placed cells" $kind $count]
}
set kept [expr {[dict exists $totals synthesis] ? [dict get $totals synthesis] : 0}]
puts $output "synthesized $synthesized, of which [expr {$synthesized - $kept}] taken out by later stages and $swapped placed as scan flops"
foreach line $unknown {
    puts $output "unclassified $line"
}
close $output
puts "cell origins: $placed placed cells, written to $report_file"

if {[llength $unknown]} {
    error "[llength $unknown] cells of no known origin, listed in $report_file"
}
