# Flat timing of the top with its partitions

set corner $::env(CORNER)
set mode $::env(MODE)
set inputs $::env(INPUTS)
set report_file $::env(REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7
set max_latency 600.0
set max_skew 100.0
set results {}
set failures 0

# Record figures as the other sign-off scripts do
set judge_prefix "flat timing"
source flow/judge.tcl

# Stop with a failing result when an input is missing
proc need {path} {
    if {![file readable $path]} {
        puts "flat timing: missing input $path"
        set out [open $::report_file w]
        puts $out [format "%-6s %-40s %10s  %s" fail "flat_inputs_${::mode}_$::corner" missing $path]
        close $out
        exit 1
    }
    return $path
}

# Read this corner's cells and memories
puts "flat timing: $mode mode, $corner corner"
foreach vt {RVT LVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty [need $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz]
    }
    read_liberty [need $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
foreach memory {fakeram_256x128 fakeregfile_64x64 fakeram_32x46} {
    read_liberty [need $platform/lib/NLDM/$memory.lib]
}

# Link the top over the partitions' own netlists
read_verilog [need $inputs/atc_top.v]
read_verilog [need $inputs/atc_slice.v]
read_verilog [need $inputs/atc_tracker.v]
link_design atc_top

# Annotate every level's wires, each partition copy at its own path
read_spef [need $inputs/atc_top.$corner.spef]
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $slice [need $inputs/atc_slice.$corner.spef]
}
read_spef -path u_tracker [need $inputs/atc_tracker.$corner.spef]

# Count drivers left without parasitics. A driver whose net reaches no load, such as a spare gate's output or
# an unused carry, has nothing to time and is left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set dangling 0
set reading 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
        set reading 1
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
        set unannotated [expr {$unannotated + $partial}]
        set reading 0
        continue
    }
    set name [string trim $line]
    if {!$reading || $name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set loads {}
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        }
    }
    if {[llength $loads]} {
        incr unannotated
        if {$unannotated <= 5} {
            puts "flat timing: no parasitics on the net of $name"
        }
    } else {
        incr dangling
    }
}
if {![info exists partial]} {
    puts "flat timing: the annotation report could not be read"
    set unannotated -1
}
judge flat_unannotated_${mode}_$corner $unannotated "0, $dangling drivers without loads left out" \
    [expr {$unannotated == 0}]

# Read the mode's constraints after the wires, as the levels do, with the tree built
set clock_tree_built 1
read_sdc [need constraints/atc_top.$mode.sdc]
set_propagated_clock [all_clocks]

# Setup and hold across every boundary
judge flat_setup_wns_${mode}_$corner [format %.1f [sta::worst_slack -max]] "at least 0 ps" \
    [expr {[sta::worst_slack -max] >= 0}]
judge flat_setup_tns_${mode}_$corner [format %.1f [sta::total_negative_slack -max]] "0 ps" \
    [expr {[sta::total_negative_slack -max] >= 0}]
judge flat_hold_wns_${mode}_$corner [format %.1f [sta::worst_slack -min]] "at least 0 ps" \
    [expr {[sta::worst_slack -min] >= 0}]
judge flat_hold_tns_${mode}_$corner [format %.1f [sta::total_negative_slack -min]] "0 ps" \
    [expr {[sta::total_negative_slack -min] >= 0}]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Insertion delay and skew of every flop and memory clock pin, partitions included, in the functional mode.
# Take the derates off first, because the limits are nominal and a derate would add its spread to the skew.
if {$mode eq "func"} {
    unset_timing_derate
    set sinks [all_registers -clock_pins]
    foreach memory [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"] {
        foreach pin [get_pins -quiet -of_objects $memory -filter "direction == input"] {
            if {[regexp {(^|/)(clk|rclk|wclk)$} [get_full_name $pin]]} {
                lappend sinks $pin
            }
        }
    }
    set sinks [lsort -unique $sinks]
    foreach clock {clk hclk} {
        set earliest ""
        set latest ""
        set count 0
        foreach pin $sinks {
            with_output_to_variable text {report_arrival -digits 3 $pin}
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                continue
            }
            incr count
            if {$earliest eq "" || $early < [lindex $earliest 0]} {
                set earliest [list $early [get_full_name $pin]]
            }
            if {$latest eq "" || $late > [lindex $latest 0]} {
                set latest [list $late [get_full_name $pin]]
            }
        }
        if {$count == 0} {
            judge flat_latency_${clock}_$corner none "a clock that reaches sinks" 0
            continue
        }
        set latency [lindex $latest 0]
        set skew [expr {$latency - [lindex $earliest 0]}]
        puts "flat timing: $clock reaches $count clock pins, earliest [lindex $earliest 1], latest [lindex $latest 1]"
        judge flat_latency_${clock}_$corner [format %.1f $latency] "at most $max_latency ps" \
            [expr {$latency <= $max_latency}]
        judge flat_skew_${clock}_$corner [format %.1f $skew] "at most $max_skew ps" [expr {$skew <= $max_skew}]
    }
}

# Write this session's results
set out [open $report_file w]
puts $out [join $results \n]
close $out
if {$failures} {
    puts "flat timing: $failures figures failed in $mode mode at $corner"
    exit 1
}
puts "flat timing: every figure passed in $mode mode at $corner"
