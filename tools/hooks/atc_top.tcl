# Settings of the top that name laypnr's own commands and options. flow/atc_top.tcl sources this file in every
# stage; the floorplan stage calls router_settings once, and the database keeps what it sets.

# laypnr's repair buffers nets that run into or over hardened blocks to sharpen their edges against
# crosstalk (RSZ-9972: 9,315 nets at the top's global routing in release 1.0, 9,154 load_slew buffers).
# No limit of this project asks for it: sign-off times without crosstalk and holds every pin to the
# libraries' slew and capacitance limits, which repair_design still keeps.
proc router_settings {} {
    set_signoff_parts -noise_cures 0
}

# Hold repair on extracted wires pads only the ends that miss the margin, and keeps nothing more in hand at
# those that meet it
set hold_repair_args {-hold_missed_only}
