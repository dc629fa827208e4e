# Endpoints under each timing exception

set mode $::env(MODE)
set clock_tree_built 1
set routed_partitions 1
set checkpoint 11_finish
set constraints constraints/$::env(LEVEL).$mode.sdc
if {[info exists ::env(CONSTRAINTS)]} {
    set constraints $::env(CONSTRAINTS)
}
source flow/open.tcl
set_propagated_clock [all_clocks]
set report_file $build/exceptions.$mode.txt
puts "exceptions: $constraints on $build/$checkpoint.odb"

# Record each exception command with its arguments evaluated, in place of the command itself
namespace eval recorded {
    variable calls {}
    foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups
                     set_case_analysis set_disable_timing} {
        proc $command {args} "lappend ::recorded::calls \[list $command \$args\]"
    }
}

# Find the exception lines of the constraints, with the line number of each
set handle [open $constraints]
set lines [split [read $handle] \n]
close $handle
set exceptions {}
set number 0
foreach line $lines {
    incr number
    set command [lindex [regexp -inline {^\s*(set_\w+)} $line] 1]
    if {$command ni {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups
                     set_case_analysis set_disable_timing}} {
        continue
    }
    set ::recorded::calls {}
    namespace eval recorded $line
    lassign [lindex $::recorded::calls 0] command arguments
    lappend exceptions [list $number $command $arguments [string trim $line]]
}

# Collect the endpoints of the paths that a query finds, one path per endpoint
proc endpoints_of {query} {
    set ends [find_timing_paths {*}$query -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set names {}
    foreach end $ends {
        dict set names [get_full_name [$end pin]] 1
    }
    return [lsort [dict keys $names]]
}

# Group endpoint names by pattern, bit and generate indices taken out
proc patterns {names} {
    set groups {}
    foreach name $names {
        dict incr groups [regsub -all {\[[0-9]+\]} $name {[*]}]
    }
    set text {}
    foreach {pattern count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
        lappend text "$count $pattern"
    }
    return $text
}

# Count the endpoints of each exception. A false path on one side is counted on the other, which is still timed,
# and a case analysis by the endpoints that its pin reaches once it is taken off.
set output [open $report_file w]
set total 0
set failures 0
foreach exception $exceptions {
    lassign $exception number command arguments text
    set query {}
    set side ""
    set value ""
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -from - -through - -to {
                lappend query $word [lindex $arguments [incr index]]
            }
            -setup - -hold {
                set side $word
            }
            -ignore_clock_latency {
            }
            default {
                if {[string match -* $word]} {
                    error "line $number: option $word is not counted"
                }
                lappend value $word
            }
        }
    }
    switch -- $command {
        set_max_delay {
            set names [endpoints_of [concat $query -path_delay max]]
        }
        set_min_delay {
            set names [endpoints_of [concat $query -path_delay min]]
        }
        set_false_path {
            if {$side eq "-setup"} {
                set names [endpoints_of [concat $query -path_delay min]]
            } elseif {$side eq "-hold"} {
                set names [endpoints_of [concat $query -path_delay max]]
            } else {
                error "line $number: a path cut on both sides leaves nothing to count it by"
            }
        }
        set_case_analysis {
            lassign $value level pins
            unset_case_analysis $pins
            set names [endpoints_of [list -from $pins -path_delay max]]
            set_case_analysis $level $pins
        }
        default {
            error "line $number: $command is not counted"
        }
    }
    set count [llength $names]
    if {$count == 0} {
        puts "exceptions: line $number covers no endpoint"
        incr failures
    }
    if {$command ne "set_case_analysis"} {
        incr total $count
    }
    puts $output "line $number: $text"
    puts $output "  endpoints $count"
    foreach group [lrange [patterns $names] 0 11] {
        puts $output "    $group"
    }
    puts "exceptions: $mode line $number, $command, $count endpoints"
}
puts $output "$mode: $total endpoints under path exceptions, case analysis left out"
close $output
puts "exceptions: $mode, $total endpoints under path exceptions, case analysis left out"
if {$failures} {
    error "$failures exceptions cover no endpoint"
}
