.. ======================================================================
.. 2026-12-22-clock-tree-and-route.rst    Clock tree, route and finish
.. ======================================================================

##################################
Clock tree, route and finish
##################################

1 Run
=====

The one-lane slice was taken from its detailed placement (WNS +16.4 ps at
SS with ideal clocks) through the clock tree, repair, global and detailed
route, fillers and GDS with ``make route shift-timing finish ci-route
THREADS=6``. Every stage from the tree on times SS and FF in one session,
with the LVT, RVT and SLVT Liberty of each corner and the macros' one view
in both. The table below gives the stages of the last run (commit
22cf447) and their times on 6 threads.

=====================  =======  ===============================================
Stage                  Time     Work
=====================  =======  ===============================================
4_1_cts                27 s     trunk, trees, scan enables of the clock gates,
                                macro branches, pclk delay chain
4_2_post_cts           38 s     port buffers, limits, setup at SS, hold at SS
                                and FF
4_3_shift_hold         13 s     hold in scan shift, on placement
5_1_global_route       23 s     global route, repair on its parasitics
5_2_shift_hold         14 s     hold in scan shift, on the global routes
5_3_detail_route       24 s     detailed route, antennas, extraction
5_4_shift_timing       11 s     scan shift timing on the extracted route
6_final                12 s     fillers, final DEF, ODB and netlist
GDS                    72 s     KLayout merge with the cell layouts
=====================  =======  ===============================================

The figures of each stage are given in the table below, in ps: setup at
SS and hold at both corners in the functional mode, and hold alone in the
rows marked shift.

============================  ========  ======  ======  ======  ========  ====  ======
Stage                         WNS       TNS     Hold    Hold    Overflow  DRC   Cells
                                                SS      FF
============================  ========  ======  ======  ======  ========  ====  ======
4_1_cts                       -140.2    -185.2  -67.5   -43.4   ..        ..    89,449
4_2_post_cts                  +12.6     0       +19.2   +6.0    ..        ..    92,151
4_3 shift, before repair      ..        ..      -0.3    -4.3    ..        ..    92,151
4_3 shift, after repair       ..        ..      +26.8   +10.0   ..        ..    92,302
5_1 before repair             +9.2      0       +25.0   -0.8    0         ..    92,302
5_1_global_route              +9.2      0       +25.0   +8.3    0         ..    93,726
5_2 shift, before repair      ..        ..      +8.5    -2.1    ..        ..    93,726
5_2 shift, after repair       ..        ..      +25.3   +10.1   ..        ..    94,300
5_3_detail_route              +10.0     0       +24.1   +9.1    ..        76    94,300
5_4 shift, routed             ..        ..      +24.1   +9.1    ..        ..    94,300
============================  ========  ======  ======  ======  ========  ====  ======

The worst setup path after the tree (-140.2 ps) was the enable of a clock
gate that the tree builder had moved to its registers, driven through an
INVx1 with 410 ps of slew; repair sized it. Hold repair placed 4,620 hold
buffers in all, and 317 of the 1,618 macro input pins are driven by one,
which the channels beside the pin edges took without a placement failure.

The 76 router markers all lie between the 38 field pins and the notch
edge (section 4). There is no unrouted net. The cell area is 19,076 um2
with the macros (51.9% of the L core). The Vt mix of the 94,334 placed
cells is LVT 21.6%, RVT 68.9% and SLVT 9.5%, from 16.2%, 65.4% and 18.4%
after synthesis, since repair swapped threshold voltages as well as
sizes.

The clock report of the routed layout gives the figures below (ps, rising
edge, middle of early and late).

=========  ==========================  ==========================
Corner     Registers (23,017)          Macro clock pins (24)
=========  ==========================  ==========================
SS         283.5 to 313.5, mean 292.1  271.4 to 305.7, mean 293.7
FF         167.9 to 187.0, mean 174.1  163.7 to 183.6, mean 176.4
=========  ==========================  ==========================

2 Clock tree
============

clk_dsp enters at x = 104.3 um on the south edge, under the centroid of
the L (104.3, 67.1 um). A BUFx16f beside the pin drives a double-width,
double-spaced trunk to a second BUFx16f at the centroid. Both are
dont_touch, so the tree builder keeps them and builds below the tap, with
the six clock gates as part of the tree. It placed 1,281 buffers for
clk_dsp and 18 for pclk, and moved each clock gate to its registers.
Each gate's scan enable pin then gets a buffer beside the scan_en driver
that placement had built, which drives the long wire to the gate.

The 24 macro clock pins were taken off clk_dsp before the tree and hung on
it afterwards. A first try fed one BUFx12f at each macro from the net that
feeds the nearest leaf buffer. The macros then lagged the registers,
because the buffer drives 50 fF and the wire from the feed:

=====================================  ===================  ===================
Figure at SS                           One buffer           Two-buffer branch
=====================================  ===================  ===================
Register mean                          300.5 ps             300.5 ps
Macro clock pins                       305.0 to 337.7 ps    280.1 to 314.7 ps
Macro mean                             326.7 ps             301.7 ps
Register spread                        25.3 ps              24.9 ps
=====================================  ===================  ===================

Each macro now has a branch as deep as a register branch: one BUFx12f
beside the parent of the nearest leaf buffer, on that parent's input net,
and one at the macro. The tree above sees one input pin more and none of
the wire.

The skew bound of the tree builder (20 ps, set in the tool layer) took
the register spread after the stage from 30.6 to 24.9 ps at SS and from
21.6 to 16.6 ps at FF, for 22 ps more insertion delay.

3 Repair and scan shift
=======================

The first shift repair found -134.0 ps (SS) and -98.8 ps (FF) of hold
between the pclk registers, whose tree had 84 ps of insertion delay, and
clk_dsp at 300 ps. Shift times both clocks together, and the APB fields
cross on D pins, whose hold checks in the kit's scan flop stay on while
scan_en is high. The repair put 330 ps of hold buffers after the write
data multiplexer of ``u_regs``, which also carries a clk_dsp path, and the
global route then read -124.9 ps of setup before repair::

    Startpoint: u_regs.state[0]$_DFFE_PP_
    Endpoint:   u_regs.write_data[13]$_DFFE_PP_
     1    0.9   19.7   70.7  738.0 v _137118_/Y (OA222x2_ASAP7_75t_R)
     1    0.6   15.1   42.5  780.5 v hold9593/Y (BUFx4_ASAP7_75t_R)
       ... seven more hold buffers ...
                            1071.9   data arrival time
                            -124.9   slack (VIOLATED)

A chain of BUFx2 at the pclk port now brings the pclk registers to the
mean clk_dsp arrival. Nine buffers took the pclk mean from 84.0 to 293.0
ps against 300.5 ps. Shift then read -23.7 and -15.5 ps before repair,
and the global route +12.7 ps of setup before repair.

Once routed, shift hold read -19.7 ps (SS) and -14.0 ps (FF) from
``scan_in[0]`` to the head of chain 0. Port budgets count from the
register nearest the mean clock arrival, which the constraints pick when
they are read. The stages read them before any wire was estimated, and
the register picked then sat 25 ps below the mean of the extracted
route. Every stage now reads the constraints again after each change of
parasitics, as sign-off does after its extraction, and a second shift
repair runs on the global routes. Shift hold after routing is +27.8 and
+9.8 ps.

4 Routing
=========

The global route ends with no overflow on M2 to M7 (14.9% of the tracks
used, 628 mm of wire). The first detailed route left 740 markers. 664 of
them were spacing, short and end-of-line markers on M4 at the pin edges
of the R0 macros in the southeast (``u_spectra_memory_upper_1``,
``u_spectra_memory_lower_1``, ``u_coefficient_b_memory_lower``). There
the router dropped a via onto each pin, on the M5 track that runs inside
the 24 nm pin, and the via's M4 enclosure came within 13 nm of the
macro's first supply stripe. M5 is now kept 0.07 um off either side of
every macro pin edge, pins are entered on M4 from the channel, and the
route converges with 76 markers.

The 76 left are one short and one end-of-line marker at each of the 38
field pins, which touch the notch on its inner edge. The router takes the
notch for an obstruction. Sign-off's routing check passes the same
layout, so ``checks/check_route.py`` names these markers and does not fail
on them, and fails on any other marker that ``signoff/pending`` does not
list.

5 Sign-off
==========

``make signoff-routed`` runs slack, electrical, clocks, routing and
placement of sign-off on ``6_final.def`` (10 to 11 minutes). On the first
routed layout (commit f6297b2) only electrical failed::

    FAIL  electrical   12 of 13 items passed, 217 s
            fail port_buffers: 4 ports meet logic with no buffer or pad between: apb_penable, apb_psel, dsp_rst_n, presetn

Sign-off counts a flip-flop's D pin as logic, and accepts only buffers and
inverters behind an input. Every input that meets anything else now gets
a buffer at its pin before repair (84 ports), kept dont_touch, because
repair took the resets' buffers out again. The first names of those
buffers kept the port's bus brackets, which the DEF does not escape, and
sign-off's timer then missed the parasitics of their nets::

    fail hold/shift/SS: -0.039543 ns (at least 0), scan_in[0] to u_apb.request_write_data[2]$_DFFE_PP_/SI

With bracket-free names that path read +11.5 ps. The worst slew was at
the SE pin of a clock gate that the tree had moved, on a scan_en branch
that placement had built. Design repair does not buffer that net, which
is constant in both modes, with a slew margin or without:

===================================================  ================
Layout                                               Worst slew, SS
===================================================  ================
f6297b2                                              315.8 ps (SE)
06ac204, case analysis ports buffered by repair      311.4 ps (SE)
af3ec7e, and a fifth of each limit kept in hand      318.1 ps (SE)
22cf447, a buffer of its own for each gate's SE      266.0 ps
===================================================  ================

On the last layout (commit 22cf447) all five groups pass::

    PASS  placement    4 of 4 items passed, 36 s
    PASS  electrical   13 of 13 items passed, 270 s
    PASS  slack        36 of 36 items passed, 272 s
    PASS  clocks       16 of 16 items passed, 588 s
    PASS  routing      6 of 6 items passed, 636 s
    figures: ... setup_slack_ns=0.015979 hold_slack_ns=0.009052
    SIGNOFF PARTIAL tssb_slice (not signed off): 5 passed; not run: ...

The table below compares the flow's figures with sign-off's on that
layout.

==============================  ==========  ==========
Figure                          Flow        Sign-off
==============================  ==========  ==========
Setup, func SS                  +10.0 ps    +16.0 ps
Hold, func SS                   +24.1 ps    +23.7 ps
Hold, func FF                   +9.1 ps     +9.1 ps
Hold, shift SS                  +24.1 ps    +23.7 ps
clk_dsp mean arrival, SS        292.1 ps    291.8 ps
clk_dsp mean arrival, FF        174.1 ps    174.4 ps
Port register skew, SS          ..          10.3 ps (limit 33.3)
Router markers                  76          0
==============================  ==========  ==========

6 Checks on bad inputs
======================

The clock report (``make clock-skew``) failed on the placed layout, whose
1,821 clk_dsp sinks hang on the port, and on a copy of the final layout
with the clock pin of ``u_input_memory_lower`` taken off its net::

    Error: clock_report.tcl, 14 clock_skew: 1 faults, first: 1821 sinks hang on the clk_dsp port with no tree
    FAIL ss: no arrival of clk_dsp at u_input_memory_lower.u_macro/clk

``check_route.py`` failed (exit 1) on a copy of the reports with the setup
slack set to -4.2 ps and one short added at a spectra macro pin, passed the
slack once a pending row named it, and stopped with exit 2 on a shift
report cut after three lines. ``gds.py`` stops when a cell that the
allowed pattern does not name has no layout.

Not run here: DRC and LVS of the GDS, the grid, IR drop, power,
antennas, equivalence of the routed netlist and the other groups of the
full sign-off. The macros' timing is typical only, so every path through
them is an estimate.
