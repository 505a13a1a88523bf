.. ======================================================================
.. 2026-12-22-reset-check.rst    Four-state reset check of RTL and netlist
.. ======================================================================

##########################################
Four-state reset check of RTL and netlist
##########################################

``make reset-check`` runs the four-state reset testbench on the RTL and
on the netlist of the last layout. The netlist runs with the kit's cell
models without timing, and all registers start unknown. The testbench
holds both resets for 40 ns, then checks that the ready, valid, PREADY
and PSLVERR outputs stay known for 400 clk_dsp cycles and through one
register read. Each run must print ``RESET CHECK PASS``. On commit
51205ce both runs passed, in about 1 s of simulation each.

To see the check fail, the RTL was run with a copy of ``control_regs.sv``
in which the reset of ``enable_upper`` had been removed. The register
then stays unknown until a CONTROL write, and so does
``fe_upper_ready``, which it enables::

    ERROR: tests/reset_x/reset_x_tb.sv:72: control output unknown while idle after reset: ready x 0 valid 0 0 pready 0 pslverr 0
    RESET CHECK FAIL: 403 unknown control outputs

A netlist copy in which the same register took its own output as data
failed in the same way, with 403 unknown outputs. The results are listed
in the table below.

==========================================  ========================
Design                                      Result
==========================================  ========================
RTL                                         pass
placed netlist                              pass
RTL, no reset on enable_upper               fail, 403 unknown
netlist, enable_upper holding its state     fail, 403 unknown
==========================================  ========================

Removing the reset of the ready register itself did not fail the check.
The register loads ``room & enable_upper`` in the first cycle after
reset, and ``enable_upper`` is known then. The testbench checks the
outputs only after both resets have ended, so it does not show whether
``fe_*_ready`` is low while clk_dsp is in reset. The testbench itself
was not changed here.
