.. ======================================================================
.. 2026-12-22-synthesis-counts.rst    First synthesis of the whole RTL
.. ======================================================================

#################################
First synthesis of the whole RTL
#################################

The first complete RTL (commit 4b9b952) was synthesized at both lane
counts with the functional constraints, the SS libraries of the three Vt
flavours, registers kept by name and polarity, and no flip-flop without a
scan twin. Each run took 12 to 13 s on 8 threads.

The table below gives the counts against the plan's estimate.

=============================  ==========  ==========  ==========
Figure                         Plan        LANES = 2   LANES = 1
=============================  ==========  ==========  ==========
Synthesized cells              70,000      126,128     83,638
Flip-flops                     22,000      27,762      23,105
Macros                         14          14          14
Cell area, macros included     ..          21,816 um2  16,105 um2
SLVT share (limit 35%)         ..          20.1%       14.0%
=============================  ==========  ==========  ==========

One lane saves 34% of the cells, against the plan's 40%, because the
shared lane doubles its delay storage and the 14 macros stay.

At two lanes the count is 1.8 times the plan's estimate. The six
transforms hold 16,866 flip-flops (2,811 each) and the two error delays
3,836. The estimate of the layout met 666.7 ps with 1 ps to spare
(FLOW-040), so the size is not bought by timing repair in synthesis.

The sign-off command fits this machine up to about 110,000 synthesized
cells on ASAP7 in one level, and a run of 150,000 ran out of memory.
126,128 cells at synthesis, and 130,443 after placement, lie above that
fit. This is open: either the flip-flop count comes down (the error delay
and the transform delay lines are the largest stores in flip-flops), or
sign-off takes LANES = 1 as the requirements allow when synthesis exceeds
the fit. The outline below was sized for LANES = 2.

The whole outline follows from this count: at 62% of the L-shaped core the
die is 282.42 by 176.58 um, not the plan's 240 by 150 um (see the record of
the first placement).

Not checked here: equivalence of the netlist with the RTL, which is run by
the sign-off configuration.
