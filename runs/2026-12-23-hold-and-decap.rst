.. ======================================================================
.. 2026-12-23-hold-and-decap.rst    Hold buffers at their cause, decap cells
.. ======================================================================

######################################
Hold buffers and decoupling
######################################

1 Runs
======

The one-lane slice was taken from the netlist to GDS with ``make finish
shift-timing ci-route THREADS=4`` six times, each run with the changes
listed in the table below on top of those before it. ``hold-0`` is the
flow as it stood on main (commit aca253c). Hold buffers and the macro
inputs that one drives are counted on ``6_final.def`` by ``make
hold-buffers`` (``flow/hold_buffers.py``). The timing figures are the
flow's own on the extracted route, and the register skew is that of the
flow's clock report at SS. At four threads the results differ slightly
from those of the official runs at eight (route-4 has setup +9.6 ps and
hold +9.4 ps).

=======  ===========================================  =======  ======  ======  ======  ======
Run      Change                                       Hold     Macro   Setup   Hold    Skew
                                                      buffers  inputs  SS      FF      SS
=======  ===========================================  =======  ======  ======  ======  ======
hold-0   none                                         5,027    209     +6.4    +9.2    26.2
hold-1   scan chains by leaf net, macro clock lead    1,429    151     +8.0    +8.8    ..
         to a hold target of 5 ps
hold-2   lead to a target of 20 ps with delay         1,529    203     +10.2   +9.0    44.0
         buffers, decap cells
hold-3   hold repair pads no end that meets its       829      63      +7.1    +6.2    44.3
         margin, routed hold margin 3 to 8 ps
hold-4   BUFx4 as the first macro branch buffer,      775      62      +6.2    +3.8    25.9
         lead measured at each level, routed hold
         margin 12 ps
hold-5   BUFx8 as the first macro branch buffer       837      62      +4.0    +9.3    28.3
=======  ===========================================  =======  ======  ======  ======  ======

The macro inputs column counts inputs (of 1,618) whose driver is a hold
buffer. In every run no more inputs are behind a longer chain that holds
one, except in ``hold-0``, where 284 are.

2 Causes
========

In ``hold-0`` the buffers split as follows by the pins that each one's
tree of buffers reaches: 3,553 scan inputs (SI), 417 register D pins, 295
macro inputs and 777 pins of other logic. The tree's stage (before any
repair) gave 687 ends under the repair target of +5 ps at FF and 104 at
SS. A scratch timing session on that stage, not kept in the repository,
split them by the terms of the hold check. The table below gives them in ps
at FF, with the capture clock late against the launch clock early, so that
the derates count in the clock difference.

============  =====  =========  =========  ==========  =========
Ends at FF    Count  Shortfall  Hold time  Clock       Clock to
                     (sum)                 difference  pin
============  =====  =========  =========  ==========  =========
Macro inputs  284    7,691      55.0       31.1        65.8
Scan inputs   318    2,845      6.0        33.5        37.2
Input ports   85     2,620      0.7        ..          ..
============  =====  =========  =========  ==========  =========

The macro inputs miss for two reasons that each suffice. The memories'
typical-only views hold every input for 50 ps at every corner (55 ps with
the derate of the constraints), where the kit's flip-flops hold for a few
ps and the paths are fast at FF; with a flip-flop's hold time every one of
the 284 would pass. The macros were also clocked with the registers
(mean arrival 176.0 ps against 169.5 ps at FF), so their clock came 31 ps
after the launching flip-flop's once the derates count; with none of that
difference 232 of the 284 would pass. The memories' hold time is the
larger cause, and the macro clock arrival is the one that the layout can
change.

The scan inputs were the largest share. The chains were stitched by
location before the tree stood, and about 2,000 of each chain's 3,044
links joined flip-flops on different leaf nets, whose clocks differ by up
to 35 ps at FF with the derates. A link has no logic, only the flip-flop's
37 ps from clock to output.

The repair added more. It pads ends that already meet the margin unless
told not to: on the tree of ``hold-2`` one post-tree repair placed 668
buffers with the padding and 489 without it. The 179 more included
buffers on 50 inputs of ``u_spectra_memory_upper_0`` that held +16.7 ps
before the repair. The input
ports carry a minimum input delay of 0 at the mean clock arrival, which
the sign-off limits fix (APB and field inputs), so their buffers stay
(about 200 of the 1,429 in ``hold-1`` start at a port).

3 Fixes
=======

Behind the tree, each chain takes its flip-flops leaf net by leaf net
(``flow/cts.tcl``). Links between leaf nets fell from 15,782 to 1,378 of
about 24,500, and 20 link buffers that drove nothing afterwards were removed.
The chain lengths and the lockup latch stay as stitched.

Each macro's branch is then fed from one level higher in the tree at a
time, with its clock arrival measured after each step, until the macro
leads by what its worst input lacks of +20 ps of hold at FF, and no
further than the setup slack of its inputs at SS allows with 30 ps left.
Delay buffers at the macro give back a lead beyond that. With a target of
+5 ps (``hold-1``) 151 macro inputs still got buffers, part of them through
the repair's padding described above; at +20 ps with the padding off only
the macro that setup limits keeps any. The first branch buffer was a
BUFx12f, whose 2.3 fF on the upper nets of the tree made the
registers below up to 18 ps late (``hold-2`` and ``hold-3``). A BUFx4
(0.5 fF) mended that, but its long wire to the macro gave 45 ps of slew
delay in the next buffer, and extraction read hold there 8 ps under the
global route's figure (``hold-4``). The BUFx8 takes 0.8 fF and drives the
wire.

The table below gives the leads of ``hold-5`` at the tree's stage
(``4_1_macro_lead.txt``).

=================================  =======  ========  ======  =======  ======  ======  =======  =======
Macro                              Hold FF  Setup SS  Wanted  Allowed  Levels  Delays  Lead FF  Lead SS
=================================  =======  ========  ======  =======  ======  ======  =======  =======
u_coefficient_a_memory_lower       -1.1     104.7     21.1    44.5     2       0       39.4     64.5
u_coefficient_a_memory_upper       +5.4     95.5      14.6    39.1     2       0       36.5     60.4
u_coefficient_b_memory_lower       +9.6     84.6      10.4    33.2     1       0       26.5     37.7
u_coefficient_b_memory_upper       -11.5    123.7     31.5    54.4     2       0       39.6     69.3
u_dispersion_memory_lower          -7.0     203.1     27.0    104.2    2       0       38.1     62.8
u_dispersion_memory_upper          +19.0    141.2     1.0     66.9     1       0       6.9      11.2
u_input_memory_lower               -4.3     86.2      24.3    33.5     3       2       20.3     33.3
u_input_memory_upper               -5.0     95.8      25.0    39.2     2       0       25.3     47.1
u_mirror_memory_lower              -14.2    165.6     34.2    82.5     3       0       64.0     101.0
u_mirror_memory_upper              -38.3    156.9     58.3    77.2     4       0       76.1     126.7
u_spectra_memory_lower_0           -36.4    99.1      56.4    41.8     3       1       36.1     56.7
u_spectra_memory_lower_1           -36.3    153.7     56.3    74.8     4       1       59.5     97.3
u_spectra_memory_upper_0           -21.2    120.4     41.2    52.6     3       1       38.5     69.5
u_spectra_memory_upper_1           -34.3    147.0     54.3    70.7     3       0       60.9     97.9
=================================  =======  ========  ======  =======  ======  ======  =======  =======

The columns give, in ps, each macro's worst input hold at FF and setup
at SS on the tree before the lead, the lead wanted and allowed at FF,
the tree levels climbed, the delay buffers added and the lead reached.

``u_spectra_memory_lower_0`` is the one macro still with hold buffers (62
inputs). Its write inputs have 99 ps of setup slack at SS before the lead,
which allows 42 ps at FF against the 56 ps that they lack.

Hold repair now pads no end that meets its margin (the tool layer's
option), so the margins are the hold that the layout keeps. Sign-off
read hold 4.5 ps under the flow on the layout of ``hold-3`` (+1.7 ps
against +6.2 ps), so the routed margin went from 3 to 12 ps.

4 Decoupling
============

Specification, section 7.1, derives the decoupling. With 35 mV of droop
within a cycle, the logic and clock tree need 446 pF and the macros 3.7 nF
(130 pC a cycle by the SRAM estimates), on the assumption that the die
carries the whole charge of a cycle. The quiet nets of the logic give about
130 pF. Decap cells now fill the free sites before the detailed route, with
plain fillers in the gaps that no decap cell fits. ``hold-5`` places 33,766
of them with 80.3 pF, so the slice holds about 210 pF, and the logic's
droop can reach 74 mV if the chip brings no charge within a cycle. The
memories' share cannot be held on the slice at all. The route keeps only
its 76 markers at the notch, as before.

``make decap-capacitance`` gives the cells' capacitance from the kit's
extracted netlists with ngspice, since the kit has no Liberty view of
them. ``flow/vt_mix.py`` left decap cells out of the shares already; it now
counts them apart and fails on an instance of an unknown cell. It was run
on a small netlist with two decap cells (counted apart, RVT 100% of the two
logic cells) and on the same netlist with ``DECAPx1_ASAP7_75t_X``, where it
stopped with ``unknown cell DECAPx1_ASAP7_75t_X``. The hold count stopped
on a missing DEF, on a DEF cut off inside its NETS section and on a LEF set
without the macros.

5 Sign-off
==========

``signoff run signoff/tssb_slice.toml --only
drc,lvs,routing,placement,slack,electrical -j 4`` ran on the layouts of
``hold-3`` and ``hold-5`` (``make finish`` first, the decap cells in
place). The table below gives the slack figures of sign-off and its
results, beside those of ``signoff-4`` on main.

=====================  ==============  ==============  ==============
Item                   ``signoff-4``   ``hold-3``      ``hold-5``
=====================  ==============  ==============  ==============
Setup, SS              +14.7 ps        +11.6 ps        +11.5 ps
Hold, FF               +8.6 ps         +1.7 ps         +8.4 ps
Shift hold, SS / FF    .. / +8.6 ps    +8.0 / +1.7 ps  +6.4 / +8.4 ps
Shift setup, SS        +593 ps         +593.5 ps       +593.7 ps
Checks run             all             6 of 6 passed   6 of 6 passed
=====================  ==============  ==============  ==============

The run on ``hold-5`` ended as follows::

    PASS  placement    4 of 4 items passed, 25 s
    PASS  lvs          7 of 7 items passed, 182 s
    PASS  electrical   13 of 13 items passed, 471 s
    PASS  slack        36 of 36 items passed, 473 s
    PASS  routing      6 of 6 items passed, 1086 s
    PASS  drc          3 of 3 items passed, 1552 s
    SIGNOFF PARTIAL tssb_slice (not signed off): 6 passed; not run: lock, ...

Its worst hold path at FF runs between two registers of the transforms
(+8.4 ps). On ``hold-3`` it was the write data of
``u_spectra_memory_lower_0`` (+1.7 ps), whose clock then came through a
BUFx12f branch and two delay buffers.

LVS and DRC accepted the decap cells. The DRC deck ran on 80 of the die's
400 windows, as it does by default.

6 Open and unchecked
====================

Every run was made at four threads; the flow at eight, as in the official
runs, was not run. The flow's own setup figure fell from +6.4 ps
(``hold-0``) to +4.0 ps (``hold-5``), on a register path in the combiner,
away from the macros and the scan links; sign-off read +11.5 ps.

``u_spectra_memory_lower_0`` keeps 62 buffered inputs, because the setup of
its write inputs limits its lead. Of the other hold buffers of ``hold-5``,
374 serve register D pins (many behind the input ports), 307 serve the
1,378 scan links between leaf nets and 32 other logic.

The scan shift check passed on the routed netlist of ``hold-5`` (``make
scan-check``: 8 chains of 3,044 to 3,183 flip-flops, 3,695 shift cycles).
Equivalence, the reset check, the ir and power checks and the rest of
sign-off were not run on it. Sign-off's clocks check, which holds the port
registers near the mean clock arrival, was run on its own and passed::

    PASS  clocks       16 of 16 items passed, 813 s

The decoupling rests on assumptions that no check covers: 2% of supply
tolerance, half of the quiet net capacitance, no well capacitance, and the
whole charge of a cycle from the die. The memories' own decoupling is
unknown, since the kit's views carry none.
