# Metal-only ECO check

set level $::env(LEVEL)
source flow/$level.tcl
set limit 30

# Write the start layout's cells and connections, when asked, for a later session to compare with.
# This build of the tools holds one database a session.
proc net_name {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}
if {[info exists ::env(DUMP)]} {
    read_db $::env(BEFORE)
    set dump [open $::env(DUMP) w]
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            lappend pins [[$iterm getMTerm] getName] [net_name $iterm]
        }
        puts $dump [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    }
    close $dump
    puts "check_eco: wrote the cells of $::env(BEFORE)"
    exit 0
}

set before {}
set listing [open $::env(BEFORE_DUMP)]
while {[gets $listing line] >= 0} {
    dict set before [lindex $line 0] [lrange $line 1 end]
}
close $listing
read_db $::env(AFTER)
set after [ord::get_db_block]
set dbu [$after getDbUnitsPerMicron]
puts "check_eco: $level, [dict size $before] cells before and [llength [$after getInsts]] after"

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "check_eco: FAIL $message"
}

proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Compare every cell: the same master, place and orientation, fill and taps included
set before_count [dict size $before]
set after_count [llength [$after getInsts]]
if {$before_count != $after_count} {
    fail "cell count changed from $before_count to $after_count"
}
set changed_cells {}
foreach inst [$after getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        fail "cell $name was added"
        continue
    }
    lassign [dict get $before $name] master location orient pins
    if {$master ne [[$inst getMaster] getName]} {
        fail "cell $name changed from $master to [[$inst getMaster] getName]"
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        fail "cell $name moved from $location $orient to [$inst getLocation] [$inst getOrient]"
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set old_net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
        if {$old_net ne [net_name $iterm]} {
            dict lappend changed_cells $name $pin
        }
    }
}

# Sort the rewired cells: spare gates put to use, spare flops put to use, and pins of other cells
set gates {}
set flops {}
foreach {name pins} $changed_cells {
    set inst [$after findInst $name]
    set master [[$inst getMaster] getName]
    if {[string match spare_* $name]} {
        if {[string match SDFH* $master]} {
            lappend flops $inst
        } elseif {[net_name [$inst findITerm Y]] ne ""} {
            lappend gates $inst
        } else {
            fail "spare $name ($master) changed pins [join $pins] but drives nothing"
        }
        continue
    }

    # Only a register's data or scan input, a macro's input, or the input of an output port's buffer may move
    # to another net
    set port_buffer 0
    if {[regexp {^BUF} $master]} {
        set output [[$inst findITerm Y] getNet]
        set port_buffer [expr {$output ne "NULL" && [llength [$output getBTerms]] > 0}]
    }
    set macro [[$inst getMaster] isBlock]
    foreach pin $pins {
        set input [expr {[[$inst findITerm $pin] getIoType] eq "INPUT"}]
        if {!([string match SDF* $master] && $pin in {D SI}) && !($port_buffer && $pin eq "A") && !($macro && $input)} {
            fail "pin $name/$pin ($master) moved from [dict get [lindex [dict get $before $name] 3] $pin] to [net_name [$inst findITerm $pin]]"
        } else {
            puts "check_eco: $name/$pin now on [net_name [$inst findITerm $pin]]"
        }
    }
}
set count [expr {[llength $gates] + [llength $flops]}]
puts "check_eco: [llength $gates] spare gates and [llength $flops] spare flops in use, [llength [dict keys $changed_cells]] cells rewired"
if {$count > $limit} {
    fail "$count spare cells in use, more than $limit"
}

# Trace a net back through buffers to the flop or port that drives it
proc source_of {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {[string match SDF* [[$driver getMaster] getName]]} {
            return [list flop $driver]
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

# Number each scan chain by walking it from its scan input port. Each stage must feed exactly one scan input,
# through buffers at most, or the chain forks.
set chain_of {}
foreach bterm [$after getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} {
        continue
    }
    set frontier [list [list [$bterm getNet] [$bterm getName]]]
    set successors {}
    while {[llength $frontier]} {
        lassign [lindex $frontier 0] net owner
        set frontier [lrange $frontier 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
                dict lappend successors $owner [$inst getName]
                if {[llength [dict get $successors $owner]] > 1} {
                    fail "scan chain [$bterm getName] forks after $owner into [join [dict get $successors $owner] { and }]"
                }
                if {![dict exists $chain_of [$inst getName]]} {
                    dict set chain_of [$inst getName] [$bterm getName]
                    lappend frontier [list [[$inst findITerm QN] getNet] [$inst getName]]
                }
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend frontier [list [$output getNet] $owner]
                    }
                }
            }
        }
    }
}
puts "check_eco: [dict size $chain_of] flops on scan chains"

# Find the clock tree leaves that reach flops through buffers from a root net
proc clock_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|CLK)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [$master getName]]} {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    return {}
}

# Hold every spare flop in use to the nearest clock leaf and the nearest chain
foreach flop $flops {
    set name [$flop getName]
    set clock [[$flop findITerm CLK] getNet]
    set root $clock
    while {1} {
        set driver ""
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CLK)} [[$driver getMaster] getName]]} {
            break
        }
        set root [[$driver findITerm A] getNet]
    }
    set nearest ""
    set nearest_distance 1e9
    foreach leaf [clock_leaves $root] {
        set d [distance [driver_place $leaf] [centre $flop]]
        if {$d < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $d
        }
    }
    if {$nearest ne $clock} {
        fail "$name is clocked from [$clock getName], not the nearest leaf [expr {$nearest eq {} ? {(none)} : [$nearest getName]}]"
    } else {
        puts "check_eco: $name on clock leaf [$clock getName], [format %.1f $nearest_distance] um from its driver"
    }

    if {![dict exists $chain_of $name]} {
        fail "$name is on no scan chain"
        continue
    }
    # The nearest scan flop of the same clock, since a chain crosses clocks only through a lockup latch
    set domain {}
    foreach leaf [clock_leaves $root] {
        dict set domain [$leaf getName] 1
    }
    set closest ""
    set closest_distance 1e9
    foreach {other chain} $chain_of {
        if {$other eq $name || [string match spare_* $other]} {
            continue
        }
        set clock_net [[[$after findInst $other] findITerm CLK] getNet]
        if {$clock_net eq "NULL" || ![dict exists $domain [$clock_net getName]]} {
            continue
        }
        set d [distance [centre [$after findInst $other]] [centre $flop]]
        if {$d < $closest_distance} {
            set closest $other
            set closest_distance $d
        }
    }
    set previous [source_of [[$flop findITerm SI] getNet]]
    if {$closest eq ""} {
        fail "$name has no scan flop of its clock to be stitched beside"
        continue
    }
    if {[dict get $chain_of $name] ne [dict get $chain_of $closest]} {
        fail "$name is on chain [dict get $chain_of $name], the nearest scan flop of its clock $closest on [dict get $chain_of $closest]"
    } else {
        set previous_name [expr {[lindex $previous 0] eq "flop" ? [[lindex $previous 1] getName] : [lindex $previous end]}]
        puts "check_eco: $name on chain [dict get $chain_of $name] after $previous_name, with the nearest scan flop of its clock $closest"
    }
}

if {$failures} {
    puts "check_eco: $level FAILED, $failures faults"
    exit 1
}
puts "check_eco: $level passed, $count spare cells in use of at most $limit"
