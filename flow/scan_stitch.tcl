# Scan stitching by location

set checkpoint 6_global_place
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back through clock gates to its port
proc clock_root {term} {
    set net [$term getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm CLK] getNet]
    }
    return ""
}

# Group the scan flops by clock, each synchronizer pair as one unit so that its first stage feeds only the second
set units {}
set pairs {}
foreach inst [$block getInsts] {
    if {[string match */u_second [$inst getName]] || [string match *.u_second [$inst getName]]} {
        dict set pairs [string range [$inst getName] 0 end-6] $inst
    }
}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[string match *u_second $name]} {
        continue
    }
    set members [list $inst]
    if {[string match *u_first $name] && [dict exists $pairs [string range $name 0 end-5]]} {
        lappend members [dict get $pairs [string range $name 0 end-5]]
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "scan flop $name has no clock from a port"
    }
    lassign [$inst getLocation] x y
    dict lappend units $clock [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $members]
}

# Tell whether a net reaches a partition pin, through any buffers that placement put on it
proc reaches_partition {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            return 1
        }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_partition [$out getNet]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Give each clock its chain ports; at the top, chains that feed a partition are passed over
set free {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match {scan_in\[*\]} $name]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || ![reaches_partition $net]} {
        lappend free [string range $name 8 end-1]
    }
}
set free [lsort -integer $free]
set ports {}
dict for {clock count} $chain_count {
    if {$clock eq "hclk"} {
        dict set ports $clock [lrange $free end-[expr {$count - 1}] end]
        set free [lrange $free 0 end-$count]
    }
}
dict for {clock count} $chain_count {
    if {$clock ne "hclk"} {
        dict set ports $clock [lrange $free 0 [expr {$count - 1}]]
        set free [lrange $free $count end]
    }
}

# Connect a scan input, dropping the parked loop or tie it had
proc attach {term net} {
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
    $term connect $net
}

# Drop a net that drives nothing any more, with a tie or buffer that only fed it
proc drop_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    if {$driver ne "" && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        drop_unread $input
    }
    odb::dbNet_destroy $net
}

# Cut each clock's flops into chains of equal length by x, and order each chain along rows in alternate directions
set report [open $build/scan_chains.txt w]
dict for {clock list} $units {
    set bits [dict get $ports $clock]
    set count [llength $bits]
    if {$count != [dict get $chain_count $clock]} {
        error "clock $clock needs [dict get $chain_count $clock] free scan ports, found $count"
    }
    set list [lsort -real -index 0 $list]
    set total [llength $list]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set ordered {}
        foreach unit [lrange $list $first $last] {
            lassign $unit x y members
            set band [expr {int($y / 5.0)}]
            set key [expr {$band % 2 ? -$x : $x}]
            lappend ordered [list $band $key $members]
        }
        set ordered [lsort -real -index 1 $ordered]
        set ordered [lsort -integer -index 0 $ordered]

        set bit [lindex $bits $chain]
        set input [$block findBTerm "scan_in\[$bit\]"]
        set previous [$input getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
            $input connect $previous
        }
        set length 0
        foreach unit $ordered {
            foreach flop [lindex $unit 2] {
                attach [$flop findITerm SI] $previous
                set previous [[$flop findITerm QN] getNet]
                incr length
            }
        }
        set output [$block findBTerm "scan_out\[$bit\]"]
        set old [$output getNet]
        if {$old ne "NULL"} {
            $output disconnect
            drop_unread $old
        }
        $output connect $previous
        puts $report "chain $bit $clock $length"
        puts "scan chain $bit on $clock: $length flops"
    }
}
close $report

write_db $build/7_scan_stitch.odb
