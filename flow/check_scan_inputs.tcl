# Scan inputs and scan enable of a routed level

set level $::env(LEVEL)
set build $::env(BUILD)
read_db $build/11_finish.odb
set block [ord::get_db_block]
set faults 0
puts "scan inputs: $build/11_finish.odb"

# Report a fault and go on
proc fault {text} {
    puts "scan inputs: fail, $text"
    incr ::faults
}

# List the loads of a net as instance and pin, looking through buffers and inverters
proc loads_of {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[loads_of $output]
            }
            continue
        }
        lappend found [list $inst [[$term getMTerm] getName]]
    }
    return $found
}

# Tell whether a net follows a port through buffers and an even number of inverters alone
proc driven_from_port {net port} {
    set inverted 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return [expr {!$inverted}]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        if {[string match INV* [[$driver getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
}

# At the top, every partition's scan enable comes from the scan_en port
set partitions 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm scan_en] eq "NULL"} {
        continue
    }
    incr partitions
    set net [[$inst findITerm scan_en] getNet]
    if {$net eq "NULL" || ![driven_from_port $net scan_en]} {
        fault "[$inst getName]/scan_en is not driven from the scan_en port through buffers"
    }
}

# In a partition, every scan input reaches only scan inputs of scan flops whose scan enable is the scan_en port
set inputs 0
set flops 0
if {$partitions == 0} {
    foreach bterm [$block getBTerms] {
        if {![string match {scan_in*} [$bterm getName]]} {
            continue
        }
        incr inputs
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            fault "[$bterm getName] drives nothing"
            continue
        }
        set loads [loads_of $net]
        if {[llength $loads] == 0} {
            fault "[$bterm getName] reaches no flop"
        }
        foreach load $loads {
            lassign $load inst pin
            set master [[$inst getMaster] getName]
            if {![string match SDF* $master] || $pin ne "SI"} {
                fault "[$bterm getName] reaches [$inst getName]/$pin ($master)"
                continue
            }
            set enable [[$inst findITerm SE] getNet]
            if {$enable eq "NULL" || ![driven_from_port $enable scan_en]} {
                fault "[$bterm getName] reaches [$inst getName], whose SE is not the scan_en port"
                continue
            }
            incr flops
        }
    }
    if {$inputs == 0} {
        fault "no scan_in port"
    }
}

if {$faults} {
    error "$faults faults in the scan inputs of $level"
}
if {$partitions} {
    puts "scan inputs: pass, $partitions partitions take scan_en from the port through buffers"
} else {
    puts "scan inputs: pass, $inputs scan inputs reach only the SI pins of $flops scan flops enabled by scan_en"
}
