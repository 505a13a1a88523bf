# ======================================================================
# monitor_options.tcl    Layout tool options of the monitor ECO
# ======================================================================

source [file join [file dirname [info script]] layout_options.tcl]

# The monitor ECO repairs only its own cells, whose area is small against
# the slice's: repair runs at high effort, may rebuild their logic, and
# prices 1% of period at 30% of area.
dict set ::tool_options "monitor setup effort" {set_opt_config -effort high -area_per_period 30}

# Repair would otherwise move old cells for shorter wires, place a crowded
# region again and touch the clock tree; the ECO moves no old cell.
dict set ::tool_options "monitor repair_timing -setup" {-skip_cell_moves -skip_placing_again}
dict set ::tool_options "monitor repair_timing -hold" {-hold_missed_only -skip_cell_moves -skip_placing_again}

# The router routes these nets first and has them give way last; the
# monitor's route stages pass every net that already has wire.
dict set ::tool_options "monitor detailed_route nets kept" {-first_nets}
