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

# The ECO starts from the recovered database of release 2.0 and may only
# add the monitor's cells (eco_*, u_error_power_monitor_*), its clock
# branch and leaves (clkbuf_monitor_*), take out the gates of the register
# read multiplexer's old cone (listed by stage 8_1), and remove and add
# fill and decap cells (FILL*). No other cell may move, and the tree keeps
# every old buffer, place and sink.
[frozen]
start  = "../../eco/7_2_leakage.def"
keep   = ["ports", "placement", "clock_tree", "pins", "outline"]
except = ["eco_*", "u_error_power_monitor_*", "clkbuf_monitor_*", "FILL*"]
reason = "the monitor of release 2.1 is a functional ECO (Specification, section 4.6): its new cells, its clock branch and leaves on the ungated node of the symbol port registers, the old read multiplexer cone that stage 8_1 sweeps, and the fill around the new cells are the only changes"
