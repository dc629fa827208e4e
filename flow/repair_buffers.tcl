# Slew, capacitance and length repair buffers of a routed level, by the net they were added on. With KIND set to
# placement: the buffers that timing-driven global placement added, and the tie cells that repair split; with
# KIND set to setup: the buffers that setup repair added from the clock tree stage on.

set level $::env(LEVEL)
set build $::env(BUILD)
set kind [expr {[info exists ::env(KIND)] ? $::env(KIND) : "repair"}]
if {$kind ni {repair placement setup}} {
    error "repair buffers: unknown KIND $kind"
}
set checkpoint [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "11_finish"}]
read_db $build/$checkpoint.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "$kind buffers: $build/$checkpoint.odb"

# Read an instance list that the cell origin count wrote for a checkpoint
proc stage_names {stage} {
    set path $::build/origins/$stage.txt
    if {![file readable $path]} {
        error "no instance list $path, run the cell origin count first"
    }
    set names {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        dict set names [lindex $line 0] 1
    }
    close $handle
    return $names
}
if {$kind in {placement setup}} {
    set ::placed_names [stage_names 6_global_place]
    set ::spared_names [stage_names 5_spares]
    set ::stitched_names [stage_names 7_scan_stitch]
    set ::detailed_names [stage_names 8_detail_place]
}

# A tie cell that repair split off before the tree: absent after scan stitching, present after detailed placement
proc is_tie_copy {inst} {
    return [expr {$::kind eq "placement" && [string match TIE* [[$inst getMaster] getName]]
        && ![dict exists $::stitched_names [$inst getName]] && [dict exists $::detailed_names [$inst getName]]}]
}

# A repair buffer by its name, or with KIND placement a buffer that global placement added; and any buffer or
# inverter that a tree walk passes through
proc is_repair {inst} {
    set name [$inst getName]
    if {$::kind eq "placement"} {
        return [expr {([regexp {^(rebuffer|split)[0-9]+$} $name] && [dict exists $::placed_names $name]
            && ![dict exists $::spared_names $name]) || [is_tie_copy $inst]}]
    }
    if {$::kind eq "setup"} {
        return [expr {[regexp {^(rebuffer|split)[0-9]+$} $name] && ![dict exists $::detailed_names $name]}]
    }
    return [regexp {^(load_slew|max_length|max_cap|fanout)[0-9]+$} $name]
}
proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list bterm $bterm]
        }
    }
    return {none NULL}
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk up from a repair buffer through buffers and inverters to the net that the logic drives, its root; a tie
# cell's root is its own output
proc root_net {inst} {
    if {[is_tie_copy $inst]} {
        return [output_net $inst]
    }
    set net [input_net $inst]
    while {$net ne "NULL"} {
        lassign [net_driver $net] kind term
        if {$kind ne "iterm"} {
            return $net
        }
        set driver [$term getInst]
        if {![is_buffer $driver]} {
            return $net
        }
        set net [input_net $driver]
    }
    return NULL
}

# Walk down from a root net to its loads behind any buffers and inverters: each load as {kind name x y}
proc tree_loads {net} {
    set loads {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set out [output_net $inst]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
                continue
            }
            lassign [centre $inst] x y
            set kind cell
            if {[[$inst getMaster] isBlock]} {
                set kind [expr {[string match atc_* [[$inst getMaster] getName]] ? "partition" : "memory"}]
            }
            lappend loads [list $kind [$inst getName]/[[$iterm getMTerm] getName] $x $y]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                set box [$bterm getBBox]
                lappend loads [list port [$bterm getName] [$box xMin] [$box yMin]]
            }
        }
    }
    return $loads
}

# Name the class of a placement buffer's root net by where it runs: a tie cell's loads, a port, a memory or a
# partition pin, a fan-out of 16 loads or more, a net longer than 60 um, or a short net
proc placement_class {net loads hpwl} {
    lassign [net_driver $net] kind term
    if {$kind eq "iterm" && [string match TIE* [[[$term getInst] getMaster] getName]]} {
        return tie
    }
    if {$kind eq "bterm"} {
        return input_port
    }
    foreach load $loads {
        if {[lindex $load 0] eq "port"} {
            return output_port
        }
    }
    if {$kind eq "iterm" && [[[$term getInst] getMaster] isBlock]} {
        return [expr {[string match atc_* [[[$term getInst] getMaster] getName]] ? "from_partition" : "from_memory"}]
    }
    foreach load $loads {
        if {[lindex $load 0] in {memory partition}} {
            return to_[lindex $load 0]
        }
    }
    if {[llength $loads] >= 16} {
        return fanout
    }
    if {$hpwl >= 60.0} {
        return long_net
    }
    return short_net
}

# Name the class of a root net by its driver and loads
proc net_class {net loads} {
    lassign [net_driver $net] kind term
    if {$kind eq "bterm"} {
        set port [$term getName]
        if {$port eq "scan_en"} {
            return scan_enable
        }
        return input_port
    }
    if {$kind ne "iterm"} {
        return undriven
    }
    set driver [$term getInst]
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
        return tie
    }
    if {[[$driver getMaster] isBlock]} {
        return partition_output
    }
    foreach load $loads {
        if {[lindex $load 0] eq "partition"} {
            if {[string match u_xbar* $name]} {
                return crossbar_to_slice
            }
            return to_partition
        }
    }
    foreach load $loads {
        if {[lindex $load 0] eq "port"} {
            return output_port
        }
    }
    # A gate that synthesis named by number takes the module of most of its loads
    if {![string match *.* $name]} {
        set modules {}
        foreach load $loads {
            dict incr modules [lindex [split [lindex $load 1] .] 0]
        }
        set name ""
        set most 0
        dict for {module count} $modules {
            if {$count > $most} {
                set name $module
                set most $count
            }
        }
    }
    if {[string match u_xbar* $name]} {
        return crossbar
    }
    if {[regexp {^g_lane\[[0-9]+\]\.u_arbiter} $name] || [string match g_response* $name]} {
        return arbiter_grant
    }
    if {[regexp {^g_lane} $name]} {
        return response_lane
    }
    if {[string match g_port* $name]} {
        return lookup_port
    }
    if {[string match spare_* $name]} {
        return spare
    }
    if {[regexp {^(rt_|u_regs|u_copy|u_format|u_parse|u_bridge|u_ahb)} $name]} {
        return [regsub {^(rt)_.*} [regsub {\..*} $name {}] {retire}]
    }
    return other
}

# Group every repair buffer under its root net
set roots {}
foreach inst [$block getInsts] {
    if {![is_repair $inst]} {
        continue
    }
    set root [root_net $inst]
    if {$root eq "NULL"} {
        error "$kind buffer [$inst getName] has no root net"
    }
    dict lappend roots [$root getId] $inst
}

# The partitions' outlines, for the nets whose trees reach into or across them
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Measure each root net's tree and add it to its class
set rows {}
set output [open $build/${kind}_buffers.tsv w]
puts $output [join {class root driver buffers limits loads hpwl_um at_block} \t]
foreach id [dict keys $roots] {
    set net [odb::dbNet_getNet $block $id]
    set buffers [dict get $roots $id]
    set loads [tree_loads $net]
    lassign [net_driver $net] driver_kind term
    if {$driver_kind eq "iterm"} {
        set driver [[$term getInst] getName]/[[$term getMTerm] getName]
        lassign [centre [$term getInst]] x0 y0
    } else {
        set driver [$term getName]
        set box [$term getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
    }
    set xs [list $x0]
    set ys [list $y0]
    foreach load $loads {
        lappend xs [lindex $load 2]
        lappend ys [lindex $load 3]
    }
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set class [expr {$kind eq "repair" ? [net_class $net $loads] : [placement_class $net $loads $hpwl]}]
    set over 0
    foreach box $blocks {
        lassign $box bx0 by0 bx1 by1
        if {[tcl::mathfunc::max {*}$xs] > $bx0 && [tcl::mathfunc::min {*}$xs] < $bx1
            && [tcl::mathfunc::max {*}$ys] > $by0 && [tcl::mathfunc::min {*}$ys] < $by1} {
            set over 1
        }
    }
    foreach load $loads {
        if {[lindex $load 0] eq "partition"} {
            set over 1
        }
    }
    set kinds {}
    foreach inst $buffers {
        if {[is_tie_copy $inst]} {
            set limit tie
        } elseif {![regexp {^([a-z_]+)[0-9]+$} [$inst getName] -> limit]} {
            error "$kind buffer [$inst getName] has no repair name"
        }
        dict incr kinds $limit
    }
    puts $output [join [list $class [$net getName] $driver [llength $buffers] $kinds [llength $loads] [format %.1f $hpwl] $over] \t]
    dict lappend rows $class [list [llength $buffers] [llength $loads] $hpwl $kinds $over]
}
close $output

proc median {values} {
    set values [lsort -real $values]
    if {![llength $values]} {
        return 0
    }
    return [lindex $values [expr {[llength $values] / 2}]]
}

# One line a class: nets, buffers, the middle and largest load count and length, and the limits named
set report $build/${kind}_buffers.txt
set handle [open $report w]
puts $handle "[string totitle $kind] buffers of $level by root net, from $build/$checkpoint.odb"
puts $handle [format "%-18s %6s %8s %9s %9s %9s %9s %9s  %s" class nets buffers loads_mid loads_max hpwl_mid hpwl_max at_block limits]
set total 0
foreach class [lsort [dict keys $rows]] {
    set items [dict get $rows $class]
    set count 0
    set limits {}
    foreach item $items {
        incr count [lindex $item 0]
        dict for {limit n} [lindex $item 3] {
            dict incr limits $limit $n
        }
    }
    incr total $count
    set loads [lmap item $items {lindex $item 1}]
    set lengths [lmap item $items {lindex $item 2}]
    set at_block [tcl::mathop::+ 0 {*}[lmap item $items {lindex $item 4}]]
    puts $handle [format "%-18s %6d %8d %9d %9d %9.1f %9.1f %9d  %s" $class [llength $items] $count \
        [median $loads] [tcl::mathfunc::max {*}$loads] [median $lengths] [tcl::mathfunc::max {*}$lengths] $at_block $limits]
}
puts $handle "total $total $kind buffers on [dict size $roots] root nets; at_block counts the nets whose tree reaches into or across a partition"
close $handle
puts "$kind buffers: $total on [dict size $roots] root nets, written to $report"
