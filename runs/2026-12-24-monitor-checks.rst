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

The final stage (``8_8_final``) did not exist while these runs were made,
because the stages were still being changed. The checks therefore ran on
the routed stage before repair and refill (``8_6_route``), copied with its
parasitics, together with the chain report of its scan stage, the
recovered database of release 2.0 and the patched synthesis that the ECO
took its cones from. The results are given in the table below.

=========================  =======  ======  =======================================
Check                      Result   Time,   Figure
                                    s
=========================  =======  ======  =======================================
Equivalence                pass     288     Direct proof without an answer after
                                            212 s, then 53 s and 5 s for the steps
Scan shift                 fail     3       The chain report lists 19,089 flops,
                                            the netlist holds 29,400
Four-state reset           pass     3       RTL and netlist
Clock skew                 pass     21      Register skew 66.7 ps at SS, 45.0 ps
                                            at FF
Clock arrival              fail     36      13.0 ps at ``dm_upper_valid``,
                                            2,599 sinks beyond 3.3 ps
Floorplan                  fail     30      29,400 scan flops against 29,401
                                            flip-flops of the patched netlist
Vt mix and leakage         pass     11      SLVT 11.3%, RVT 68.0%, new cells
                                            12.0 uW
=========================  =======  ======  =======================================

The whole run took 392 s. The scan shift passes with the lengths that the
chains really have (section 4.1), in 3 s.

3 Failures on bad inputs
========================

Each check was run once on an input with a fault put in, and failed. The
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
``dm_upper_i[5]`` and ``dm_upper_q[5]``::

    chain    before    added    after
    1           457        0      457
    4          1035      206     1241
    spread before 3295, after 3295

Because chain 4 looked short, it took 206 of the 364 new flops. The
stitched chains hold 3,752, 3,612, 3,617, 3,752, 3,818, 3,625, 3,612 and
3,612 flops (floorplan check trace, and a shift simulation that passes
with these lengths), so the spread grows from 140 to 206 flops, where the
stitch stage means to keep it. The tracer must take only the scan output
ports as chain ends.

4.2 Clock arrival
-----------------

Every clk_dsp sink arrives 1.6 to 13.0 ps later at SS than in the
recovered database, and 398 sinks by more than 6.7 ps. The output port
registers move by 3.2 to 13.0 ps (``dm_upper_valid`` from 317.5 to
330.5 ps), which is more than the 6.7 ps that ``dm_upper_valid`` keeps of
its output budget, while the Specification, section 4.6, has no existing
register's clock move. The node that the two new branch buffers load
(``clknet_5_2_0_clk_dsp_trunk_tap_out``) carries the port registers of
both sidebands, and its extracted capacitance grows from 12.31 to 18.11 fF,
not by the two input pins that the ECO plan counts. The branch buffers
stand 14 to 19 um from the node's driver. The trunk nets above gain
coupling to the new wires (``clk_dsp_trunk_root_out`` from 10.32 to
11.40 fF), which moves every sink. The new flip-flops arrive at 345.6 to
365.9 ps against 315.7 to 330.5 ps at the port registers, so the register
skew at SS grows from 24.3 to 66.7 ps (31.2 ps among the existing
registers).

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

The ECO marks 2,409 cells as new, 851 of them SLVT. They leak 12.0 uW at
TT, 4.5% of the 264.9 uW of the recovered database's logic cells, 10.8 uW
of it in the ``eco_*`` cone gates. 154 new cells carry none of the ECO's
name prefixes.

5 Not checked
=============

The final database, its repair stages and its refill were not checked.
The four-state reset testbench reads only the CONTROL register, so it does
not show whether the new registers at 0x014 and 0x018 are known after
reset. No run of the sign-off command was made here.
