# Stage session

set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings.tcl
set_thread_count 4

# Memories and partitions of each level
set memories [dict get {
    atc_slice   {fakeram_256x128 fakeregfile_64x64}
    atc_tracker {fakeram_32x46}
    atc_top     {}
} $level]
set partitions [dict get {
    atc_slice   {}
    atc_tracker {}
    atc_top     {atc_slice slice atc_tracker tracker}
} $level]

# Read one corner, the slow one unless the stage names another. A repair stage reads the slow and the fast
# corner together, so that hold is mended where it is tightest.
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set corners [list $corner]
if {[info exists repair_corners]} {
    set corners $repair_corners
    define_corners {*}$corners
}
foreach scene $corners {
    set option {}
    if {[llength $corners] > 1} {
        set option [list -corner $scene]
    }
    foreach vt {RVT LVT SLVT} {
        foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${scene}_nldm_$date.lib.gz
        }
        read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${scene}_nldm_220123.lib
    }
    foreach memory $memories {
        read_liberty {*}$option $platform/lib/NLDM/$memory.lib
    }

    # Partitions' timing views: the placed ones until the top builds its clock tree, the routed ones after.
    # The ECO stage reads the routed views of the A build that it starts from.
    foreach {partition folder} $partitions {
        if {[info exists routed_partitions]} {
            set views_root [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build"}]
            read_liberty {*}$option $views_root/$folder/views/$partition.$scene.lib
        } else {
            read_liberty {*}$option build/$folder/$partition.$scene.lib
        }
    }
}

# Keep repair to the cells that synthesis may use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

if {![info exists constraints]} {
    set constraints constraints/$level.func.sdc
}
# Open the previous checkpoint, if the stage has one. A stage that times extracted wires reads the constraints
# itself once they are extracted, as sign-off does, because the port budgets count from the mean clock arrival
# as it stands when they are read.
if {[info exists checkpoint]} {
    read_db $build/$checkpoint.odb
    if {![info exists constraints_after_extraction]} {
        read_sdc $constraints
    }
    source $platform/setRC.tcl
}

# Repair setup with the level's margin. Setup repair is kept off the trees of ports that both modes hold
# constant, where the level names them: no path through them is timed, yet repair rebuilt the slice's scan
# enable tree with 218 inverters and buffers.
proc repair_setup {} {
    set nets {}
    if {[info exists ::constant_ports]} {
        foreach port $::constant_ports {
            set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
            while {[llength $pending]} {
                set pending [lassign $pending net]
                lappend nets [get_nets [$net getName]]
                foreach term [$net getITerms] {
                    set inst [$term getInst]
                    if {[$term isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                        lappend pending [[$inst findITerm Y] getNet]
                    }
                }
            }
        }
        set_dont_touch $nets
    }
    repair_timing -setup -setup_margin $::setup_margin -repair_tns 100
    if {[llength $nets]} {
        unset_dont_touch $nets
    }
}

# Swap the delay cells on scan links for buffers, since the scan shift check traces chains through buffers and
# inverters by name. Holding the links' nets during the repair left some delay cells on them, put in at the
# driver's side.
proc buffer_scan_links {} {
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set swapped 0

    # Collect the nets into scan inputs of flops and partitions, and into scan outputs
    set ends {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            set pin [[$term getMTerm] getName]
            if {($pin eq "SI" && [string match SDF* [[$inst getMaster] getName]])
                || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
                lappend ends [$term getNet]
            }
        }
    }
    foreach port [[ord::get_db_block] getBTerms] {
        if {[string match scan_out* [$port getName]]} {
            lappend ends [$port getNet]
        }
    }

    # Walk up from each through buffers to the flop or port that drives the link
    foreach net $ends {
        while {$net ne "NULL"} {
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
                break
            }
            if {[string match HB* [[$driver getMaster] getName]]} {
                $driver swapMaster $buffer
                incr swapped
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    puts "scan links: $swapped delay cells swapped for buffers"
}
