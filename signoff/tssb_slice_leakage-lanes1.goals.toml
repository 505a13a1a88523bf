# ----------------------------------------------------------------------
# tssb_slice_leakage-lanes1.goals.toml    Leakage goal of the one-lane ECO
# ----------------------------------------------------------------------

# The macros leak 1.805 mW at TT by their typical views (an estimate), and
# the logic cells of the routed slice about 0.17 mW (sign-off's power
# figure of run signoff-4 less the macros). The ECO must take
# at least a fifth of the logic cells' share away.
[[goal]]
figure = "leakage_power_mw"
max    = 1.945

