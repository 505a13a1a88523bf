# ----------------------------------------------------------------------
# tssb_slice_leakage.toml    Sign-off of the leakage recovery ECO
# ----------------------------------------------------------------------

# The ECO swaps LVT and SLVT cells to RVT on the routed one-lane slice
# (flow/leakage_eco.tcl). It is judged by the same limits, modes and
# layout files as the slice, on its own final stage.
name    = "tssb_slice_leakage"
include = [
    "signoff/tssb_slice.limits.toml",
    "signoff/tssb_slice.common.toml",
    "signoff/tssb_slice-lanes1.layout.toml",
]
design  = "design.json"

[vars]
final = "7_1_leakage"

# ======================================================================
# Frozen
# ======================================================================

# A Vt swap keeps the cell's footprint and pin shapes, so no cell moves,
# the clock tree stays as built and no wire or via changes on any layer.
[frozen]
start  = "build/flow/6_final.def"
keep   = ["logic", "placement", "clock_tree", "pins", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5",
          "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# ======================================================================
# Goals
# ======================================================================

# The routed slice leaked 1.980 mW at TT in run signoff-4: 0.175 mW in
# the logic cells and 1.805 mW in the macros, by that run's power report
# of each instance. The ECO must take at least a fifth of the logic
# cells' share (35 uW) away; the macros do not change.
[[goal]]
figure = "leakage_power_mw"
max    = 1.945
