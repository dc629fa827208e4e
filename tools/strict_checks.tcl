# Strict setup checks

# Run the flow's checks, in which any dropped constraint or open endpoint stops the router
source flow/check_setup.tcl

# End on the clock and constraint checks alone, since slack is judged later
check_run {clocked timed}
