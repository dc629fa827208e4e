# Hold buffers of a routed level by path

set clock_tree_built 1
set routed_partitions 1
set constraints_after_extraction 1
set checkpoint 11_finish
source flow/open.tcl
set block [ord::get_db_block]
puts "hold buffers: $build/$checkpoint.odb at $corner"

# Time on extracted wires, with the constraints read once the tree is propagated, as sign-off does
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $constraints
set_propagated_clock [all_clocks]

# Read which stage added each hold buffer, from the lists that the cell origin count writes
set added {}
foreach stage {9_clock_tree 10_route} {
    set path $build/origins/$stage.txt
    if {![file readable $path]} {
        error "no instance list $path, run the cell origin count first"
    }
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        set name [lindex $line 0]
        if {[regexp {^hold[0-9]+$} $name] && ![dict exists $added $name]} {
            dict set added $name $stage
        }
    }
    close $handle
}

# Tell a hold buffer by its name
proc is_hold {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Describe a pin by what it belongs to: a port, a partition pin, a memory pin or a cell pin
proc pin_kind {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        return [list port [regsub -all {\[[0-9]+\]} $name {}]]
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock]} {
        set kind [expr {[string match atc_* [[$inst getMaster] getName]] ? "partition" : "memory"}]
        return [list $kind [regsub -all {\[[0-9]+\]} $name {}]]
    }
    return [list cell [lindex [split $name /] end]]
}

# Group the hold buffers into chains, each from its first buffer through every hold buffer behind it
set output [open $build/hold_buffers.$corner.tsv w]
puts $output [join {class buffers stage start end launch_ps capture_ps slack_ps same_leaf} \t]
set buffers {}
set launches {}
set captures {}
set slacks {}
set same_leaf {}
set longest {}
set chains 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    set driver ""
    foreach term [[[$inst findITerm A] getNet] getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver ne "" && [is_hold $driver]} {
        continue
    }
    set members {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue member]
        lappend members $member
        foreach term [[[$member findITerm Y] getNet] getITerms] {
            if {[$term isInputSignal] && [is_hold [$term getInst]]} {
                lappend queue [$term getInst]
            }
        }
    }
    set name [$inst getName]
    set stage [expr {[dict exists $added $name] ? [dict get $added $name] : "11_finish"}]

    # Take the worst hold path through the chain's first buffer
    set ends [find_timing_paths -through [get_pins $name/Y] -path_delay min -endpoint_path_count 1 -group_path_count 1]
    if {[llength $ends] == 0} {
        error "no hold path through $name"
    }
    set end [lindex $ends 0]
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    lassign [pin_kind $start_pin] start_type start_name
    lassign [pin_kind $end_pin] end_type end_name

    # Read the launch clock at the start register's clock pin, or the port's own arrival
    if {$start_type eq "cell"} {
        set clock_pin [get_pins "[get_full_name [get_property $start_pin instance]]/CLK"]
        set launch [get_property $clock_pin arrival_min_rise]
    } else {
        set launch [get_property [lindex [get_property $end points] 0] arrival]
    }
    set capture [expr {[$end target_clk_arrival] * 1e12}]

    # Tell whether the start and end registers hang on the same clock leaf
    set leaf no
    if {$start_type eq "cell" && $end_type eq "cell"} {
        set launch_net [[[$block findInst [get_full_name [get_property $start_pin instance]]] findITerm CLK] getNet]
        set capture_net [[[$block findInst [get_full_name [get_property $end_pin instance]]] findITerm CLK] getNet]
        if {$launch_net eq $capture_net} {
            set leaf yes
        }
    }
    set slack [expr {[$end slack] * 1e12}]

    # Name the class by where the path starts and ends
    if {$end_type eq "cell" && $end_name eq "SI"} {
        set class scan_link
    } elseif {$start_type eq "port"} {
        set class input_port
        if {$start_name eq "lk_req_data"} {
            set class lk_req_data
        }
    } elseif {$end_type eq "port"} {
        set class output_port
    } elseif {$start_type eq "partition"} {
        set class from_partition
    } elseif {$end_type eq "partition"} {
        set class to_partition
    } elseif {$start_type eq "memory"} {
        set class from_memory
    } elseif {$end_type eq "memory"} {
        set class to_memory
    } else {
        set class register_data
    }
    puts $output [join [list $class [llength $members] $stage [get_full_name $start_pin] [get_full_name $end_pin] \
        [format %.1f $launch] [format %.1f $capture] [format %.1f $slack] $leaf] \t]
    if {$leaf} {
        dict incr same_leaf $class [llength $members]
    }
    if {![dict exists $longest $class] || [llength $members] > [lindex [dict get $longest $class] 1]} {
        dict set longest $class [list $name [llength $members]]
    }
    dict incr buffers "$class $stage" [llength $members]
    dict lappend launches $class $launch
    dict lappend captures $class $capture
    dict lappend slacks $class $slack
    incr chains
}
close $output

# Report the buffers by class and stage, with the middle clock arrivals and the least slack of each class
proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}
set report [open $build/hold_buffers.$corner.txt w]
puts $report "Hold buffers of $level at $corner, from $build/$checkpoint.odb, $chains chains"
puts $report [format "%-15s %7s %7s %7s %7s %7s %9s %9s %9s %9s" class chains cts route finish total \
    launch_ps capture_ps slack_ps same_leaf]
set total 0
foreach class [lsort [dict keys $launches]] {
    set counts {}
    foreach stage {9_clock_tree 10_route 11_finish} {
        lappend counts [expr {[dict exists $buffers "$class $stage"] ? [dict get $buffers "$class $stage"] : 0}]
    }
    set sum [tcl::mathop::+ {*}$counts]
    incr total $sum
    set shared [expr {[dict exists $same_leaf $class] ? [dict get $same_leaf $class] : 0}]
    puts $report [format "%-15s %7d %7d %7d %7d %7d %9.1f %9.1f %9.1f %9d" $class [llength [dict get $launches $class]] \
        {*}$counts $sum [median [dict get $launches $class]] [median [dict get $captures $class]] \
        [tcl::mathfunc::min {*}[dict get $slacks $class]] $shared]
}
puts $report "total $total hold buffers; launch and capture are the middle clock arrivals of each class, slack the least,"
puts $report "same_leaf the buffers on paths whose start and end registers share a clock net"
close $report
# Report the hold path through the longest chain of each class
set paths $build/hold_buffers.$corner.paths.txt
file delete $paths
dict for {class chain} $longest {
    with_output_to_variable text {
        report_checks -path_delay min -through [get_pins [lindex $chain 0]/Y] -format full_clock_expanded -digits 1
    }
    set handle [open $paths a]
    puts $handle "Class $class, [lindex $chain 1] buffers from [lindex $chain 0]\n$text"
    close $handle
}

puts "hold buffers: $total in $chains chains, written to $build/hold_buffers.$corner.txt and $build/hold_buffers.$corner.tsv"
