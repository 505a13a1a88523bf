# ----------------------------------------------------------------------
# tssb_slice_monitor-lanes2.layout.toml    Layout files of the monitor ECO
# ----------------------------------------------------------------------

# Paths count from the patched copy of the sources (build/monitor/src),
# from which this sign-off runs. The layout is the last stage of the ECO.
patience = 3

[files]
synth = "../synth/tssb_slice.v"
def   = "../eco/$final.def"
gds   = "../eco/$final.gds"

# ======================================================================
# Power
# ======================================================================

# The ECO leaves the grid as routed, so the feed points are those of the
# two-lane slice (Specification, section 7), written by flow/bump_sources.py
# from the routed DEF; make check-monitor-sources compares them with the
# ECO's DEF.
[power]
workload = "test=workload"
# VDD: 12 bumps, 84 points
sources.VDD = [
    ["M9", 17.580, 29.500],
    ["M9", 17.580, 35.500],
    ["M9", 17.580, 41.500],
    ["M9", 11.580, 29.500],
    ["M9", 11.580, 35.500],
    ["M9", 11.580, 41.500],
    ["M9", 5.580, 29.500],
    ["M9", 5.580, 35.500],
    ["M9", 5.580, 41.500],
    ["M9", 17.580, 79.500],
    ["M9", 17.580, 85.500],
    ["M9", 17.580, 91.500],
    ["M9", 11.580, 79.500],
    ["M9", 11.580, 85.500],
    ["M9", 11.580, 91.500],
    ["M9", 5.580, 79.500],
    ["M9", 5.580, 85.500],
    ["M9", 5.580, 91.500],
    ["M9", 17.580, 129.500],
    ["M9", 17.580, 135.500],
    ["M9", 17.580, 141.500],
    ["M9", 11.580, 129.500],
    ["M9", 11.580, 135.500],
    ["M9", 11.580, 141.500],
    ["M9", 5.580, 129.500],
    ["M9", 5.580, 135.500],
    ["M9", 5.580, 141.500],
    ["M9", 65.580, 29.500],
    ["M9", 65.580, 35.500],
    ["M9", 65.580, 41.500],
    ["M9", 59.580, 29.500],
    ["M9", 59.580, 35.500],
    ["M9", 59.580, 41.500],
    ["M9", 65.580, 79.500],
    ["M9", 65.580, 85.500],
    ["M9", 65.580, 91.500],
    ["M9", 59.580, 79.500],
    ["M9", 59.580, 85.500],
    ["M9", 59.580, 91.500],
    ["M9", 65.580, 129.500],
    ["M9", 65.580, 135.500],
    ["M9", 65.580, 141.500],
    ["M9", 59.580, 129.500],
    ["M9", 59.580, 135.500],
    ["M9", 59.580, 141.500],
    ["M9", 113.580, 29.500],
    ["M9", 113.580, 35.500],
    ["M9", 113.580, 41.500],
    ["M9", 107.580, 29.500],
    ["M9", 107.580, 35.500],
    ["M9", 107.580, 41.500],
    ["M9", 113.580, 79.500],
    ["M9", 113.580, 85.500],
    ["M9", 113.580, 91.500],
    ["M9", 107.580, 79.500],
    ["M9", 107.580, 85.500],
    ["M9", 107.580, 91.500],
    ["M9", 113.580, 129.500],
    ["M9", 113.580, 135.500],
    ["M9", 113.580, 141.500],
    ["M9", 107.580, 129.500],
    ["M9", 107.580, 135.500],
    ["M9", 107.580, 141.500],
    ["M9", 167.580, 29.500],
    ["M9", 167.580, 35.500],
    ["M9", 167.580, 41.500],
    ["M9", 161.580, 29.500],
    ["M9", 161.580, 35.500],
    ["M9", 161.580, 41.500],
    ["M9", 155.580, 29.500],
    ["M9", 155.580, 35.500],
    ["M9", 155.580, 41.500],
    ["M9", 215.580, 29.500],
    ["M9", 215.580, 35.500],
    ["M9", 215.580, 41.500],
    ["M9", 209.580, 29.500],
    ["M9", 209.580, 35.500],
    ["M9", 209.580, 41.500],
    ["M9", 263.580, 29.500],
    ["M9", 263.580, 35.500],
    ["M9", 263.580, 41.500],
    ["M9", 257.580, 29.500],
    ["M9", 257.580, 35.500],
    ["M9", 257.580, 41.500],
]
# VSS: 16 bumps, 114 points
sources.VSS = [
    ["M9", 38.580, 4.500],
    ["M9", 38.580, 10.500],
    ["M9", 38.580, 16.500],
    ["M9", 32.580, 4.500],
    ["M9", 32.580, 10.500],
    ["M9", 32.580, 16.500],
    ["M9", 38.580, 54.500],
    ["M9", 38.580, 60.500],
    ["M9", 38.580, 66.500],
    ["M9", 32.580, 54.500],
    ["M9", 32.580, 60.500],
    ["M9", 32.580, 66.500],
    ["M9", 38.580, 104.500],
    ["M9", 38.580, 110.500],
    ["M9", 38.580, 116.500],
    ["M9", 32.580, 104.500],
    ["M9", 32.580, 110.500],
    ["M9", 32.580, 116.500],
    ["M9", 38.580, 154.500],
    ["M9", 38.580, 160.500],
    ["M9", 38.580, 166.500],
    ["M9", 32.580, 154.500],
    ["M9", 32.580, 160.500],
    ["M9", 32.580, 166.500],
    ["M9", 92.580, 4.500],
    ["M9", 92.580, 10.500],
    ["M9", 92.580, 16.500],
    ["M9", 86.580, 4.500],
    ["M9", 86.580, 10.500],
    ["M9", 86.580, 16.500],
    ["M9", 80.580, 4.500],
    ["M9", 80.580, 10.500],
    ["M9", 80.580, 16.500],
    ["M9", 92.580, 54.500],
    ["M9", 92.580, 60.500],
    ["M9", 92.580, 66.500],
    ["M9", 86.580, 54.500],
    ["M9", 86.580, 60.500],
    ["M9", 86.580, 66.500],
    ["M9", 80.580, 54.500],
    ["M9", 80.580, 60.500],
    ["M9", 80.580, 66.500],
    ["M9", 92.580, 104.500],
    ["M9", 92.580, 110.500],
    ["M9", 92.580, 116.500],
    ["M9", 86.580, 104.500],
    ["M9", 86.580, 110.500],
    ["M9", 86.580, 116.500],
    ["M9", 80.580, 104.500],
    ["M9", 80.580, 110.500],
    ["M9", 80.580, 116.500],
    ["M9", 92.580, 154.500],
    ["M9", 92.580, 160.500],
    ["M9", 92.580, 166.500],
    ["M9", 86.580, 154.500],
    ["M9", 86.580, 160.500],
    ["M9", 86.580, 166.500],
    ["M9", 80.580, 154.500],
    ["M9", 80.580, 160.500],
    ["M9", 80.580, 166.500],
    ["M9", 140.580, 4.500],
    ["M9", 140.580, 10.500],
    ["M9", 140.580, 16.500],
    ["M9", 134.580, 4.500],
    ["M9", 134.580, 10.500],
    ["M9", 134.580, 16.500],
    ["M9", 140.580, 54.500],
    ["M9", 140.580, 60.500],
    ["M9", 140.580, 66.500],
    ["M9", 134.580, 54.500],
    ["M9", 134.580, 60.500],
    ["M9", 134.580, 66.500],
    ["M9", 140.580, 104.500],
    ["M9", 140.580, 110.500],
    ["M9", 140.580, 116.500],
    ["M9", 134.580, 104.500],
    ["M9", 134.580, 110.500],
    ["M9", 134.580, 116.500],
    ["M9", 140.580, 154.500],
    ["M9", 140.580, 160.500],
    ["M9", 140.580, 166.500],
    ["M9", 134.580, 154.500],
    ["M9", 134.580, 160.500],
    ["M9", 134.580, 166.500],
    ["M9", 188.580, 4.500],
    ["M9", 188.580, 10.500],
    ["M9", 188.580, 16.500],
    ["M9", 182.580, 4.500],
    ["M9", 182.580, 10.500],
    ["M9", 182.580, 16.500],
    ["M9", 188.580, 54.500],
    ["M9", 188.580, 60.500],
    ["M9", 188.580, 66.500],
    ["M9", 182.580, 54.500],
    ["M9", 182.580, 60.500],
    ["M9", 182.580, 66.500],
    ["M9", 242.580, 4.500],
    ["M9", 242.580, 10.500],
    ["M9", 242.580, 16.500],
    ["M9", 236.580, 4.500],
    ["M9", 236.580, 10.500],
    ["M9", 236.580, 16.500],
    ["M9", 230.580, 4.500],
    ["M9", 230.580, 10.500],
    ["M9", 230.580, 16.500],
    ["M9", 242.580, 54.500],
    ["M9", 242.580, 60.500],
    ["M9", 242.580, 66.500],
    ["M9", 236.580, 54.500],
    ["M9", 236.580, 60.500],
    ["M9", 236.580, 66.500],
    ["M9", 230.580, 54.500],
    ["M9", 230.580, 60.500],
    ["M9", 230.580, 66.500],
]
