# ======================================================================
# layout_options.tcl    Layout tool options beyond OpenROAD's
# ======================================================================

# The tree builder spends skew on data paths unless bounded, which moves
# the port registers off the mean arrival.
dict set ::tool_options clock_tree_synthesis [list -max_skew $::clock_skew_limit]

# Nets of ports under case analysis (scan_en) are left unbuffered unless
# asked for, and the clock tree moved the clock gates that scan_en reaches.
dict set ::tool_options repair_design {-case_ports}

# Hold repair pads ends that already meet the margin unless told not to
# (about a quarter of its buffers behind the tree, some on macro inputs
# with 15 ps in hand); the flow's margins are then the hold it keeps.
dict set ::tool_options "repair_timing -hold" {-hold_missed_only}
