# ----------------------------------------------------------------------
# tssb_slice.common.toml    Modes, memories, crossings and scan of the slice
# ----------------------------------------------------------------------

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/tssb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tssb_slice_shift.sdc"]

# ======================================================================
# Memories
# ======================================================================

# The shipped register file models have other ports, so every memory
# runs on the project's own model.
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# ======================================================================
# Clock domain crossings
# ======================================================================

# APB request into clk_dsp
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb*"]
to     = ["u_regs*u_request_sync*"]
reason = "four-phase request of the APB handshake"

# Acknowledge back into pclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs*"]
to     = ["u_apb*u_ack_sync*"]
reason = "four-phase acknowledge of the APB handshake"

# Raw clk_dsp reset seen by the APB side
[[crossing]]
scheme = "synchroniser"
from   = ["dsp_rst_n"]
to     = ["u_dsp_reset_pclk_sync*"]
reason = "the APB side ends an access with PSLVERR while clk_dsp is in reset"

# Held APB fields and read result
[[crossing]]
scheme = "qualified"
from   = ["u_apb*"]
reason = "address, write data, write flag and strobes stay in pclk registers while the request is up"

[[crossing]]
scheme = "qualified"
from   = ["u_regs*"]
reason = "read data and error flag stay in clk_dsp registers while the acknowledge is up"

# Reset inputs into their own domains
[[crossing]]
scheme = "reset"
from   = ["dsp_rst_n", "presetn"]
to     = ["u_dsp_reset_sync*", "u_pclk_reset_sync*"]
reason = "asynchronous reset inputs, each synchronized in its own domain before it resets any register"

# ======================================================================
# Structure
# ======================================================================

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "registers are word aligned and the slave ignores the protection type"

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched into eight chains after placement"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "lockup latch between the pclk head and the clk_dsp rest of one scan chain"
