# ----------------------------------------------------------------------
# tssb_slice_monitor.toml    Sign-off of the monitor ECO (release 2.1)
# ----------------------------------------------------------------------

# The decision-error power monitor is a functional ECO on the recovered
# two-lane database of release 2.0. This sign-off runs from the patched
# copy of the sources (make monitor-src), whose design description holds
# the monitor, under the same limits and modes as the slice.
name    = "tssb_slice_monitor$variant"
include = [
    "signoff/tssb_slice.limits.toml",
    "signoff/tssb_slice.common.toml",
    "signoff/tssb_slice_monitor$variant.layout.toml",
]
design  = "$design"

[vars]
variant = "-lanes2"
design  = "design.json"
final   = "8_9_final"

# ======================================================================
# Frozen
# ======================================================================

# The ECO starts from the recovered database of release 2.0. Its new
# cells, fill and decap changes are additions, which keep every old cell's
# place. The exceptions are the monitor's flip-flops and its clock branch
# and leaves, which the clock tree gains, and the 58 gates of the register
# read multiplexer's old cone that stage 8_1 sweeps, named as its report
# 8_1_cones_swept.txt lists them (run monitor-eco-1). No other cell may
# move or go, and the tree keeps every old buffer, place and sink.
[frozen]
start  = "../../eco/7_2_leakage.def"
keep   = ["ports", "placement", "clock_tree", "pins", "outline"]
except = [
    "u_error_power_monitor_*", "clkbuf_monitor_*",
    "_131310_", "_131312_", "_131314_", "_131320_", "_154295_", "_154296_",
    "_154297_", "_154298_", "_154299_", "_154702_", "_154718_", "_154720_",
    "_154721_", "_154723_", "_155599_", "_155600_", "_155669_", "_157435_",
    "_157436_", "_163766_", "_175844_", "_175845_", "_175846_", "_175847_",
    "_175848_", "_175849_", "_175888_", "_176322_", "_176323_", "_176967_",
    "_176968_", "_176969_", "_176970_", "_176971_", "_176972_", "_176973_",
    "_177776_", "_177777_", "_177778_", "_177779_", "_177780_", "_177781_",
    "_177782_", "_177783_", "_181833_", "_181834_", "_181835_", "_181836_",
    "_181837_", "_181838_", "_181839_", "_181840_", "_181841_", "_182796_",
    "_187737_", "_187738_", "_187900_", "_187959_",
]
reason = "the monitor of release 2.1 is a functional ECO (Specification, section 4.6): its flip-flops and clock branch join the clock tree, and the old read multiplexer cone that the new one replaces is swept; every other change is an added cell"

# ======================================================================
# Goals
# ======================================================================

# The trial synthesis of the patched RTL has 3,550 cells more than the
# released netlist (run monitor-synth-2); the ECO adds at most that many,
# fill and decap aside. Its flip-flops are counted by the own floorplan
# check against the same synthesis.
[[goal]]
figure = "cells_added"
max    = 3550

# Only the 58 gates of the old read multiplexer cone go
[[goal]]
figure = "cells_removed"
max    = 58

[[goal]]
figure = "cells_moved"
max    = 0

# Old nets that the router took up again are recorded, not bounded
[[goal]]
figure = "nets_rerouted"

# TT leakage at most the recovered database's 2.013 mW (release 2.0, run
# leakage-9) plus the new cells' 0.0131 mW (own Vt mix and leakage check
# of the final ECO database, run monitor-checks-5), rounded up to the
# figure's third decimal. The Vt mix of the requirements (SLVT at most
# 35%, RVT at least 30%) has no figure in the sign-off command; the own
# check monitor-leakage judges it.
[[goal]]
figure = "leakage_power_mw"
max    = 2.027
