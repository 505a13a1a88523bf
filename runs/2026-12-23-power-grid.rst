.. ======================================================================
.. 2026-12-23-power-grid.rst    Grid sized for the bump feed
.. ======================================================================

######################################
Power grid for the bump feed
######################################

1 Cause
=======

The first whole sign-off run (``signoff-1``) fed both rails over every M9
pin shape, which the Specification, section 7, does not allow, and still
read 4.37% on VDD and 4.25% on VSS. The power of the workload run at the
typical corner is 152.4 mW, and 136.7 mW of it is the 14 macros. The
sign-off power report gives each register-file macro 8.07 mW and each
single-port macro 4.03 mW from the kit's views (1.345 pJ for each edge of
each clock pin at 1.5 GHz), and the SRAM estimates of the requirements add
3 mW and 2 mW. That is about 5 W/mm2 over the L, and about 16 mA a rail
into each register file through its M4 stripes.

The old grid had M8 and M9 straps of 1.6 um at an 8 um pitch, M5 and M6 at
5.4 um and M7 at 21.6 um, and the macros met only the core's M5 straps. A
static analysis of that grid with the bump feed, made with the router's
solver in a scratch session that was not kept, read about 8% on both
rails, with the worst nodes at the macros and in the southeast corner.

2 Fix
=====

M8 and M9 went to the deck's widest strap (2 um) at its wide-metal spacing
(1 um), M5 to M7 to a 2.7 um pitch, and every macro got its own M5 mesh at
0.48 um and M6 mesh at 1.35 um, joined to the core's M7. The sign-off
configuration feeds each rail at three points along every M9 strap under
each of its 16 um pads (13 VDD and 11 VSS pads, Specification, section 7),
written by ``flow/bump_sources.py`` from the routed DEF.

The grid takes under a fifth of the M5 to M7 tracks. Global routing used
10.6% of M5, 17.7% of M6 and 9.7% of M7 on the old grid, and the new one
routed with the same result: no overflow, no router marker besides the 76
at the notch pins, setup +9.2 ps at SS and hold +9.0 ps at FF (run
``route-3``).

3 Result
========

The table below compares the sign-off ir check before and after. The run
after is ``signoff run --only ir`` on the layout of commit d10582c (run
``route-3``). Both figures are estimates, since they rest on the SRAM
estimates and on the macros' typical-only views.

===========  ==============================  =============================
Item         ``signoff-1`` (old grid,        ``route-3`` (new grid,
             fed over every M9 pin)          fed at the bump pads)
===========  ==============================  =============================
VDD drop     4.37% (30.6 mV)                 1.69% (11.9 mV)
VSS drop     4.25% (29.8 mV)                 1.87% (13.1 mV)
Worst node   u_coefficient_b_memory_lower    u_coefficient_b_memory_lower
                                             (VDD), a clock buffer at
                                             (218.8, 9.7) um (VSS)
Power        152.4 mW                        152.2 mW
===========  ==============================  =============================

The drop limit of the requirements is shared between the levels of a
hierarchy. The slice is flat and its figure is its own, so the chip's
package and bump drop must fit in what is left of the 3%.

Only the ir check and the checks that it needs were run on this layout.
