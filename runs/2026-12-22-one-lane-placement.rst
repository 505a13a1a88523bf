.. ======================================================================
.. 2026-12-22-one-lane-placement.rst    Placement at one lane
.. ======================================================================

##################################
Placement of the one-lane slice
##################################

1 Cause
=======

The first synthesis of the whole RTL gave 126,128 cells at two lanes and
83,638 at one (runs ``synth-lanes2`` and ``synth-lanes1``). Two lanes placed
130,443 cells. The sign-off command fits this machine up to about 110,000
synthesized cells on ASAP7, and a run of 150,000 cells ran out of memory,
so a whole sign-off of the two-lane slice cannot be expected to finish
here. The one-lane slice lands at about 85,000 placed cells, the size the
requirements name, so ``LANES = 1`` became the default of ``tssb_slice``
and of the flow (commit 206701a). The slice then takes 128 cycles for a
block pair against the 64 of the requirements, which stands in
signoff/pending.

2 Fix
=====

The outline was sized again from the one-lane netlist at 62% of the
L-shaped core and written into the settings as fixed corners. The
floorplan report reads::

    die_polygon  0.000 0.000 245.430 0.000 245.430 76.680 147.258 76.680 147.258 153.360 0.000 153.360
    core_l_area_um2 29254.6
    utilization_pct 61.7 (cells, estimated taps and macros)

The bounding box is 245.43 by 153.36 um (1.6:1), close to the plan's first
estimate of 240 by 150 um.

3 Result
========

``make place timing check-floorplan picture`` at commit b719e1b, 8 threads,
took 44 s in all. The table below compares the two placements.

=============================  ================  ================
Figure                         place-1           place-2
=============================  ================  ================
LANES                          2                 1
Die bounding box (um)          282.42 x 176.58   245.43 x 153.36
Placed cells                   130,443           88,151
WNS at SS before repair (ps)   -27.8             -53.5
WNS at SS after repair (ps)    +17.7             +16.4
TNS (ps)                       0                 0
Worst hold, ideal clocks (ps)  -4.9              -5.5
SLVT share                     14.5%             11.0%
Floorplan check                10 passed         10 passed
=============================  ================  ================

Before repair the worst endpoints were in the update engine's beat product
(-53.5 ps) and the first butterfly of the forward transform (-43.2 ps).
Sizing closed both. The scan chains are 2,877 to 3,018 cells long, with
the 140 pclk flip-flops at the head of chain 0.

4 Not checked
=============

Clocks are ideal here. Hold is read without a tree and is repaired after
it. Routing, IR drop and the whole sign-off come later.
