# Scan flop swap

set checkpoint 3_taps
source flow/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# Hold a scan input on its own flop's output until the chains are stitched, so that no endpoint is left open
proc park_scan_input {flop} {
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create [$flop getBlock] "[$flop getName].qn"]
        [$flop findITerm QN] connect $output
    }
    [$flop findITerm SI] connect $output
}

# Replace each plain flop by the scan flop of the same drive and threshold.
# The flop cannot change master in place because the scan flop has two more pins.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] "${name}.scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan rename $name
    park_scan_input $scan
    incr swapped
}
global_connect
puts "scan swap: $swapped flops"

# Stop on any plain flop left
set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        puts "plain flop left: [$inst getName]"
        incr left
    }
}
if {$left} {
    error "$left plain flops left after the scan swap"
}

write_db $build/4_scan_swap.odb
