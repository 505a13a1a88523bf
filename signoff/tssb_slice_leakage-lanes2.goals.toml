# ----------------------------------------------------------------------
# tssb_slice_leakage-lanes2.goals.toml    Leakage goal of the two-lane ECO
# ----------------------------------------------------------------------

# The macros leak 1.805 mW at TT by their typical views (an estimate), and
# the logic cells of the routed two-lane slice 0.329 mW (sign-off's power
# of run ir-after-1 less the macros, Specification, section 8). The ECO
# must take at least a fifth of the logic cells' share away.
[[goal]]
figure = "leakage_power_mw"
max    = 2.068
