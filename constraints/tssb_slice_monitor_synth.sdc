# ======================================================================
# tssb_slice_monitor_synth.sdc    Synthesis constraints of the monitor ECO
# ======================================================================

source [file join [file dirname [info script]] tssb_slice_func.sdc]

# The monitor's cells are placed among locked ones and start at RVT, so
# its own paths are synthesized to 60% of the clock period, which builds
# their adders with carry networks in place of ripple chains.
set monitor_registers [get_cells u_error_power_monitor_*]
set_max_delay 400 -from $monitor_registers -to $monitor_registers
