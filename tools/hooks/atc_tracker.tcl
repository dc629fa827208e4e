# Settings of the tracker that name laypnr's own options. flow/atc_tracker.tcl sources this file in every stage.

# Hold repair on extracted wires pads only the ends that miss the margin, and keeps nothing more in hand at
# those that meet it
set hold_repair_args {-hold_missed_only}
