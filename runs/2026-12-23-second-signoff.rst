.. ======================================================================
.. 2026-12-23-second-signoff.rst    Whole sign-off runs after the review fixes
.. ======================================================================

######################################
Whole sign-off after the review fixes
######################################

1 Runs
======

Three whole runs of the sign-off command (``signoff run
signoff/tssb_slice.toml -j 8 --record``) were made on the RTL with the fixes
of review items R16 to R21, on the power grid for the bump feed, with no
flow running beside them. The last one, ``signoff-4``, ends in SIGNOFF OPEN
and its figures stand in ``runs/signoff.csv``.

============  ========  ===================================================
Run           Commit    Result
============  ========  ===================================================
signoff-2     8706ace   24 passed; mutants and rtl could not read the RTL;
                        electrical failed on slew; goals open
signoff-3     bc93d0f   26 passed; electrical failed on slew; goals open
signoff-4     e38ca2b   27 passed; goals open (SIGNOFF OPEN)
============  ========  ===================================================

2 Causes and fixes
==================

In ``signoff-2`` the front end that the rtl and mutants checks use stopped
on the error delay's tap tables::

    rtl/error_delay.sv:59:5: error: constant evaluation hit maximum step limit

The constant functions counted strobes over 16 blocks of 32 symbols for
every grid position, several times over. They now count a symbol at a time
with a ceiling division over the blocks, and the tables are unchanged
(every bench run passes at one and two lanes). Commit bc93d0f.

``signoff-2`` and ``signoff-3`` failed the slew limit on 11 pins of the
scan enable's inverter tree, in both modes::

    fail slew/func/SS: 11 pins over; worst rebuffer5277/A 0.3573 ns (at most 0.32)

An INVx1 drove ten inverters. The functional SDC holds ``scan_en`` at 0 by
case analysis, so the flow's timing saw no slew on that net (22 ps) and its
repair passed the tree by. A wider slew margin (30%, ``signoff-3``) changed
nothing. With the case lifted the flow's timing reads 364 ps there, so the
limits are now repaired with the case lifted (commit e38ca2b), and the slew
margin is back at 20%.

3 Figures
=========

The table below compares the first whole run with the last.

======================  ==================  ==================
Item                    ``signoff-1``       ``signoff-4``
======================  ==================  ==================
Setup slack, SS         +16.3 ps            +14.7 ps
Hold slack, FF          +9.6 ps             +8.6 ps
Shift setup, hold       +598 ps, +9.6 ps    +593 ps, +8.6 ps
Synthesized cells       84,768              89,483
IR drop VDD / VSS       4.37% / 4.25%       1.70% / 2.03%
Power (estimate)        152.4 mW            153.1 mW
Coverage, lines         99.3%               99.4%
Coverage, branches      99.0%               98.0%
Mutants, all / control  29/30, 17/20        29/30, 16/20
DRC, LVS                0, 7 of 7           0, 7 of 7
======================  ==================  ==================

The own checks on the layout of ``signoff-4`` passed: equivalence of the
routed netlist, scan shift through all eight chains (3,044 to 3,183
flip-flops), the four-state reset of the RTL and the routed netlist, skew of
34.4 ps at SS and 25.5 ps at FF with 291 ps and 172 ps of insertion, SLVT
at 13.0% and the feed points. The floorplan check lists the start
utilization of 64.8% as pending.

4 Open and unchecked
====================

The throughput goal stays open at 128 cycles a block pair (one lane). The
mutant check left survivors 2, 90, 94, 98 and 102. The bench then gained a
check of ``apb_prdata`` in every pclk cycle (90) and a sweep of lower
coefficient writes against the combiner's reads (94). Survivors 2, 98 and
102 change only a clock gate's extra openings, a register load that no
reader takes, and request fields that never change while a request is
worked, so no port can show them. Those bench changes came after
``signoff-4`` and were checked by ``signoff run --only
lock,design,bench,coverage,mutants`` on their own (commit c2f217d): all
five passed, with 29 of 30 and 18 of 20 mutants caught and survivors 2, 98
and 102 left.

No leakage recovery was run, and no hand-off view was written.
