# Setup slack of the decision endpoints and the changed paths

set clock_tree_built 1
set routed_partitions 1
set constraints_after_extraction 1
set checkpoint $::env(STAGE)
source flow/open.tcl

# Time extracted wires, as the final report does
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $constraints
set_propagated_clock [all_clocks]

set report [open $::env(REPORT) w]
puts $report "# $level $checkpoint, corner $corner"
puts $report "worst setup slack [format %.1f [sta::worst_slack -max]] ps, worst hold slack [format %.1f [sta::worst_slack -min]] ps"
puts "$corner: worst setup slack [format %.1f [sta::worst_slack -max]] ps, worst hold slack [format %.1f [sta::worst_slack -min]] ps"

# List the registers written from the S3 decision
if {[info exists decision_endpoints]} {
    set worst 1e9
    foreach pattern $decision_endpoints {
        foreach pin [get_pins -of_objects [get_cells $pattern] -filter "lib_pin_name == D"] {
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack eq "INF"} {
                continue
            }
            puts $report "decision [get_full_name $pin] [format %.1f $slack]"
            set worst [expr {min($worst, $slack)}]
        }
    }
    puts $report "decision worst [format %.1f $worst] ps, margin $decision_margin ps"
    puts "decision endpoints: worst setup slack [format %.1f $worst] ps against a margin of $decision_margin ps"
}

# Time each changed cell that the ECO lists
if {[info exists ::env(CHANGED)] && [file exists $::env(CHANGED)]} {
    set listing [open $::env(CHANGED)]
    foreach line [split [read $listing] "\n"] {
        lassign $line kind name
        if {$kind ni {gate flop}} {
            continue
        }
        set setup 1e9
        set hold 1e9
        foreach pin [get_pins -of_objects [get_cells $name]] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack ne "INF"} {
                set setup [expr {min($setup, $slack)}]
            }
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack ne "INF"} {
                set hold [expr {min($hold, $slack)}]
            }
        }
        puts $report "changed $kind $name [format %.1f $setup] [format %.1f $hold]"
        puts "changed $kind $name: worst setup slack [format %.1f $setup] ps, worst hold slack [format %.1f $hold] ps"
    }
    close $listing
}

# Show the worst decision paths in full
if {[info exists decision_endpoints]} {
    file delete $::env(REPORT).paths
    report_checks -path_delay max -to [get_pins -of_objects [get_cells $decision_endpoints] -filter "lib_pin_name == D"] \
        -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $::env(REPORT).paths
}
close $report
