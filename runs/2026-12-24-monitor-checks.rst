.. ======================================================================
.. 2026-12-24-monitor-checks.rst    Own checks of the monitor ECO database
.. ======================================================================

######################################
Own checks of the monitor ECO database
######################################

1 Checks
========

``make monitor-checks`` runs the project's own checks of release 2.0 on
the final database of the monitor ECO, against the release 2.1 sources of
the patched copy. Every check runs even after another has failed, and each
one's verdict and time go into ``build/monitor/checks/summary.txt``. A
check whose input is missing fails as unable to run. The checks are listed
in the table below.

=========================  ================================================
Target                     Check
=========================  ================================================
``monitor-equivalence``    Equivalence of the ECO netlist with the patched
                           RTL, directly, or in two steps through the
                           patched synthesis when the direct proof gives
                           no answer
``monitor-scan-check``     Scan shift through all eight chains, with the
                           lengths of the ECO's chain report
``monitor-reset-check``    Four-state reset testbench on the patched RTL
                           and on the ECO netlist
``monitor-clock-skew``     Clock skew and insertion report on the final
                           database and its parasitics
``monitor-clock-arrival``  SS clock arrival at every register and macro
                           clock pin against the recovered database of
                           release 2.0, at most 3.3 ps of change
``monitor-floorplan``      Floorplan check on the ECO's layout, fill and
                           decap cells left out of the utilization
``monitor-leakage``        Vt mix, TT leakage, and the TT leakage of the
                           cells that the ECO marked as new
=========================  ================================================

The clock arrival limit stands in ``eco/monitor_clock_limits.toml``.
Release 2.0 keeps 6.7 ps of hold at FF and 6.7 ps of the
``dm_upper_valid`` output budget at SS, and the two ends of a path can
move in opposite directions, so every sink may move by half of that.

2 Results
=========

The final stage (then ``8_8_final``) did not exist while these runs were made,
because the stages were still being changed. The checks therefore ran
twice on the routed stage before repair and refill (``8_6_route``), as the
stages built it in two successive runs, each copied with its parasitics,
the chain report of its scan stage, the recovered database of release 2.0
and the patched synthesis that the ECO took its cones from. The results
are given in the table below, with the figures of the second database.

=========================  =======  =======  =======  ====================================
Check                      Result   First,   Second,  Figure of the second database
                                    s        s
=========================  =======  =======  =======  ====================================
Equivalence                pass     288      314      Direct proof without an answer after
                                                      237 s, then 52 s and 6 s for the
                                                      steps
Scan shift                 fail     3        2        The chain report lists 19,089 flops,
                                                      the netlist holds 29,400
Four-state reset           pass     3        3        RTL and netlist
Clock skew                 pass     21       18       Register skew 58.6 ps at SS, 38.3 ps
                                                      at FF
Clock arrival              fail     36       28       9.1 ps at most, 4.8 ps at the port
                                                      registers, 1,024 sinks beyond 3.3 ps
Floorplan                  fail     30       25       29,400 scan flops against 29,401
                                                      flip-flops of the patched netlist
Vt mix and leakage         pass     11       9        SLVT 11.4%, RVT 68.0%, new cells
                                                      12.8 uW
=========================  =======  =======  =======  ====================================

The whole run took 392 s on the first database and 399 s on the second.
The scan shift of the first passes with the lengths that its chains really
have (section 4.1), in 3 s.

2.1 Final database
------------------

Run ``monitor-checks-3`` took the checks to the final stage
``8_9_final`` of run ``monitor-eco-1`` (monitor ECO record), after the
scan tracer was mended, in 451 s. Five of the seven pass, as the table
below gives.

=========================  =======  =====  ==========================================
Check                      Result   Time,  Figure
                                    s
=========================  =======  =====  ==========================================
Equivalence                pass     343    In two steps
Scan shift                 pass     6      Eight chains of 3,612 to 3,752 flops
Four-state reset           pass     3      RTL and netlist
Clock skew                 pass     19
Clock arrival              fail     32     11.4 ps at ``u_regs.register_read``,
                                           5.7 ps at the port registers, 1,561
                                           sinks beyond 3.3 ps
Floorplan                  fail     25     29,400 scan flops against 29,401 (4.3)
Vt mix and leakage         pass     11     SLVT 11.5%, RVT 68.0%, 2,616 new cells
                                           leak 16.1 uW at TT
=========================  =======  =====  ==========================================

3 Failures on bad inputs
========================

Each check was run once on an input with a fault put in, made from the
first database or its placed scan stage (``8_4_scan``), and failed. The
table below lists the inputs.

==================  ==============================================  ==========================================
Check               Bad input                                       Result
==================  ==============================================  ==========================================
Equivalence         Netlist of ``8_4_scan`` with the AND gate       Direct proof without an answer after
                    ``eco_monitor_136829`` made an OR               220 s, step 2 not equivalent at
                                                                    ``u_regs.register_read`` and
                                                                    ``u_regs.decoded_refused``, fail
Scan shift          Same netlist with the scan input of             Chain 4: 253 of 512 bits wrong, fail
                    ``u_error_power_monitor_upper.closing`` tied
                    to 0, lengths as traced
Four-state reset    Same netlist with ``u_regs.enable_upper``       403 unknown control outputs on the
                    loading its own inverted output                 netlist, fail
Clock skew          ``8_6_route`` with the clock pin of one new     "1 sinks hang on the clk_dsp port with
                    flip-flop on the clock port's net               no tree", fail
Clock arrival       ``8_4_scan``, which has no parasitics           "cannot run without 8_4_scan.spef", fail
Floorplan           DEF of ``8_4_scan`` with one new flip-flop      Notch keep-out, 1 cell, fail
                    moved into the notch
Vt mix and leakage  Netlist of ``8_6_route`` with every RVT cell    RVT 0.0%, SLVT 79.4%, leakage above the
                    made SLVT                                       start plus the new cells, fail
Vt mix and leakage  Same netlist with an unmarked extra buffer      "1 instances ... are not marked new",
                                                                    fail
==================  ==============================================  ==========================================

The clock arrival of the recovered database against itself passes with no
change, and its register skew of 24.3 ps and mean insertion of 304.1 ps
match the release 2.0 record. Note that the direct proof gave no answer
for the faulty netlist either, so it cannot tell a fault from the mixed
origin of the ECO netlist, while step 2 found the fault in 6 s.

4 Findings in the ECO database
==============================

4.1 Chain report
----------------

The scan stage's report gives chains 1, 4, 6 and 7 lengths of 457, 1,035,
1,871 and 774 flops before the ECO, where each holds 3,612. Its chain
tracer looks for an output port before a scan input, and follows
functional buffers and inverters as well as the scan links. It therefore
stops at output port registers whose output reaches a ``dm_*`` port
through one buffer, while the scan link behind them passes a hold buffer.
A trace of the recovered netlist with the same rule gives exactly these
four lengths, ending at ``dm_lower_i[4]``, ``dm_lower_q[9]``,
``dm_upper_i[5]`` and ``dm_upper_q[5]``. The first database's report
reads::

    chain    before    added    after
    1           457        0      457
    4          1035      206     1241
    spread before 3295, after 3295

Because chain 4 looked short, it took 206 of the 364 new flops in the
first database. Its stitched chains hold 3,752, 3,612, 3,617, 3,752,
3,818, 3,625, 3,612 and 3,612 flops (floorplan check trace, and a shift
simulation that passes with these lengths), so the spread grows from 140
to 206 flops, where the stitch stage means to keep it. In the second
database chain 4 took 84 flops and the chains hold 3,612 to 3,752, which
keeps the spread of 140 by chance, and the shift simulation passes with
those lengths too. The tracer must take only the scan output ports as
chain ends, and the report then serves the scan check.

4.2 Clock arrival
-----------------

In the first database every clk_dsp sink arrives 1.6 to 13.0 ps later at
SS than in the recovered database, and 398 sinks by more than 6.7 ps. The
output port registers move by 3.2 to 13.0 ps (``dm_upper_valid`` from
317.5 to 330.5 ps), which is more than the 6.7 ps that ``dm_upper_valid``
keeps of its output budget, while the Specification, section 4.6, has no
existing register's clock move. The node that the two new branch buffers
load (``clknet_5_2_0_clk_dsp_trunk_tap_out``) carries the port registers
of both sidebands, and its extracted capacitance grows from 12.31 to
18.11 fF, not by the two input pins that the ECO plan counts. The branch
buffers stand 14 to 19 um from the node's driver. The trunk nets above
gain coupling to the new wires (``clk_dsp_trunk_root_out`` from 10.32 to
11.40 fF), which moves every sink.

In the second database the branch buffers stand nearer, the node grows
by 2.26 fF and the port registers move by 0.6 to 4.8 ps
(``dm_lower_valid`` from 317.4 to 322.2 ps). The neighbouring node
``clknet_5_1_0_clk_dsp_trunk_tap_out`` gains 3.67 fF from new wires
beside it, and the registers below it (``u_regs``, the lower dispersion
memory's read data) move by up to 9.1 ps. 518 sinks move by more than
6.7 ps. The table below compares the two databases.

==============================  ==========  ==========  ==========
Figure at SS                    Recovered   First       Second
==============================  ==========  ==========  ==========
Largest change, ps              0           13.0        9.1
Port registers' change, ps      0           3.2 - 13.0  0.6 - 4.8
Sinks beyond 3.3 ps             0           2,599       1,024
Register skew, ps               24.3        66.7        58.6
Skew of the old registers, ps   24.3        31.2        26.1
New flip-flops' arrival, ps     none        345.6 -     345.0 -
                                            365.9       356.3
==============================  ==========  ==========  ==========

The new flip-flops arrive 15 to 50 ps after the port registers, which
share their node and their number of stages.

4.3 Registers against the patched netlist
-----------------------------------------

The layout holds 29,400 scan flops and the patched synthesis 29,401
flip-flops. The ECO does not build
``g_lanes.u_combiner_lower.u_dispersion.sum_im[6]`` and ``sum_re[6]``, and
keeps ``g_lanes.u_combiner_upper.u_dispersion.sum_re[6]``, which the
patched synthesis does not hold (the cone report's "not built" and "left
in place"). The register-paired proof passes with these three cut to free
inputs, so no function reads them, but the floorplan check fails on the
count until the ECO builds them or the miss is listed as pending.

4.4 New cells
-------------

The second database marks 2,497 cells as new, 914 of them SLVT. They leak
12.8 uW at TT, 4.8% of the 264.9 uW of the recovered database's logic
cells, 11.9 uW of it in the ``eco_*`` cone gates. 106 new cells carry none
of the ECO's name prefixes (154 in the first).

5 Third ECO run
===============

Run ``monitor-checks-5`` (commit 85aa6e5) took the checks to the final
stage of run ``monitor-eco-3`` (monitor ECO record, section 5) in 365 s.
The floorplan check now takes the ECO's unbuilt and kept registers from
the cone report (``--register-plan``), checks their names against the
layout, and counts 29,401 flip-flops less 2 not built plus 1 left in
place; it failed once on a wrong register name and once on a wrong count
given in a copy of that report. The reset check reads both error power
registers after each reset. Six of the seven checks pass, as the table
below gives.

=========================  =======  =====  ==========================================
Check                      Result   Time,  Figure
                                    s
=========================  =======  =====  ==========================================
Equivalence                pass     284    In two steps
Scan shift                 pass     5      Eight chains of 3,612 to 3,753 flops
Four-state reset           pass     3      RTL and netlist, ERROR_POWER_UPPER and
                                           ERROR_POWER_LOWER read after reset
Clock skew                 pass     14     Registers 63.3 ps at SS (first 297.6,
                                           mean 305.3, last 360.9 ps), 42.5 ps at FF
Clock arrival              fail     27     10.1 ps at the lower dispersion
                                           memory's ``read_data``, 3.8 ps at the
                                           port registers (``dm_valid`` of the lower
                                           sideband), 970 sinks beyond 3.3 ps
Floorplan                  pass     24     11 of 11
Vt mix and leakage         pass     8      SLVT 11.4%, RVT 68.0%, 2,512 new cells
                                           leak 13.1 uW at TT
=========================  =======  =====  ==========================================

The new flip-flops arrive at 343.5 to 360.9 ps and the port registers at
314.6 to 321.2 ps. Against run ``monitor-checks-4`` (11.65 ps at most,
5.99 ps at the port registers, 1,476 sinks beyond the limit) the branch
buffers at their node's driver and the route that keeps old wires first
moved fewer clocks, but the limit of 3.3 ps is not met. The clock arrival
check stays a listed miss; its limit is not changed.

6 Not checked
=============

Runs ``monitor-checks-1`` to ``monitor-checks-4`` read only the CONTROL
register in the four-state reset testbench; from run ``monitor-checks-5``
on, both error power registers are read too. No run of the sign-off
command was made here; the monitor ECO record gives those.
