# ----------------------------------------------------------------------
# tssb_slice.limits.toml    Specification limits of the receiver slice
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power estimates
[power]
macro_mw.fakeram7_256x32    = 2.0
macro_mw.fakeram_32x46      = 2.0
macro_mw.fakeregfile_64x64  = 3.0
macro_mw.fakeregfile_128x64 = 3.0

[timing]
max_delay_ns = 0.6667

# ======================================================================
# Clocks
# ======================================================================

[[timing.clock]]
name           = "clk_dsp"
modes          = ["func"]
period_ns      = 0.6667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.020]

# ======================================================================
# Ports
# ======================================================================

# Field inputs from the front end in the notch
[[timing.port]]
name      = "fe_*"
modes     = ["func"]
input_ns  = [0.0, 0.233]
output_ns = [0.0, 0.233]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

# Symbol outputs to the demapper across the die
[[timing.port]]
name      = "dm_*"
modes     = ["func"]
output_ns = [0.0, 0.300]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# APB
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

# Scan, tester budget of 40% of the shift period
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

# Every other port and mode
[[timing.port]]
name       = "*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 2.0

# ======================================================================
# Goals
# ======================================================================

# Sustained cycles between block starts, both sidebands streaming
[[goal]]
figure = "bench_cycles_per_block"
max    = 64

# Outline of the two-lane slice, sized for 62% of its L core: bounding
# box 276.480 x 172.800 um
[[goal]]
figure = "die_area_um2"
max    = 47776
