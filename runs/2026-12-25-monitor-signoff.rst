.. ======================================================================
.. 2026-12-25-monitor-signoff.rst    Whole sign-off runs of the monitor ECO
.. ======================================================================

######################################
Whole sign-off runs of the monitor ECO
######################################

1 First whole run
=================

Run ``monitor-signoff-1`` is the first whole run of the monitor ECO's
configuration (``signoff/tssb_slice_monitor.toml``, variant lanes2), made
to measure its time and memory before a release run (design review R37
and R38). It judged the final database of run ``monitor-eco-3`` (commit
85aa6e5) with the configuration of commit 1424991, which adds the leakage
goal. It ran alone on the machine from the patched copy::

    make monitor-signoff LANES=2 SIGNOFF_JOBS=3 MONITOR_ARGS=--release \
        MONITOR_SIGNOFF_OUT=build/monitor/signoff_whole

``flow/memory_watch.py`` sampled the resident memory of the run's process
tree every 10 s. The run took 5,453 s (90.9 min). Its peak was 28.70 GB at
2,554 s, of which 11.0 GB were DRC tiles and 2.8 GB the functional timing;
release 2.0's routed slice reached 26.9 GB (run ``signoff-8``). The table
below gives the time from the run's start at which each check ended.

============  =======  =====  ============  =======  =====
Check         Result   s      Check         Result   s
============  =======  =====  ============  =======  =====
size          pass     62     rtl           pass     2577
placement     pass     71     macros        pass     2651
structure     pass     79     coverage      pass     2752
grid          pass     97     bench         pass     3501
design        pass     163    routing       pass     3875
frozen        pass     199    exceptions    pass     3908
equiv         pass     301    constrained   pass     3909
lvs           pass     349    clocks        pass     3909
crossings     pass     1986   sdc           pass     3909
parasitics    fail     2124   gatesim       pass     4515
electrical    pass     2125   drc           pass     5244
slack         fail     2132   mutants       pass     5453
corners       pass     2132   goals         error    0
power         error    2302   record        error    0
ir            error    2302
============  =======  =====  ============  =======  =====

Lock, rebuilt, antenna, levels and faults had nothing to judge: the copy
has no lock beside it, no view is listed for rebuilding, the kit has no
antenna rules, no macro is a hardened block, and no fault is listed. The
verdict was::

    SIGNOFF FAIL tssb_slice_monitor-lanes2 (not signed off): 23 passed; failed: power, ir,
    parasitics, slack, goals, record; not applicable: lock, antenna, rebuilt, levels, faults

- Slack: setup -8.7 ps on 12 of 60,338 endpoints (TNS -40.0 ps), as in run
  ``monitor-slack-3`` (monitor ECO record, section 5); hold +4.2 ps.
- Parasitics: 737 of 131,778 loaded nets had no or partial parasitics, the
  new leaf clock nets first. The timer could not find the 347 new
  registers that the extraction named: the ECO had created them with
  their names as the patched netlist spells them
  (``u_error_power_monitor_lower.sum_low[11]$_DFF_P_``), where the
  database holds the slice's own registers with their brackets escaped
  (``read_data\[24\]$_DFFE_PP_``). The written netlist and the parasitics
  then spelled them differently. The slack of this run therefore takes
  those nets without wire.
- Power and IR stopped on the same names ("the parasitics do not fit the
  layout"), so the run measured no leakage and the leakage goal had no
  figure.
- Record: ``runs/signoff.csv`` had no row for this configuration.

The failing checks other than slack are not tool faults: the cause was the
ECO's names, and run ``monitor-eco-5`` mends it (section 2).

2 Clock branch and names
========================

Two more runs of the ECO stages followed, each judged by ``make
monitor-signoff MONITOR_ONLY=slack,electrical,parasitics`` at ``-j 3`` and
by ``make monitor-checks``.

- ``monitor-eco-4`` (the stage scripts of commit afa6b60 with both changes
  below in the working tree; runs ``monitor-slack-4`` and
  ``monitor-checks-6``) escapes the brackets of new names, and hangs the
  branch buffers one stage higher, on the node above the port registers'
  branch, so that the new flip-flops see one stage fewer and arrive near
  the slice's mean.
- ``monitor-eco-5`` (commit afcf018; runs ``monitor-slack-5`` and
  ``monitor-checks-7``) keeps the escaped names, returns to the port
  registers' node, and gives both sidebands one shared branch buffer, so
  that the node gains one input pin instead of two.

The table below compares them with run ``monitor-eco-3``.

===================================  ==============  ==============  ==============
Figure                               monitor-eco-3   monitor-eco-4   monitor-eco-5
===================================  ==============  ==============  ==============
Cells added (flip-flops)             2,512 (364)     2,500 (364)     2,512 (364)
Old nets routed again                584             570             534
Flow setup WNS / TNS, ps             -20.3 / -335.7  -19.9 / -374.1  -21.3 / -307.5
Sign-off setup, ps (endpoints)       -8.7 (12)       -9.2 (12)       -6.2 (9)
Sign-off setup TNS, ps               -40.0           -44.2           -25.9
Sign-off hold, ps                    +4.2            +7.5            +8.6
Sign-off parasitics                  not run         PASS            PASS
Register skew at SS, ps              63.3            28.4            80.0
New flip-flops' arrival at SS, ps    343.5 - 360.9   301.6 - 315.5   366.9 - 378.4
Port registers' clock change, ps     3.8             7.3             3.6
Sinks moved beyond 3.3 ps            970             1,124           1,319
New cells' TT leakage, uW            13.1            12.4            12.7
===================================  ==============  ==============  ==============

One stage higher, the branch buffers loaded a node whose BUFx8 driver
carried a single 2.9 fF load, and the port registers' clock moved twice as
far. One shared branch buffer on the port registers' node moved it least
and gave the best setup and hold, but its 16 leaves arrive 46 to 58 ps
after the port registers and raise the register skew to 80.0 ps. Run
``monitor-eco-5`` is kept (commit afcf018). Its stage times were 6, 8, 8,
9, 30, 61, 39, 16 and 12 s at 8 threads (189 s; run ``monitor-eco-4``
6, 8, 6, 9, 33, 92, 36, 16 and 12 s). Its sign-off lines of run
``monitor-slack-5``::

    PASS  electrical   13 of 13 items passed, 548 s
    PASS  parasitics   3 of 3 items passed, 550 s
    FAIL  slack        35 of 36 items passed, 553 s
          fail setup/func/SS: -0.006222 ns (at least 0), u_dispersion_memory_upper.read_data[35]$_DFFE_PP_/QN
          to g_lanes.u_combiner_upper.dispersion_plus_q[10]$_DFF_P_/D; 9 of 60338 endpoints miss, by 0.02591 ns in all
    figures: period_ns=0.6667 setup_slack_ns=-0.006222 hold_slack_ns=0.008605

Its own checks (run ``monitor-checks-7``) pass six of seven, as before:
equivalence in two steps (273 s), scan shift, four-state reset, clock
skew, floorplan (11 of 11), and Vt mix and leakage (SLVT 11.4%, RVT
68.0%); clock arrival fails with 9.8 ps at most and 1,319 sinks beyond
3.3 ps.

3 Whole run of the kept database
================================

Run ``monitor-signoff-2`` judged the final database of run
``monitor-eco-5`` with the configuration of commit ef7ae1d, writing the
configuration's first row into ``runs/signoff.csv`` (``--record``, which
the command does not take together with ``--release``)::

    make monitor-signoff LANES=2 SIGNOFF_JOBS=3 SIGNOFF_RECORD=--record \
        MONITOR_SIGNOFF_OUT=build/monitor/signoff_whole2

A CI run (``ci-efc492a``) ran beside it for its first 24 minutes. It took
5,059 s (84.3 min), and its process tree peaked at 30.69 GB at 2,003 s
(DRC tiles 11.3 GB, scan shift timing 3.2 GB, functional timing 2.5 GB),
by the same sampling as section 1. The table below gives the time from the
run's start at which each check ended.

============  =======  =====  ============  =======  =====
Check         Result   s      Check         Result   s
============  =======  =====  ============  =======  =====
size          pass     68     sdc           pass     3198
placement     pass     83     clocks        pass     3198
structure     pass     105    constrained   pass     3198
design        pass     169    macros        pass     3254
frozen        pass     277    rtl           pass     3335
lvs           pass     461    coverage      pass     3474
grid          pass     540    ir            pass     3658
crossings     pass     547    bench         pass     3677
equiv         pass     980    routing       pass     3837
electrical    pass     2054   gatesim       pass     4186
parasitics    pass     2056   drc           pass     4822
slack         fail     2062   mutants       pass     5059
corners       pass     2062   goals         pass     0
power         pass     2769   exceptions    pass     3196
============  =======  =====  ============  =======  =====

Its last lines::

    FAIL  slack        35 of 36 items passed, 2062 s
          fail setup/func/SS: -0.006222 ns (at least 0), u_dispersion_memory_upper.read_data[35]$_DFFE_PP_/QN
          to g_lanes.u_combiner_upper.dispersion_plus_q[10]$_DFF_P_/D; 9 of 60338 endpoints miss, by 0.02591 ns in all
    PASS  goals        6 of 6 items passed, 0 s
          note: nets_rerouted = 3606, with no bound
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tssb_slice_monitor-lanes2 (not signed off): 27 passed; failed: slack; not applicable:
    lock, antenna, rebuilt, levels, faults, record

The figures of the ECO against release 2.0's recovered database (run
``leakage-9``) are given in the table below.

================================  ==================  ==================
Figure                            Release 2.0         Monitor ECO
                                  (``leakage-9``)     (``monitor-signoff-2``)
================================  ==================  ==================
Setup WNS, ps                     +10.7               -6.2 (9 endpoints)
Setup TNS, ps                     0                   -25.9
Hold WNS, ps                      +6.7                +8.6
Leakage at TT, mW                 2.013               2.0005 (goal 2.027)
SLVT / RVT share                  10.8% / 68.2%       11.4% / 68.0%
Static IR drop VDD / VSS          1.12% / 1.18%       1.22% / 1.27%
Cells added (flip-flops)          ..                  2,512 (364), goal 3,550
Cells removed / moved             ..                  58 / 0
Cell area, um2                    20,576              20,905.2
Power at TT, mW                   150.2               193.6
================================  ==================  ==================

The power figures are not comparable: the patched copy's ``test=workload``
runs 523 blocks at full rate where the released bench ran 51, so that the
monitor sees two whole windows, and the sign-off's power is the mean over
that run. The leakage is the sign-off's own figure, lower than release
2.0's although 2,512 cells were added; the cause was not read. The
sign-off counts 3,606 nets routed again, where the flow counts 534 old nets
routed again: the sign-off's figure takes in the new and changed nets as
well, by a rule it does not state. The Vt shares are those of the own
check (run ``monitor-checks-7``).

Every check but slack passes. The nine failing endpoints are the
combiners' ``dispersion_plus_q`` and ``dispersion_minus_q`` bits 9 to 11
and the coefficient memories' write enables, as in section 5 of the
monitor ECO record. The time of this run was not used for the release
plan, which takes run ``monitor-signoff-1``, made alone; its peak memory
is the larger, and the plan takes it.
