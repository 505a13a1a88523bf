# ----------------------------------------------------------------------
# tssb_slice.toml    Sign-off configuration of the receiver slice
# ----------------------------------------------------------------------

# The one-lane slice is the default variant. The two-lane slice is built
# with -D variant=-lanes2 and its own design description, layout files
# and bump feed.
name    = "tssb_slice$variant"
include = [
    "signoff/tssb_slice.limits.toml",
    "signoff/tssb_slice.common.toml",
    "signoff/tssb_slice$variant.layout.toml",
]
design  = "$design"

[vars]
variant = "-lanes1"
design  = "design.json"
final   = "6_final"
layout  = "build/flow"
