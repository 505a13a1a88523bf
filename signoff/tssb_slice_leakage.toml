# ----------------------------------------------------------------------
# tssb_slice_leakage.toml    Sign-off of the leakage recovery ECO
# ----------------------------------------------------------------------

# The ECO swaps LVT and SLVT cells to their higher-Vt twins on the routed
# slice, in a build folder of its own. It is judged by the same limits,
# modes and layout files as the slice of its lane count, on its own final
# stage. The two-lane slice is the default variant; the one-lane slice
# takes -D variant=-lanes1 with its design description and folders.
name    = "tssb_slice_leakage$variant"
include = [
    "signoff/tssb_slice.limits.toml",
    "signoff/tssb_slice.common.toml",
    "signoff/tssb_slice$variant.layout.toml",
    "signoff/tssb_slice_leakage$variant.goals.toml",
]
design  = "$design"

[vars]
variant = "-lanes2"
design  = "design.json"
final   = "7_2_leakage"
layout  = "build/eco"
routed  = "build/flow"

# ======================================================================
# Frozen
# ======================================================================

# A Vt swap keeps the cell's footprint and pin shapes, so no cell moves,
# the clock tree keeps its places and sinks, and no wire or via changes on
# any layer. The clock buffers may change their Vt, which the clock tree
# item counts as a change.
[frozen]
start  = "$routed/6_final.def"
keep   = ["ports", "logic", "placement", "clock_tree", "pins", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5",
          "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["clkbuf_*"]
reason = "the ECO may swap a clock buffer for its higher-Vt twin of the same footprint, a tree level at a time within 2 ps of added register spread (Specification, section 8); the placement and logic items still hold each buffer's place and connections, and the clocks check judges the tree"

# ======================================================================
# Goals
# ======================================================================

# The ECO only swaps cells for their twins in place
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0
