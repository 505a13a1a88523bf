.. ======================================================================
.. 2026-12-23-two-lane-floorplan.rst    Two-lane floorplan on the bump grid
.. ======================================================================

######################################
Two-lane floorplan on the bump grid
######################################

1 Cause
=======

The two-lane slice of release 1.0's floorplan missed static IR drop on VSS.
Its southeast macros stood in four columns against the east core edge, and
the slice sat at the one-lane bump offset, the first VDD pad at (10, 10) um.
The notch edges (x = 165.888 um, y = 86.4 um) cut the pads at (160, 110),
(160, 160), (185, 85) and (235, 85), so the southeast corner kept two VSS
pads and the north leg no VDD pad east of x = 118 um. The ir check on that
layout (``lanes2-ir-0``, ``signoff run --only ir`` at ``-j 4`` on commit
fe2ccd0, built at ``LANES = 2``) repeated the miss of attempt c::

    FAIL  ir           1 of 2 items passed, 971 s
            fail drop/VSS: 3.4179 % (at most 3), 23.9 mV at u_spectra_memory_lower_1.u_macro (271.156, 18.72)

2 Fix
=====

The offset and the macro columns were chosen together (Specification,
section 7). Over all offsets the worse rail keeps 11 or 12 pads, and the
offsets that keep 12 leave 16 on the other rail. The combiner channel and
the input buffer channel now lie on VDD pad columns (x = 61 and 111 um),
and the two update pairs stand either side of the VDD column at x = 211 um,
with a 19.3 um channel of logic between them and an 18.6 um strip of logic
by the east edge. The offset (11.0, 35.5) um brings every macro centre
within 21.8 um of a pad of each rail, and keeps 12 VDD and 16 VSS pads.

The floorplan check gained an item that holds every macro centre within
25 um, half the bump pitch, of a pad of each rail. It was run on the old
placement before the fix (``floorplan-check-lanes2``) and failed::

    FAIL    macro pads               worst u_spectra_memory_lower_1.u_macro 39.6 um from a VSS pad, allowed 25.0; 5 farther, first u_input_memory_lower.u_macro 36.7 um from VDD

On the new layout it passes with the worst at 21.8 um
(u_spectra_memory_upper_1, VDD).

3 Result
========

The table below gives the ir check before and after, each ``signoff run
--only ir`` at ``-j 4``. Both figures are estimates, since they rest on the
SRAM estimates and the macros' typical-only views.

==========  ===============================  ===============================
Rail        ``lanes2-ir-0`` (old floorplan,  ``lanes2-ir-1`` (bump grid,
            offset (10, 10))                 offset (11.0, 35.5))
==========  ===============================  ===============================
VDD         0.96% (6.71 mV) at               1.12% (7.84 mV) at cell
            u_spectra_memory_upper_1         ``_198987_`` (53.9, 112.1)
            (232.7, 19.1)
VSS         3.42% (23.9 mV) at               1.18% (8.24 mV) at the clock
            u_spectra_memory_lower_1         buffer of
            (271.2, 18.7)                    u_spectra_memory_lower_0
                                             (231.4, 33.5)
Feed        126 VDD and 75 VSS points        84 VDD and 114 VSS points
==========  ===============================  ===============================

Both rails are now under the one-lane figures (1.74% and 1.70%), which
leaves about 1.8% of the 3% to the package and the bumps. The ir check of
``lanes2-ir-1`` ran on the layout before the hold repair of the route
(section 4), which added 13 buffers and left every other cell and wire in
place.

4 Hold on the route
===================

The first route on the bump grid (``route-lanes2-1``) kept setup but left
hold thin: +2.9 ps at FF on a macro write mask and +1.6 ps at SS in shift
on the scan input of the pclk chain head, where the global route had read
+12.0 and +21.9 ps. Sign-off read the hold as +1.4 ps (``slack-lanes2-1``).
The leakage ECO then stopped in its shift step, since an endpoint that
starts under a floor may not get worse::

    [ERROR FLW-0705] scan shift misses its floors after the swaps: hold_ss 1.6 ps under 1.6 ps

The detailed route is shorter than the global route's estimate, and the
scan input's wire fell from 23 to 12 ps. Two stages now repair hold on the
extracted wires, one for each mode (``5_4_route_hold``,
``5_5_route_shift_hold``). The decap and filler cells leave, every other
cell is locked, the buffers are legalized, and only their nets are routed
again before the decap cells return. Run ``route-hold-1`` added 12
buffers in the functional mode and one in shift, with no router violation.

==================  ==================  ==================
Figure (flow)       Before the repair   After the repair
==================  ==================  ==================
Setup, SS           +4.4 ps             +4.4 ps
Hold, FF            +2.9 ps             +10.1 ps
Hold, shift, SS     +1.6 ps             +24.7 ps
Hold buffers        0                   13
==================  ==================  ==================

5 Floorplan review
==================

The floorplan departs in detail from the plan's sketch, since the macro
columns stand on the bump grid and no longer on the die edge, so it was
reviewed once, before its whole run, by one reviewer given only the
requirements, the plan and the floorplan. The findings and what was done
stand in the Design review as R31 to R35. One was tried and not kept: copy
B of each sideband over the input spectra that its update engine reads
(``route-swap-1``). The first detailed route then left 286 violations over
the copy A macros at the junction, and the reroute of 3,579 nets took
setup at SS from +4.4 to -8.7 ps on the paths from the mirror memories to
the combiners::

    Startpoint: u_mirror_memory_lower.read_data[24]$_DFFE_PP_
    Endpoint: g_lanes.u_combiner_upper.other_minus_q[15]$_DFF_P_
                                  -8.7   slack (VIOLATED)

The same trial route showed that the route repair could not read DeadEnd
markers, whose boxes carry spaces inside the brackets. The reader was
mended.

6 Not checked
=============

- The floorplan check measures macros only. The strip of framers and
  forward transforms by the notch edge lies up to about 46 um from the
  nearest VDD pad, and only the ir check judges it.
- The IR figures hold for the offset above. A slice placed at another
  phase of the bump grid was not analysed.
