.. ======================================================================
.. 2026-12-23-notch-pins.rst    Router markers at the field pins cleared
.. ======================================================================

######################################
Router markers at the field pins
######################################

1 Cause
=======

Every routed layout up to run ``route-4`` left 76 markers in the router's
own report, a short and an end-of-line spacing on M4 at each of the 38
field pins on the notch's inner edge. The report of the layout of commit
aca253c (run ``notch-before``) holds these two records for the pin
``fe_lower_valid``::

    violation type: Lef58SpacingEndOfLine
        srcs: net:fe_lower_valid obstruction:
        bbox = (147.2580, 87.0320) - (147.2580, 87.1360) on Layer M4
    violation type: Short
        srcs: net:fe_lower_valid obstruction:
        bbox = (147.2570, 87.0720) - (147.2590, 87.0960) on Layer M4

Each field pin is an M4 rectangle 0.3 um deep and 0.024 um wide, which
ends on the notch's inner edge (x = 147.258 um). The DEF held only the
floorplan's own notch obstruction, which started 0.1 um further east, so
the markers could not come from it. The database of the floorplan stage
holds 30 more obstructions and a second placement blockage over the notch
(147.258, 76.680) to (245.430, 153.360) um, one on every layer of the kit,
all marked as reserved. The polygon die makes them, and the DEF writer
leaves them out. The router reads them, and the end of every field pin
touches the one on M4. That is the short, whose box is 2 nm wide across
the pin end, and the missing 0.024 um of end-of-line spacing. Sign-off
reads the DEF and never saw these obstructions, so its routing check
passed.

The router's own rule check on the main line's last routed database, over
the area around the inner edge, reported the 76 markers, and none once the
reserved M4 obstruction had been removed from the database in memory.

2 Fix
=====

The floorplan script removes the reserved obstruction on M4, the pin
layer. The notch's own M4 blockage stands 0.1 um off the inner edge, as
before, but now stays flush with the notch's lower edge, which has no
pins, so that no M4 wire can run out of the die along it. On the other
layers the own blockage now lies flush with the notch, as the reserved
ones do, so that the DEF shows what the router sees. The pins are
unchanged and stay on the inner edge.

The 0.1 um strip between the inner edge and the M4 blockage lies outside
the die. ``checks/check_route.py`` therefore fails on any point of a
routed wire, via or patch outside the die polygon, in the nets and the
special nets, and it counts every router marker with no exception for
the notch. The row ``router_notch_markers`` is removed from the pending
list.

3 Result
========

Both runs below went from synthesis through detailed routing with
THREADS=4, ``notch-before`` on commit aca253c and ``notch-after`` on
commit 5077a04. Run ``route-4`` (THREADS=8) is given for reference. The
table below gives the route-stage figures.

=====================  ==================  =================  ==============
Item                   ``notch-before``    ``notch-after``    ``route-4``
=====================  ==================  =================  ==============
Router markers         76                  0                  76
Setup WNS at SS        +6.4 ps             +8.3 ps            +9.6 ps
Hold WNS at SS         +25.7 ps            +25.6 ps           not recorded
Hold WNS at FF         +9.2 ps             +9.6 ps            +9.4 ps
Unrouted nets          0                   0                  0
Cells after routing    99,309              99,879             100,381
=====================  ==================  =================  ==============

Against the run at the same thread count, setup gained 1.9 ps and hold
at FF, the worst corner, 0.4 ps, while hold at SS lost 0.1 ps. The fix
does not account for the lower setup figure against ``route-4``, since
the run before the fix, also at THREADS=4, lies 3.2 ps under it. Shift
hold of ``notch-after`` is +25.6 ps at SS and +9.6 ps at FF.

On ``notch-after``, ``make ci-route`` passes (0 markers, 0 wire points
outside the die), and ``make check-floorplan`` passes with 38 pins on the
notch, 109 south and 42 west. After ``make finish``, sign-off was run with
``--only routing,placement,slack -j 4`` and ended SIGNOFF PARTIAL with
all three checks passed: routing 6 of 6 items (0 violations, 0 shorts, no
net wholly outside the die), placement 4 of 4 and slack 36 of 36 (setup +12.7
ps, hold +9.4 ps).

4 Checks on bad inputs
======================

``check_route.py`` failed (exit 1) on the reports of the main line's last
routed layout, whose figures equal those of ``notch-before``, naming
``routing:rules/Lef58SpacingEndOfLine/M4`` and ``routing:rules/Short/M4``,
38 markers each. It failed with
``routing:outside_die`` on a copy of that DEF in which the M4 wire of
``fe_lower_valid`` ended at x = 147.300 um, and on one in which that wire
carried a patch reaching 147.306 um. It stopped with exit 2 on a copy with
no SPECIALNETS section.

Not run here: the other groups of sign-off, including DRC and LVS of the
GDS, and a run at THREADS=8.
