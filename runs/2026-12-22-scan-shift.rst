.. ======================================================================
.. 2026-12-22-scan-shift.rst    Scan shift simulation of the placed netlist
.. ======================================================================

############################################
Scan shift simulation of the placed netlist
############################################

``make scan-check`` simulates the netlist of the last layout with the
kit's cell models, without timing, from an unknown start. Both clock
ports run at the shift rate of 200 MHz in phase, ``scan_en`` is high and
both resets are held. Each chain gets its own pseudo-random stream for
the length of the longest chain plus 512 cycles. A chain passes when
every bit leaves it exactly as many cycles after it went in as the chain
has flops, inverted where that number is odd, because every SDFH stores
its scan input inverted. The expected lengths come from the chain report
of the stitch step. The lockup latch, which the report counts as a member
of chain 0, adds neither a cycle nor an inversion, so it is taken off
that count. The sum of the lengths must also equal the number of scan
flops in the netlist.

On the placed netlist of commit 51205ce every chain passed, in 2 s of
simulation. The chains are listed in the table below.

=======  ======  ===========  =======================
Chain    Flops   Bits out     Polarity
=======  ======  ===========  =======================
0        3,017   512          inverted (pclk head)
1 to 6   2,877   652          inverted
7        2,878   651          as shifted in
=======  ======  ===========  =======================

Two copies of that netlist were made to see the check fail. In the
first, the scan input of ``u_regs.enable_upper`` was left open, which cut
chain 2. No stream came out of that chain at any length::

    ERROR: tests/scan/scan_shift_tb.sv:176: chain 2: 652 of 652 bits wrong (first at cycle 0); pattern not found at any length
    SCAN CHECK FAIL: 1 chains failed

In the second, the flop after it in the chain
(``u_regs.block_count[10]``) took its scan input from the net before it,
so that chain 2 skipped ``u_regs.enable_upper``. The stream came out one
cycle early::

    ERROR: tests/scan/scan_shift_tb.sv:173: chain 2: 317 of 652 bits wrong (first at cycle 3); pattern found after 2876 cycles, expected 2877
    SCAN CHECK FAIL: 1 chains failed

The target failed in both cases, and the other seven chains passed. The
simulation has no delays, so it shows the connections and the order of
the chains only. Hold in the shift mode, including the timing of the
lockup latch between pclk and clk_dsp, is left to the shift timing of
the routed layout.
