.. ======================================================================
.. 2026-12-24-release-2.0.rst    Release run of release 2.0
.. ======================================================================

######################################
Release 2.0
######################################

1 Run
=====

Release 2.0 is the two-lane slice of commit e9babe9. Its release run was
made at the opening of a session, with nothing else on the machine, from a
fresh clone of that commit with an empty build folder::

    git clone /work/main /work/release      # at e9babe9, clean tree
    make signoff SIGNOFF_JOBS=3 SIGNOFF_RECORD=--record THREADS=8
    make handoff THREADS=8

``make signoff`` built the layout to GDS, ran the own checks of the routed
slice and its whole sign-off (run ``signoff-9``), then the leakage recovery
ECO, the own checks of the recovered netlist and the whole sign-off of the
recovered database (run ``leakage-9``). ``make handoff`` then wrote the
views from the recovered database (run ``handoff-9``). Both make commands
ended with exit status 0. Both whole runs ended SIGNOFF PASS::

    SIGNOFF PASS tssb_slice-lanes2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tssb_slice_leakage-lanes2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check was not applicable in both, since a run with ``--record``
writes its figures rather than compare them::

    N/A   record       16 figures were written to runs/signoff.csv, not compared

The rows that the two runs wrote for ``tssb_slice-lanes2`` and
``tssb_slice_leakage-lanes2`` are committed in ``runs/signoff.csv``,
unchanged from the release clone. A later whole run without ``--record``
compares against them. The configuration lists no extra bench and no
fault, and the run did not use ``signoff run --release``.

2 Time line
===========

The table below gives each step of the release run, from the file times of
its outputs and the sign-off folders, against the budget of the
Specification, section 9.

======================================  =================  ========  ========
Step                                    Clock (UTC)        Minutes   Budget
======================================  =================  ========  ========
Synthesis                               02:17:56-02:18:09  0.2       6
Layout to GDS                           02:18:09-02:23:41  5.5
Own checks of the routed slice          02:23:41-02:24:59  1.3       3
Whole sign-off, routed slice            02:24:59-03:40:34  75.6      80
Leakage recovery ECO and its timing     03:40:34-03:44:10  3.6       5
Own checks of the recovered netlist     03:44:10-03:46:24  2.2       2
Whole sign-off, recovered database      03:46:24-05:13:00  86.6      86
Views (``make handoff``)                05:13:00-05:14:14  1.2       2
Total                                   02:17:56-05:14:14  176.3     184
======================================  =================  ========  ========

The whole run of the recovered database took as long alone as run
``leakage-lanes2-2`` did beside two CI runs. Its timing and power checks
ended later than the routed slice's (slack at 1,965 s against 1,397 s,
power at 1,698 s against 1,132 s); the cause was not looked into. Peak
memory was not sampled in this run; run ``signoff-8`` gives it (26.9 GB at
``-j 3``).

3 Checks
========

The table below gives each check of both whole runs, in the order in which
they ended in ``signoff-9``, with the time from the run's start at which
each ended, from each run's ``report.json``.

============  =============  ===========  =============  ===========
Check         ``signoff-9``  Items        ``leakage-9``  Items
              ended, s                    ended, s
============  =============  ===========  =============  ===========
lock          0              3 of 3       0              2 of 2
placement     40             4 of 4       66             4 of 4
size          44             2 of 2       77             2 of 2
structure     63             7 of 7       88             7 of 7
design        85             14 of 14     124            14 of 14
grid          94             7 of 7       107            7 of 7
frozen        (none)                      351            24 of 24
lvs           341            7 of 7       718            7 of 7
equiv         1086           6 of 6       1134           6 of 6
power         1132           4 of 4       1698           4 of 4
crossings     1332           8 of 8       622            8 of 8
parasitics    1390           3 of 3       1960           3 of 3
electrical    1391           13 of 13     1957           13 of 13
slack         1397           36 of 36     1965           36 of 36
corners       1397           11 of 11     1965           11 of 11
rtl           1908           7 of 7       2777           7 of 7
ir            1909           2 of 2       2878           2 of 2
coverage      2169           3 of 3       2453           3 of 3
bench         2280           16 of 16     2228           16 of 16
macros        2675           19 of 19     3042           19 of 19
exceptions    2771           3 of 3       3848           3 of 3
clocks        2771           16 of 16     3850           16 of 16
constrained   2772           19 of 19     3850           19 of 19
sdc           2772           23 of 23     3850           23 of 23
routing       3042           6 of 6       3460           6 of 6
gatesim       3819           24 of 24     4536           24 of 24
drc           4203           3 of 3       4858           3 of 3
mutants       4534           2 of 2       5164           2 of 2
goals         4534           2 of 2       5164           7 of 7
============  =============  ===========  =============  ===========

Antenna, rebuilt, levels, faults and record were not applicable in both
runs, and frozen in ``signoff-9``: the kit has no antenna rules, no view is
rebuilt, no macro is a hardened block, no fault is listed, and the routed
slice's configuration freezes nothing.

4 Figures
=========

The table below gives the main figures of both runs. They equal those of
runs ``signoff-8`` and ``leakage-lanes2-2`` on commit 7a3bad5, the mutant
counts included (section 5). The delivered netlist, SPEF, LEF and Liberty
views equal those of the earlier build byte for byte; the GDS differs in
its dates and each SDC in the commit named in its header.

======================  ======================  ======================
Figure                  ``signoff-9``           ``leakage-9``
======================  ======================  ======================
Cycles a block pair     64 (goal at most 64)    64
Die area                47,775.7 um2 (goal      47,775.7 um2
                        47,776)
Setup slack, SS         +11.2 ps                +10.7 ps
Hold slack, FF          +6.7 ps, both modes     +6.7 ps, both modes
Hold slack, SS          +26.0 ps, both modes    +25.5 ps functional,
                                                +13.6 ps shift
Shift setup, SS         +591.3 ps               +591.3 ps
Leakage (estimate)      2.134 mW                2.013 mW (goal 2.068)
Power (estimate)        150.4 mW                150.2 mW
IR drop VDD / VSS       1.12% / 1.18%           1.12% / 1.18%
Frozen                  (none)                  24 of 24: 0 cells added,
                                                removed or moved, 0 nets
                                                rerouted
Coverage                99.4% lines, 97.8%      99.4%, 97.8%
                        branches
Mutants, all / control  30 of 30, 17 of 20      29 of 30, 17 of 20
DRC, LVS                0, 7 of 7               0, 7 of 7
Routing violations      0                       0
======================  ======================  ======================

The worst node of VDD is a cell at (53.9, 112.1) um and that of VSS the
clock buffer of u_spectra_memory_lower_0 at (231.4, 33.5) um, in both
runs.

The own checks in the run passed. For the routed slice: the floorplan
check, 11 of 11 (start utilization 61.8% and placed 63.0% of the L core,
worst macro 21.8 um from a VDD pad); clock skew of clk_dsp, 24.3 ps at SS
and 20.4 ps at FF over 28,896 registers, mean insertion 304.1 and 180.3 ps;
the Vt mix (RVT 48.5%, SLVT 22.2%); the feed points against the layout;
and the equivalence proof (46 s), scan shift of all eight chains (3,612 to
3,752 flip-flops, 4,264 shift cycles) and four-state reset of the RTL and
the routed netlist. For the recovered database: the ECO's Vt mix (RVT
68.2%, SLVT 10.8%, 26,300 cells swapped, 18 of them clock buffers, TT
leakage of logic cells 422.5 to 264.9 uW), its timing (setup +5.5 ps,
hold +10.1 ps at FF in both modes, flow timing), and equivalence (43 s),
scan shift and reset of the recovered netlist.

``make handoff`` wrote the views in 74 s. The four delivered SDCs matched
the project SDC's port slacks within 1 ps in both modes at SS and FF, and
the abstract matched the DEF.

5 Mutants
=========

Both runs drew the same mutants. Mutant 1 (``rtl/slot_sequencer.sv:447``,
bit 29 of ``stage[1]`` stuck at 1 in the ``update_open`` term) was proved
equivalent in ``signoff-9`` (property proved in 23.8 s) and counted as a
survivor in ``leakage-9``, whose proof log ends at 22.6 s without a
verdict, under the command's limit of 20 s of processor time for each
proof (``prlimit --cpu=20`` in ``mutants/proofs/proof1.log.cmd``). The same mutant was proved equivalent in run
``signoff-8`` and counted as a survivor in run ``leakage-lanes2-2``, whose
proof log of it is empty, so the cause there was not seen. The verdict of
that mutant depends on how fast its proof runs, and in ``leakage-9`` the
29 of 30 comes from that limit, not from a weaker bench. Both runs passed
the mutants check. The control survivors 92, 99 and 103 are those of run
``signoff-8``, listed in the record of mutant survivors, section 7.

6 Open and not run
==================

- The one-lane variant is not released and keeps its listed open items
  (throughput, utilization of its frozen core, macro distance from the
  pads).
- The IR figures hold only at the bump offset of the Specification,
  section 7.
- Power, leakage and IR drop rest on the SRAM estimates of the
  requirements and are estimates.
- Peak memory was not sampled in the release run.
- ``signoff run --release`` was run on the routed slice only (section 7);
  the recovered database was not run with ``--release``, since its 87
  minutes would have ended past the session's landing time.

7 Release bars and the record
=============================

After the record commit, the routed slice of the release clone (layout of
e9babe9, files of ecf5d74, which changed only documents and
``runs/signoff.csv``) was signed off again with the release bars and
without ``--record`` (run ``signoff-9-release``, alone on the machine)::

    signoff run signoff/tssb_slice.toml -D variant=-lanes2 -D design=design.json \
        -D layout=build/flow -j 3 --release --out build/signoff-release-slice

It took 82 minutes and ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tssb_slice-lanes2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

so the release bars hold for the routed slice, and its committed row in
``runs/signoff.csv`` matches a new run. Its mutants drew as in
``signoff-9``, mutant 1 again proved equivalent and the same three control
survivors.

8 Targets
=========

The table below holds each target of the requirements against what was
measured on the two-lane slice, with the run that measured it. The figures
of ``signoff-9`` and ``leakage-9`` equal those of runs ``signoff-8`` and
``leakage-lanes2-2`` on commit 7a3bad5 (section 4). The leakage recovery
ECO of run ``leakage-lanes2-1`` ran on the same routed database, and again
in the release run.

====================  ======================  ==========================================  ===========================
Target                Requirement             Measured                                    Run
====================  ======================  ==========================================  ===========================
clk_dsp               666.7 ps at SS, 5% OCV  Setup slack +11.2 ps at SS, +10.7 ps after  ``signoff-9``,
                                              recovery                                    ``leakage-9``
Hold                  SS and FF, 8 ps         +6.7 ps at FF (both modes), +26.0 ps at     ``signoff-9``,
                      uncertainty             SS; after recovery +6.7 ps at FF and        ``leakage-9``
                                              +13.6 ps at SS in shift
Scan shift mode       200 MHz                 Setup +591.3 ps, hold +6.7 ps at FF         ``signoff-9``
pclk                  10 ns, asynchronous     Met, crossings 8 of 8 with listed schemes   ``signoff-9``
Port budgets          233 ps in, 300 ps out,  Met, port register skew 14.1 ps at SS;      ``signoff-9``,
                      5 ns APB                ``dm_upper_valid`` keeps 6.7 ps of its      ``handoff-lanes2-1``
                                              budget against the clock port
Throughput            One block pair every    64 cycles                                   ``signoff-9``
                      64 cycles
Size                  About 85,000 placed     108,843 synthesized, 118,309 placed (fill,  ``signoff-9``,
                      cells                   tap and decap left out)                     ``route-lanes2-2``
SLVT share            At most 35%             22.2% routed, 10.8% after recovery          ``leakage-lanes2-1``
RVT after recovery    At least 30%            68.2% after recovery, 48.5% before (26,300  ``leakage-lanes2-1``
                                              cells swapped)
TT leakage            Before and after        Logic cells 422.5 to 264.9 uW (Liberty      ``leakage-lanes2-1``,
                                              sum); sign-off leakage 2.134 to 2.013 mW,   ``lanes2-ir-1``,
                                              macros included (estimate), goal 2.068 mW   ``leakage-9``
Static IR drop        At most 3% per rail     1.12% VDD, 1.18% VSS at the bump pads,      ``signoff-9``,
                                              also after recovery (estimate)              ``leakage-9``
Utilization           62% at the start        61.8% of the L core                         ``route-lanes2-2``
Outline               L, 1.6:1, notch 40% x   276.48 x 172.80 um, ratio 1.600, die-area   ``signoff-9``
                      50%                     goal met (47,776 um2)
Scan                  Full scan, eight        8 chains of 3,612 to 3,752 flip-flops, all  ``make scan-check`` on
                      chains                  shift, also after recovery                  ``route-lanes2-2`` and the
                                                                                          recovered netlist
clk_dsp tree          (own report)            Register skew 24.3 ps SS, 20.4 ps FF;       ``make clock-skew`` on
                                              insertion 304.1 ps SS, 180.3 ps FF (mean)   ``route-lanes2-2``
Power                 (estimate)              150.4 mW on the workload                    ``signoff-9``
DRC, LVS              Clean                   0 DRC violations, LVS 7 of 7, also after    ``signoff-9``,
                                              recovery                                    ``leakage-9``
Routing               Clean                   0 violations in sign-off and in the         ``signoff-9``,
                                              router's report                             ``route-lanes2-2``
Register comparison   Netlist against RTL     rtl 7 of 7, equivalence proof passes, also  ``signoff-9``,
                                              on the recovered netlist                    ``leakage-lanes2-1``
Coverage, mutants     90% lines and branches  99.4% lines, 97.8% branches; 30 of 30 and   ``signoff-9``
                                              17 of 20 mutants caught
====================  ======================  ==========================================  ===========================

The stitch report counts the lockup latch at the head of chain 0 as a
member, so it lists 3,753 for that chain, one more than its flip-flops.
The estimate of about 85,000 placed cells was corrected from the measured
size, and the design was neither reduced nor padded to meet it. Note that
the sign-off limits plan 170,000 cells for the slice. The design is flat,
so its own timing is its flat timing. Its static IR drop adds to the
chip's package and bump drop, which may therefore take at most 1.88% on
VDD and 1.82% on VSS, and the IR figures hold only at the bump offset of
the Specification, section 7. The one-lane variant keeps the figures of
release 1.0 (release 1.0 record).
