# ----------------------------------------------------------------------
# tssb_slice-lanes2.layout.toml    Layout files of the two-lane slice
# ----------------------------------------------------------------------

[files]
synth = "build/synth_lanes2/tssb_slice.v"
def   = "build/flow_lanes2/6_final.def"
gds   = "build/flow_lanes2/6_final.gds"
