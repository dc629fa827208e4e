# A level's settings, then those of a trial run outside the make flow (make trial), which override them
source flow/$::env(LEVEL).tcl
if {[info exists ::env(TRIAL_SETTINGS)] && $::env(TRIAL_SETTINGS) ne ""} {
    source $::env(TRIAL_SETTINGS)
}
