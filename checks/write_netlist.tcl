# ======================================================================
# write_netlist.tcl    Verilog netlist of a layout database
# ======================================================================

read_db $::env(NETLIST_DB)

# Taps and fillers carry no logic and have no simulation model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
