# ======================================================================
# monitor_clock_limits.toml    Clock arrival change allowed by the ECO
# ======================================================================

[clock_arrival]

# The new branch buffer loads an ungated node of the released tree, so
# every sink below that node arrives a little later. Release 2.0 keeps
# 6.7 ps of hold at FF and 6.7 ps of the dm_upper_valid output budget at
# SS, and a moved clock takes from either one for one. The two ends of a
# path can move in opposite directions, so each sink may move by at most
# half of that margin. The SS change bounds the FF change.
largest_change_ps = 3.3

# Registers that launch the symbol outputs, whose budget has no other
# end in the slice
port_registers = ["u_output_stage_*.dm_*"]
