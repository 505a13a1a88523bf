.. ======================================================================
.. 2026-12-24-monitor-eco.rst    First whole run of the monitor ECO stages
.. ======================================================================

###################################
Monitor ECO on the recovered layout
###################################

1 Flow
======

The decision-error power monitor of release 2.1 is built as a functional
ECO on the recovered two-lane database of release 2.0
(``build/eco/7_2_leakage``). ``make monitor-layout`` runs the stages below
from the patched copy's synthesis, each saving a database, and
``make monitor-picture`` draws ``doc/images/monitor.png`` with the new cells
in red. The stage times are those of run ``monitor-eco-1`` at 8 threads.

========================  ================================================  ======
Stage                     Work                                              Time,
                                                                            s
========================  ================================================  ======
proof and plan            Register-paired proof of the released and         12
                          patched netlists with one-sided registers cut,
                          then the cones of the new and changed registers
8_1_cones                 New cells and connections, sweep of the old       7
                          read multiplexer cone, one buffer on each old
                          net that the new logic reads
8_2_place                 Estimates from connectivity, fill and decap       9
                          removed around them, legalization with every old
                          cell locked
8_3_clock                 A branch buffer beside the port registers'        6
                          branch on the ungated node, and 8 leaves a
                          sideband
8_4_scan                  New flip-flops stitched into the chains of their  15
                          nearest clk_dsp flip-flops
8_5_global_route          RVT first, incremental global route, setup and    33
                          hold repair of the touched paths
8_6_route                 Detailed route, extraction                        87
8_7_repair                Repair of the touched paths on extracted wires    103
8_8_shift_repair          The same in scan shift                            19
8_9_final                 Refill, renaming of repair cells, netlist         18
========================  ================================================  ======

2 Synthesis and cones
=====================

The squares of the monitor were first taken in one edge. That form missed
1.5 GHz by 147 ps after repair on a routed database, and its adders came
out as ripple chains of full adders, because synthesis saw time to spare in
its estimate. Each square is now taken in pieces (Specification,
section 4.6) and the patched copy is synthesized with the monitor's own
paths at 400 ps (``constraints/tssb_slice_monitor_synth.sdc``), which gives
its adders carry networks. The latency and every load are as before, and
the monitor's unit testbench passes unchanged (338,225 cycles).

The patched synthesis has 112,407 cells and 29,401 registers, 3,550 cells
and 365 registers more than the released netlist. The cell difference
holds changes of the unchanged logic, which the ECO does not take. The
proof found 32 registers whose next state differs (``register_read`` and
``decoded_refused`` of the register file) in 6 s. The plan takes the table
below into the database.

==================================  ======
Item                                Count
==================================  ======
Registers added                     364
Registers changed                   32
Cone gates                          1,884
Cone ends on old pins and ports     156
Old gates swept                     58
Registers not built                 2
Registers left in place             1
==================================  ======

The three registers of the last two rows are unread bits of the dispersion
sums (``sum_re[6]``, ``sum_im[6]``) that the two syntheses keep or sweep
differently. The proof cuts them to free inputs and finds no point that
reads them, so the ECO neither builds nor removes them.

3 Results
=========

The table below gives the figures of each stage in the functional mode on
its own parasitics: estimates at global route, extraction from stage 8_6.
"Touched" takes every path through a new net, a net whose pins changed, or
an old net that the router took up again.

=================  =========  =========  ========  ========  =========
Stage              Setup      Touched    Hold SS,  Hold FF,  Repair
                   WNS, ps    setup, ps  ps        ps        cells
=================  =========  =========  ========  ========  =========
8_5 before repair  -384.8     -384.8     20.7      20.7      ..
8_5 after repair   -54.5      -35.4      24.1      10.3      136
8_6_route          -44.2      -44.2      24.6      8.6       ..
8_7_repair         -25.5      -25.5      24.3      8.7       114
8_9_final          -23.9      -23.9      24.3      8.7       ..
=================  =========  =========  ========  ========  =========

The ECO added 2,616 cells, 364 of them flip-flops, and 10,328 fill and
decap cells after removing 12,776 fillers and 3,485 decaps. Scan shift
closes with 590.9 ps of setup. No old cell moved: the repair stages lock
every old cell and fail if one moves.

Setup is not met. The worst paths end in the register file's table write
(``u_regs.table_entry[0]`` to the coefficient memories' ``wen_in``, -23.9
and -18.8 ps) and in the combiner's dispersion and mirror products (-20.5
to -13.3 ps). Their cells are old, and they lost time because the detailed
route took up 1,262 old nets near the new wires and because the new wires
add coupling. Repair may only buffer such nets, since old cells keep their
sizes, and it did not close them. Release 2.0 signed off these paths with
+10.7 ps.

The sign-off command's timing of the final stage (run
``monitor-slack-1``, ``make monitor-signoff MONITOR_ONLY=slack,electrical``,
645 s at ``-j 3``) reads::

    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.015366 ns (at least 0), ... piece_product[1][9]$_DFF_P_/QN
          to ... u_dispersion.sum_re[26]$_DFF_P_/D; 19 of 60338 endpoints miss, by 0.1288 ns in all
    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 272 pins over; worst rebuffer478/Y 0.7846 ns (at most 0.32)
    figures: period_ns=0.6667 setup_slack_ns=-0.015366 hold_slack_ns=0.00851

Its setup is 8.5 ps better than the flow's own figure, and hold is met.
The slew misses are on old nets that the ECO loads: the repair stages run
setup and hold repair only, not the repair of slew and capacitance limits,
so an old buffer that now also drives a new end buffer across the region
breaks the limit.

The repair stages therefore also repair slew and capacitance limits of
the touched nets, with the scan enable's case lifted, as the slice's own
repair does. Run ``monitor-eco-2`` repeats the stages with that change
(stage times 7, 8, 6, 10, 33, 82, 130, 19 and 12 s). Its figures are
given in the table below, beside run ``monitor-eco-1``.

===================================  ================  ================
Figure                               monitor-eco-1     monitor-eco-2
===================================  ================  ================
Cells added (flip-flops)             2,616 (364)       2,670 (364)
Old nets routed again                1,262             1,320
Flow setup WNS / TNS, ps             -23.9 / -309.5    -25.9 / -392.9
Sign-off setup, ps (endpoints)       -15.4 (19)        -14.8 (29)
Sign-off hold, ps                    +8.5              +8.7
Sign-off electrical                  272 slew misses   PASS, 13 of 13
New cells' TT leakage, uW            16.1              16.1
SLVT / RVT share                     11.5% / 68.0%     11.4% / 68.0%
===================================  ================  ================

The sign-off figures of the second run come from run ``monitor-slack-2``
(594 s at ``-j 3``)::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.014799 ns (at least 0), ... piece_product[1][9]$_DFF_P_/QN
          to ... u_dispersion.sum_re[26]$_DFF_P_/D; 29 of 60338 endpoints miss, by 0.1789 ns in all

4 Causes met and fixed
======================

Each cause below was read from the paths, the router's log or the stage
reports of a run, and fixed in the next.

- The new leaves first hung on the port registers' own node and raised
  its slew to 117 ps. They now hang on a branch buffer of the same master
  beside the existing branch.
- Drawing each monitor into a square of two or four times its area made
  its region too dense: routing took three times as long and repair ended
  100 ps worse. The cells now stay at their connectivity estimates.
- Repair at high effort moved 112 old cells for shorter wires, with or
  without its own option against cell moves, until old cells were locked.
- The monitor's reset and strobe loads on old nets slowed the reset paths
  to the clock gates by 40 ps. Every old net that the new logic reads now
  drives it through one new buffer.
- Repair only after the detailed route took two detailed routes of 18
  minutes. Repairing at global route first brought the route to 87 s.
- The scan tracer ended a chain at a port register whose output reaches a
  ``dm_*`` port through a buffer, which gave four chains the wrong length.
  It now ends a chain only at a scan output.

5 Third run: old wires first, repair taken back
===============================================

The misses of run ``monitor-eco-2`` came from old paths whose cells the
ECO may not touch. Their losses were read in the flow's timing of both
databases (recovered database with the slice's routed parasitics against
the ECO's final stage): the launch clocks of the failing paths arrived 5 to
12 ps later, the capture clocks 1 to 4 ps later, and the data 10 to 45 ps
later, on nets that the detailed route had taken up again (for example the
lower dispersion memory's ``read_data[23]`` output, 7.9 to 13.3 fF) and on
clock nets beside the new wires (``clknet_5_1_0_clk_dsp_trunk_tap_out``
4.8 fF more by coupling). Run ``monitor-eco-3`` (commit 85aa6e5, 8
threads) makes four changes:

- Every detailed route of the ECO hands each net that already has wire
  to the router as a net to route first and to give way last
  (``tools/monitor_options.tcl``). Old nets routed again fell from 1,320
  to 584.
- The branch buffer of each sideband stands at the driver of its node, so
  that the node gains one pin beside its driver and the branch net carries
  the way to the new leaves. Fill nearest the driver gives way to it.
- After a repair only the nets of cells that the repair added, resized or
  moved lose their wires; before, every new cell's nets were routed again.
- A setup repair that leaves the touched paths worse on their routed
  wires than it found them, with hold met before it, is taken back, and
  the stage keeps its input database. In this run repair on the extracted
  wires resized gates on 71 nets, whose incremental global route left an
  overflow of 21 and took up the nets around it, and the touched setup
  went from -20.3 to -28.3 ps, so stage 8_7 took it back.

Trials not kept, each run once: the holding of old wires as special
wires in a scratch database for the router (the router routed over them,
about 16,000 shorts), and the same in a scratch session of the open
router (it kept them, but each of three passes took about 14 minutes and
13 to 15 GB and the violations fell only from 10,631 to 8,630, because the
new nets need the old nets' tracks). Placing the new end buffers at
their drivers raised the old nets routed again to 777 and the flow setup
to -49.7 ps, so it was reverted.

The stage times of run ``monitor-eco-3`` were 7, 9, 10, 11, 30, 74, 50, 16
and 13 s (220 s in all). The table below compares the three runs; the
sign-off figures come from ``make monitor-signoff
MONITOR_ONLY=slack,electrical`` at ``-j 3`` (run ``monitor-slack-3``,
591 s for this run).

===================================  ==============  ==============  ==============
Figure                               monitor-eco-1   monitor-eco-2   monitor-eco-3
===================================  ==============  ==============  ==============
Cells added (flip-flops)             2,616 (364)     2,670 (364)     2,512 (364)
Old nets routed again                1,262           1,320           584
Flow setup WNS / TNS, ps             -23.9 / -309.5  -25.9 / -392.9  -20.3 / -335.7
Sign-off setup, ps (endpoints)       -15.4 (19)      -14.8 (29)      -8.7 (12)
Sign-off setup TNS, ps               -128.8          -178.9          -40.0
Sign-off hold, ps                    +8.5            +8.7            +4.2
Sign-off electrical                  272 slew        PASS, 13 of 13  PASS, 13 of 13
New cells' TT leakage, uW            16.1            16.1            13.1
SLVT / RVT share                     11.5% / 68.0%   11.4% / 68.0%   11.4% / 68.0%
===================================  ==============  ==============  ==============

The sign-off's lines of run ``monitor-slack-3``::

    PASS  electrical   13 of 13 items passed, 588 s
    FAIL  slack        35 of 36 items passed, 591 s
          fail setup/func/SS: -0.008686 ns (at least 0), u_dispersion_memory_upper.read_data[35]$_DFFE_PP_/QN
          to g_lanes.u_combiner_upper.dispersion_plus_q[10]$_DFF_P_/D; 12 of 60338 endpoints miss, by 0.04003 ns in all
    figures: period_ns=0.6667 setup_slack_ns=-0.008686 hold_slack_ns=0.004182

The 12 failing endpoints are the combiners' ``dispersion_plus_q`` and
``dispersion_minus_q`` bits 9 to 11 of both sidebands and the two
coefficient memories' write enables. In the flow's timing the worst lower
path lost 28.9 ps against the recovered database (+10.6 to -18.3 ps):
its launch clock (``u_dispersion_memory_lower.read_data[24]``) arrives
9.1 ps later, its capture clock 3.4 ps later, and the flip-flop's output
takes 13.5 ps longer, its net's capacitance up from 8.7 to 10.7 fF with
the same wire length (37.3 um). None of the nets on the 12 paths was
routed again: their lengths match the recovered database. The time goes
in later clock arrivals (monitor checks record, run ``monitor-checks-5``)
and in the capacitance that unchanged nets gain from new wires beside
them, which repair cannot mend on old cells that keep their sizes. Whether
the clock nets above these registers were routed again in this run was not
read.

6 Not checked or open
=====================

- Setup misses by 8.7 ps at sign-off on 12 endpoints of old paths near
  the monitor (runs ``monitor-eco-3`` and ``monitor-slack-3``, section 5).
  Those paths keep their old cells and lose their time to the clock
  arrivals and the capacitance that the new wires bring. Runs
  ``monitor-eco-4`` and ``monitor-eco-5`` and the whole sign-off runs
  follow in the monitor sign-off record; the kept run misses by 6.2 ps on
  9 endpoints.
- The own checks of the final database are in the monitor checks record
  (runs ``monitor-checks-3`` to ``monitor-checks-5``) and in the monitor
  sign-off record (``monitor-checks-6`` and ``-7``). The sign-off's frozen
  check passes on it (run ``monitor-frozen-1``, 190 s), with the 58 swept
  gates and 382 clock tree changes allowed.
- The patched copy's testbench ran on the RTL of this run only in the
  monitor's unit testbench.
