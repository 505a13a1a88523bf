.. ======================================================================
.. 2026-12-24-two-lane-signoff.rst    Whole sign-off of the two-lane slice
.. ======================================================================

######################################
Whole sign-off of the two-lane slice
######################################

1 Run
=====

The routed two-lane slice of commit 7a3bad5 (run ``route-lanes2-2``, with
the own checks passed) was signed off whole, alone on the machine, as::

    /usr/bin/time -v signoff run signoff/tssb_slice.toml -D variant=-lanes2 \
        -D design=design.json -D layout=build/flow -j 3

``flow/memory_watch.py`` sampled the resident memory of the run's process
tree every 10 s and booked each process to the check whose folder it works
in. Nothing else ran on the machine from start to end. The run (``signoff-8``)
took 1 hour 20 minutes and ended::

    SIGNOFF FAIL tssb_slice-lanes2 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_cycles_per_block=64 ... power_mw=150.43 period_ns=0.6667 setup_slack_ns=0.011173 hold_slack_ns=0.006689

Every check passed but record, which found no row for the two-lane variant
in ``runs/signoff.csv``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tssb_slice-lanes2: run once with --record, and commit it

The row is written by a run with ``--record``, which this run was not,
since it is not the release run. The throughput goal passed at 64 cycles a
block pair, static IR drop at 1.12% on VDD and 1.18% on VSS.

2 Checks
========

The table below gives each check in the order in which it ended, with the
time from the start of the run at which it ended and the peak resident
memory booked to its folder. The checks share their inputs (the
extraction, the timing sessions and the bench), so a check's time includes
the wait for them, and the timing sessions are booked to ``timing``.

============  =======  =========  ===================================
Check         Ended,   Peak, GB   Result
              s
============  =======  =========  ===================================
lock          0        0.0        3 of 3
size          41       0.0        2 of 2, 108,843 synthesized cells
structure     66       0.0        7 of 7
design        85       0.0        14 of 14
grid          88       3.4        7 of 7
lvs           664      (layout)   7 of 7
equiv         744      (netlist)  6 of 6
placement     987      1.0        4 of 4
crossings     1082     1.5        8 of 8
electrical    1552     (timing)   13 of 13
parasitics    1556     0.5        3 of 3
slack         1562     (timing)   36 of 36: setup +11.2 ps, hold +6.7 ps
corners       1562     (timing)   11 of 11
rtl           1596     3.4        7 of 7
power         2167     2.4        4 of 4: 150.4 mW (estimate)
bench         2320     1.8        16 of 16: 64 cycles a block pair
ir            2952     2.2        2 of 2: VDD 1.12%, VSS 1.18%
exceptions    2996     (timing)   3 of 3
constrained   2997     (timing)   19 of 19
clocks        2998     (timing)   16 of 16
sdc           2998     (timing)   23 of 23
coverage      3000     3.9        3 of 3
routing       3066     12.3       6 of 6
macros        3322     0.0        19 of 19
gatesim       3938     3.1        24 of 24
drc           4552     1.3        3 of 3
mutants       4788     3.4        2 of 2
goals         4788     0.0        2 of 2
record        4788     0.0        failed: no row for the variant
============  =======  =========  ===================================

The shared folders peaked at 5.5 GB (``timing``), 3.9 GB (``activity``)
and 1.9 GB (``layout``). The run's process tree peaked at 26.9 GB, 23
minutes in, with the command's own process at 14.0 GB and the routing
check's sessions at 11.2 GB. The command's own process held at most
15.1 GB, and ``/usr/bin/time`` gave 16.5 GB as its largest single process.
At ``-j 3`` the run thus keeps about 20 GB of the machine's 47 GB free.
``-j 4`` was not tried.

3 Figures
=========

The table below compares the two-lane whole run with the one-lane release
run.

======================  ====================  ====================
Figure                  ``signoff-7``         ``signoff-8``
                        (one lane, ``-j 4``)  (two lanes, ``-j 3``)
======================  ====================  ====================
Cycles a block pair     128                   64
Synthesized cells       70,434                108,843
Setup slack, SS         +12.4 ps              +11.2 ps
Hold slack              +6.6 ps               +6.7 ps
Power (estimate)        152.4 mW              150.4 mW
IR drop VDD / VSS       1.74% / 1.70%         1.12% / 1.18%
Whole run               44 min                80 min
======================  ====================  ====================

4 Recovered database
====================

The leakage recovery ECO of run ``leakage-lanes2-1`` and the own checks of
its netlist (equivalence, scan shift and reset, 64 s) were followed by the
ECO's whole sign-off on the same commit (run ``leakage-lanes2-2``)::

    signoff run signoff/tssb_slice_leakage.toml -D variant=-lanes2 -D design=design.json \
        -D layout=build/eco -D routed=build/flow -j 3

It ran beside two CI runs for about 42 of its 86 minutes, so its times are not a budget
of their own. It ended::

    SIGNOFF FAIL tssb_slice_leakage-lanes2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

with the same record failure as section 1. The table below gives its main
figures against the routed slice's.

======================  ====================  ======================
Figure                  ``signoff-8``         ``leakage-lanes2-2``
======================  ====================  ======================
Setup slack, SS         +11.2 ps              +10.7 ps
Hold slack, FF          +6.7 ps               +6.7 ps
Hold slack, shift, SS   +26.0 ps              +13.6 ps
TT leakage (estimate)   2.134 mW              2.013 mW, goal 2.068
Power (estimate)        150.4 mW              150.2 mW
IR drop VDD / VSS       1.12% / 1.18%         1.12% / 1.18%
Frozen                  (none)                24 of 24 items
Mutants, all / control  30 of 30, 17 of 20    29 of 30, 17 of 20
Whole run               80 min                86 min
======================  ====================  ======================

5 Leakage recovery
==================

The table below compares the routed two-lane database before and after
the leakage recovery ECO (run ``leakage-lanes2-1``). Vt shares count the
118,309 logic cells and the 29,036 flip-flops, and TT leakage is the sum of
the cells' Liberty leakage. The slack figures are the ECO's own timing on
the route's extracted parasitics, in which TNS is 0 in every mode and
corner.

======================================  ======================  ======================
Figure                                  Before                  After
======================================  ======================  ======================
RVT / LVT / SLVT, all cells             48.5% / 29.3% / 22.2%   68.2% / 20.9% / 10.8%
RVT / LVT / SLVT, flip-flops            86.9% / 9.9% / 3.2%     88.2% / 8.9% / 2.9%
TT leakage, logic cells (Liberty sum)   0.422 mW                0.265 mW
Setup WNS, functional, SS               +4.4 ps                 +5.5 ps
Hold WNS, functional, SS / FF           +25.1 / +10.1 ps        +24.6 / +10.1 ps
Hold WNS, scan shift, SS / FF           +24.7 / +10.1 ps        +14.8 / +10.1 ps
======================================  ======================  ======================

6 Not run
=========

- No row for the two-lane variants stands in ``runs/signoff.csv`` yet.
  The release run writes them with ``SIGNOFF_RECORD=--record``.
- The release run itself, ``make signoff`` from a clean checkout at the
  opening of a session, was not made.

The release run was made afterwards, on commit e9babe9 (release 2.0
record).
