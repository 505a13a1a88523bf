# ----------------------------------------------------------------------
# tssb_slice.toml    Sign-off configuration of the receiver slice
# ----------------------------------------------------------------------

# The two-lane slice is the default variant. The one-lane slice is built
# with -D variant=-lanes1, its own design description and layout folder,
# and has its own layout files and bump feed.
name    = "tssb_slice$variant"
include = [
    "signoff/tssb_slice.limits.toml",
    "signoff/tssb_slice.common.toml",
    "signoff/tssb_slice$variant.layout.toml",
]
design  = "$design"

[vars]
variant = "-lanes2"
design  = "design.json"
final   = "6_final"
layout  = "build/flow"
