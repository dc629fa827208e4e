# Synthesis of one level

# Take the module, the output folder and the RTL folder
lassign $argv level out sources
if {$sources eq ""} {
    set sources rtl
}
set platform $::env(FLOW_HOME)/platforms/asap7
set corner SS

# Size for at most 4 threads
set_thread_count 4

# Read the slow corner in three threshold flavors, RVT first for the units
foreach vt {RVT LVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# Add the level's memories last
set memories [dict get {
    atc_slice   {fakeram_256x128 fakeregfile_64x64}
    atc_tracker {fakeram_32x46}
    atc_top     {}
} $level]
foreach memory $memories {
    read_liberty $platform/lib/NLDM/$memory.lib
}

# Read the technology and cell views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
    read_lef $platform/lef/$memory.lef
}
source $platform/setRC.tcl

# Bar small-drive cells, flops without a scan twin, latches and asynchronous flops.
# Scan flops are swapped in after the floorplan, so plain QN flops are mapped here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register of the source, with its own polarity, for the equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL; the top sees its partitions as black boxes
set options [list -top $level]
if {$level eq "atc_top"} {
    lappend options -blackbox atc_slice -blackbox atc_tracker
}
read_rtl {*}$options [glob $sources/*.v]
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Build
file mkdir $out/stages
synthesize -effort high -stages $out/stages

# Report and write
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_estimate > $out/synth_estimate.txt
write_netlist $out/synth.v
