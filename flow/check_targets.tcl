# Targets that sign-off does not measure

# Find tcllib where the session starts without a package path
if {[catch {package require json}]} {
    lappend auto_path /usr/share/tcltk /usr/lib/tcltk
    package require json
}

# Strip the fill from a copy of a final layout, so that the floorplan check counts cells as placed and routed
if {[info exists ::env(STRIP)]} {
    read_db $::env(STRIP)
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    write_db $::env(STRIPPED)
    puts "targets: $removed fill cells taken out of $::env(STRIP)"
    exit 0
}

set folder $::env(TARGETS)
set report_file $folder/targets.txt
set results {}
set failures 0

# Record figures as the other sign-off scripts do
set judge_prefix "targets"
source flow/judge.tcl

# Read a file, or record it as missing
proc slurp {key path} {
    if {![file readable $path]} {
        judge $key missing $path 0
        return ""
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Outline of the top
set database $folder/top/final.odb
if {[file readable $database]} {
    read_db $database
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set ratio [expr {$width / $height}]
    judge outline_ratio [format %.2f $ratio] "1.8 to 2.2 ([format %.1f $width] by [format %.1f $height] um)" \
        [expr {$ratio >= 1.8 && $ratio <= 2.2}]

    # Channels between partitions stacked in one column, and the spine between the columns
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in {atc_slice atc_tracker}} {
            lappend partitions $inst
        }
    }
    if {[llength $partitions] != 5} {
        judge partition_count [llength $partitions] "5 partitions" 0
    }
    set channels 0
    foreach a $partitions {
        foreach b $partitions {
            if {[string compare [$a getName] [$b getName]] >= 0} {
                continue
            }
            set p [$a getBBox]
            set q [$b getBBox]
            set overlap_x [expr {min([$p xMax], [$q xMax]) - max([$p xMin], [$q xMin])}]
            set gap_y [expr {(max([$p yMin], [$q yMin]) - min([$p yMax], [$q yMax])) / double($dbu)}]
            if {$overlap_x <= 0 || $gap_y < 0} {
                continue
            }
            incr channels
            judge channel_[$a getName]_[$b getName] [format %.2f $gap_y] "at most 10 um" [expr {$gap_y <= 10.0}]
        }
    }
    if {$channels == 0} {
        judge channel_count 0 "at least one channel between stacked partitions" 0
    }
} else {
    judge outline_ratio missing $database 0
}

# Utilization, threshold mix and spares of each level, as the floorplan check measured them on the final layout
foreach {level target} {slice 53.0 tracker 48.0 top {}} {
    set text [slurp ${level}_floorplan_check $folder/$level/check.txt]
    if {$text eq ""} {
        continue
    }
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(pass|fail) utilization: ([0-9.]+)%} $line -> - value]} {
            dict set found utilization $value
        }
        if {[regexp {^(pass|fail) slvt_share: ([0-9.]+)%} $line -> - value]} {
            dict set found slvt $value
        }
        if {[regexp {^(pass|fail) spare_share: ([0-9.]+)%} $line -> - value]} {
            dict set found spares $value
        }
        if {[regexp {^(pass|fail) spare_reach: (\d+) clusters, farthest cell ([0-9.]+) um from one, (\d+) beyond} \
                 $line -> - clusters farthest beyond]} {
            dict set found reach [list $farthest $beyond]
        }
    }
    foreach name {utilization slvt spares reach} {
        if {![dict exists $found $name]} {
            judge ${level}_$name unread "a line in $folder/$level/check.txt" 0
        }
    }
    if {[dict exists $found utilization] && $target ne ""} {
        set value [dict get $found utilization]
        judge ${level}_utilization_pct $value "$target within 2 points" [expr {abs($value - $target) <= 2.0}]
    }
    if {[dict exists $found slvt]} {
        set value [dict get $found slvt]
        judge ${level}_slvt_pct $value "at most 35" [expr {$value <= 35.0}]
    }
    if {[dict exists $found spares]} {
        set value [dict get $found spares]
        judge ${level}_spare_area_pct $value "at least 3" [expr {$value >= 3.0}]
    }
    if {[dict exists $found reach]} {
        lassign [dict get $found reach] farthest beyond
        judge ${level}_spare_reach_um $farthest "at most 25, $beyond cells beyond" \
            [expr {$farthest <= 25.0 && $beyond == 0}]
    }
}

# Static IR drop: the worst partition's share and the top's must add to at most 2% on every rail.
# Each report gives its worst rail, so the sum is taken over the worst rails, which can only overstate it.
set drops {}
foreach level {atc_slice atc_tracker atc_top} {
    set text [slurp ${level}_ir_report build/signoff/$level/report.json]
    if {$text eq ""} {
        continue
    }
    if {[catch {set report [json::json2dict $text]}]} {
        judge ${level}_ir_report unparsed build/signoff/$level/report.json 0
        continue
    }
    if {![dict exists $report figures ir_drop_pct]} {
        judge ${level}_ir_drop_pct missing "figure ir_drop_pct in build/signoff/$level/report.json" 0
        continue
    }
    set value [dict get $report figures ir_drop_pct]
    dict set drops $level $value
    judge ${level}_ir_drop_pct [format %.2f $value] "reported by sign-off" 1
}
if {[dict size $drops] == 3} {
    set partition [expr {max([dict get $drops atc_slice], [dict get $drops atc_tracker])}]
    set total [expr {$partition + [dict get $drops atc_top]}]
    judge ir_drop_total_pct [format %.2f $total] "at most 2.0, worst partition plus top" [expr {$total <= 2.0}]
} else {
    judge ir_drop_total_pct missing "three sign-off reports" 0
}

# Write the results
set out [open $report_file w]
puts $out [join $results \n]
close $out
if {$failures} {
    puts "targets: $failures targets failed or could not be measured"
    exit 1
}
puts "targets: every target met"
