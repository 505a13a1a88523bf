# ----------------------------------------------------------------------
# tssb_slice-lanes1.layout.toml    Layout files of the one-lane slice
# ----------------------------------------------------------------------

[files]
synth = "build/synth_lanes1/tssb_slice.v"
def   = "$layout/$final.def"
gds   = "$layout/$final.gds"

# ======================================================================
# Coverage
# ======================================================================

# At LANES = 1 every mirror half is written before the combiner reads it,
# so no position of the table has a bypass delay. Two positions have one
# at LANES = 2.
[[coverage.exclude]]
module = "slot_sequencer"
text   = ["assign bypass_delay_table[p] = (bypass_delay(p) >= 0)"]
reason = "the arm is fixed by the lane count and never taken at LANES = 1, the configuration that sign-off builds"

# ======================================================================
# Power
# ======================================================================

# Each rail is fed at three points along every M9 strap under each of its
# 16 um bump pads (Specification, section 7). The points below are written
# by flow/bump_sources.py from the routed DEF; make check-sources compares
# them with the layout.
[power]
workload = "test=workload"
# VDD: 13 bumps, 93 points
sources.VDD = [
    ["M9", 11.580, 4.000],
    ["M9", 11.580, 10.000],
    ["M9", 11.580, 16.000],
    ["M9", 5.580, 4.000],
    ["M9", 5.580, 10.000],
    ["M9", 5.580, 16.000],
    ["M9", 11.580, 54.000],
    ["M9", 11.580, 60.000],
    ["M9", 11.580, 66.000],
    ["M9", 5.580, 54.000],
    ["M9", 5.580, 60.000],
    ["M9", 5.580, 66.000],
    ["M9", 11.580, 104.000],
    ["M9", 11.580, 110.000],
    ["M9", 11.580, 116.000],
    ["M9", 5.580, 104.000],
    ["M9", 5.580, 110.000],
    ["M9", 5.580, 116.000],
    ["M9", 65.580, 4.000],
    ["M9", 65.580, 10.000],
    ["M9", 65.580, 16.000],
    ["M9", 59.580, 4.000],
    ["M9", 59.580, 10.000],
    ["M9", 59.580, 16.000],
    ["M9", 53.580, 4.000],
    ["M9", 53.580, 10.000],
    ["M9", 53.580, 16.000],
    ["M9", 65.580, 54.000],
    ["M9", 65.580, 60.000],
    ["M9", 65.580, 66.000],
    ["M9", 59.580, 54.000],
    ["M9", 59.580, 60.000],
    ["M9", 59.580, 66.000],
    ["M9", 53.580, 54.000],
    ["M9", 53.580, 60.000],
    ["M9", 53.580, 66.000],
    ["M9", 65.580, 104.000],
    ["M9", 65.580, 110.000],
    ["M9", 65.580, 116.000],
    ["M9", 59.580, 104.000],
    ["M9", 59.580, 110.000],
    ["M9", 59.580, 116.000],
    ["M9", 53.580, 104.000],
    ["M9", 53.580, 110.000],
    ["M9", 53.580, 116.000],
    ["M9", 113.580, 4.000],
    ["M9", 113.580, 10.000],
    ["M9", 113.580, 16.000],
    ["M9", 107.580, 4.000],
    ["M9", 107.580, 10.000],
    ["M9", 107.580, 16.000],
    ["M9", 113.580, 54.000],
    ["M9", 113.580, 60.000],
    ["M9", 113.580, 66.000],
    ["M9", 107.580, 54.000],
    ["M9", 107.580, 60.000],
    ["M9", 107.580, 66.000],
    ["M9", 113.580, 104.000],
    ["M9", 113.580, 110.000],
    ["M9", 113.580, 116.000],
    ["M9", 107.580, 104.000],
    ["M9", 107.580, 110.000],
    ["M9", 107.580, 116.000],
    ["M9", 161.580, 4.000],
    ["M9", 161.580, 10.000],
    ["M9", 161.580, 16.000],
    ["M9", 155.580, 4.000],
    ["M9", 155.580, 10.000],
    ["M9", 155.580, 16.000],
    ["M9", 161.580, 54.000],
    ["M9", 161.580, 60.000],
    ["M9", 161.580, 66.000],
    ["M9", 155.580, 54.000],
    ["M9", 155.580, 60.000],
    ["M9", 155.580, 66.000],
    ["M9", 215.580, 4.000],
    ["M9", 215.580, 10.000],
    ["M9", 215.580, 16.000],
    ["M9", 209.580, 4.000],
    ["M9", 209.580, 10.000],
    ["M9", 209.580, 16.000],
    ["M9", 203.580, 4.000],
    ["M9", 203.580, 10.000],
    ["M9", 203.580, 16.000],
    ["M9", 215.580, 54.000],
    ["M9", 215.580, 60.000],
    ["M9", 215.580, 66.000],
    ["M9", 209.580, 54.000],
    ["M9", 209.580, 60.000],
    ["M9", 209.580, 66.000],
    ["M9", 203.580, 54.000],
    ["M9", 203.580, 60.000],
    ["M9", 203.580, 66.000],
]
# VSS: 11 bumps, 75 points
sources.VSS = [
    ["M9", 38.580, 29.000],
    ["M9", 38.580, 35.000],
    ["M9", 38.580, 41.000],
    ["M9", 32.580, 29.000],
    ["M9", 32.580, 35.000],
    ["M9", 32.580, 41.000],
    ["M9", 38.580, 79.000],
    ["M9", 38.580, 85.000],
    ["M9", 38.580, 91.000],
    ["M9", 32.580, 79.000],
    ["M9", 32.580, 85.000],
    ["M9", 32.580, 91.000],
    ["M9", 38.580, 129.000],
    ["M9", 38.580, 135.000],
    ["M9", 38.580, 141.000],
    ["M9", 32.580, 129.000],
    ["M9", 32.580, 135.000],
    ["M9", 32.580, 141.000],
    ["M9", 86.580, 29.000],
    ["M9", 86.580, 35.000],
    ["M9", 86.580, 41.000],
    ["M9", 80.580, 29.000],
    ["M9", 80.580, 35.000],
    ["M9", 80.580, 41.000],
    ["M9", 86.580, 79.000],
    ["M9", 86.580, 85.000],
    ["M9", 86.580, 91.000],
    ["M9", 80.580, 79.000],
    ["M9", 80.580, 85.000],
    ["M9", 80.580, 91.000],
    ["M9", 86.580, 129.000],
    ["M9", 86.580, 135.000],
    ["M9", 86.580, 141.000],
    ["M9", 80.580, 129.000],
    ["M9", 80.580, 135.000],
    ["M9", 80.580, 141.000],
    ["M9", 140.580, 29.000],
    ["M9", 140.580, 35.000],
    ["M9", 140.580, 41.000],
    ["M9", 134.580, 29.000],
    ["M9", 134.580, 35.000],
    ["M9", 134.580, 41.000],
    ["M9", 128.580, 29.000],
    ["M9", 128.580, 35.000],
    ["M9", 128.580, 41.000],
    ["M9", 140.580, 79.000],
    ["M9", 140.580, 85.000],
    ["M9", 140.580, 91.000],
    ["M9", 134.580, 79.000],
    ["M9", 134.580, 85.000],
    ["M9", 134.580, 91.000],
    ["M9", 128.580, 79.000],
    ["M9", 128.580, 85.000],
    ["M9", 128.580, 91.000],
    ["M9", 140.580, 129.000],
    ["M9", 140.580, 135.000],
    ["M9", 140.580, 141.000],
    ["M9", 134.580, 129.000],
    ["M9", 134.580, 135.000],
    ["M9", 134.580, 141.000],
    ["M9", 128.580, 129.000],
    ["M9", 128.580, 135.000],
    ["M9", 128.580, 141.000],
    ["M9", 188.580, 29.000],
    ["M9", 188.580, 35.000],
    ["M9", 188.580, 41.000],
    ["M9", 182.580, 29.000],
    ["M9", 182.580, 35.000],
    ["M9", 182.580, 41.000],
    ["M9", 236.580, 29.000],
    ["M9", 236.580, 35.000],
    ["M9", 236.580, 41.000],
    ["M9", 230.580, 29.000],
    ["M9", 230.580, 35.000],
    ["M9", 230.580, 41.000],
]
