.. ======================================================================
.. 2026-12-23-routing-repair-and-recovery.rst    Routing fixes and the ECO
.. ======================================================================

######################################
Routing fixes and the recovery ECO
######################################

1 Runs
======

The table below gives the runs of this record. Each flow ran at
``THREADS=8``.

================  =======  ==================================================
Run               Commit   What ran
================  =======  ==================================================
route-1           5eb6925  ``make finish``, then ``signoff run --only
                           lock,routing,slack,electrical``
leakage-4         e115a02  ``make eco`` on the layout of ``route-1``
eco-signoff-1     8bffb6d  ``signoff run signoff/tssb_slice_leakage.toml
                           --only lock,frozen,goals,slack,electrical,power,
                           clocks`` on the database of ``leakage-4``
================  =======  ==================================================

2 Routing
=========

Run ``signoff-5`` failed the routing check on two violations, each listed
in the open items since.

The M4 spacing at (147.228, 79.692) um lay in the margin beside the
notch's inner edge. Sign-off reads the notch as one wide obstruction flush
with the die edge, and a wide shape needs 72 nm of spacing on M4. The pin
layer's blockage in the notch stood 0.1 um off the edge, so that the field
pins would not touch it, and the router ran an internal net's wire end to
61 nm from the edge. The pin stage now brings that blockage flush with the
edge between the field pins, and leaves each pin a gap of 84 nm on either
side of its centre, in which its own 24 nm wire keeps 72 nm.

The V6 cut spacing at (71.44, 65.01) um was a one-track M6 jog over the
lower coefficient memory: two V6 cuts of net ``_062949_`` 64 nm apart,
which the router also reported. On the database of ``signoff-5``,
rerouting that net alone left the same jog, also with another router
seed. Rerouting the 461 nets whose wire comes within 1 um of the marker
cleared it in 9 s::

    touched 461 nets
    [INFO LPN-0001] detailed_route: wall 9.38 s, cpu 27.27 s, peak 2142 MB
    markers after: 0

The detailed route stage now does this by itself while markers remain,
with a reach of 1, 2 and 4 um in three rounds. On the layout of
``route-1`` the router left no violation at its first pass, so the repair
did not run. Sign-off's routing check then passed every rule and named the
two rows of the open items as failing nothing::

    fail pending/rules/*CutSpacing*/V6: nothing fails under the pending row ...: remove the row
    fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row ...: remove the row

Both rows were taken out. Setup slack was +12.0 ps at SS and hold +5.3 ps,
at FF in scan shift, against +12.7 and +8.4 ps in ``signoff-5``.

3 Leakage recovery
==================

The ECO now works in a build folder of its own (``make eco``), in the
order and with the margins of the Specification, section 8. Run
``leakage-4`` took 57 s for the swaps and 8 s for the shift step. Its
report::

    vt     cells before   share  cells after   share  leakage before uW  leakage after uW
    LVT           19179   25.1%        13231   17.3%              33.48             25.74
    RVT           42923   56.2%        54027   70.8%               8.93             10.27
    SLVT          14222   18.6%         9066   11.9%             172.56            120.67
    total         76324  100.0%        76324  100.0%             214.97            156.68

    swapped LVT to RVT: 7526
    swapped SLVT to LVT: 1578
    swapped SLVT to RVT: 3578

No level of the clock tree was kept. Swapped whole, in a version of the
step that was not committed, seven of its eight levels put 1 to 38 paths
under their floors, and four widened the spread of register arrivals by
more than 2 ps. Taking back the cells above the
broken paths left partial levels, which widened the spread by up to 9 ps
at SS (30.7 ps before)::

    leakage: clock level 4, 0 of 20 cells kept (spread 39.8/4.2 29.3/2.6 ps), ...
    leakage: clock level 7, 0 of 501 cells kept (8 paths under their floors, spread 38.5/4.2 29.1/2.7 ps), ...

The 1,249 clock cells therefore stay LVT as built. The shift step found no
miss (setup +594.8 ps, hold +18.3 ps at SS and +7.0 ps at FF, in the ECO's
own timing).

Sign-off on the recovered database (``eco-signoff-1``) passed frozen (23
items, with 12,682 cells resized and none added, removed or moved, and no
net rerouted), slack (setup +11.6 ps at SS, hold +5.3 ps), electrical,
power (151.48 mW, 1.928 mW of it leakage) and clocks. Its goals check
stopped on two figures that only the whole run measures (die area and
bench cycles). The equivalence proof, scan shift and four-state reset of
the recovered netlist passed (``make netlist-checks
FINAL_DB=build/eco/7_2_leakage.odb``).

4 Not checked
=============

The ECO's clock step was seen to take every level back, so no clock swap
reached the shift step, whose take-back was not exercised. The whole
sign-off of the recovered database is the release run's.
