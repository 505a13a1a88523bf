.. ======================================================================
.. integration.rst    Notes for the chip integration of the slice
.. ======================================================================

######################################
Integration notes
######################################

1 Views
=======

``make handoff`` writes the views of the routed slice into ``build/views``
from the database after leakage recovery (``make leakage``), which has the
product Vt mix. The recovery swaps cells for their RVT twins in place, so
the layout, pins and wires are those that ``make finish`` builds. The table
below lists the views.

======================  ===============================================================
File                    Content
======================  ===============================================================
tssb_slice.gds          Layout, with the 14 memory macros as their kit abstracts
tssb_slice.lef          Abstract, pins on M4 and supply pins on M9, every used layer
                        blocked over the die
tssb_slice.v            Routed netlist with scan chains, fill, tap and decap cells
tssb_slice.spef         Parasitics of the routed signal nets
tssb_slice_ss.lib       Timing model at SS (0.63 V, 100 C)
tssb_slice_ff.lib       Timing model at FF
tssb_slice_func.sdc     Constraints of the functional mode
tssb_slice_shift.sdc    Constraints of the scan shift mode
tssb_slice_vt_mix.txt   Vt mix and TT leakage before and after recovery, fill, tap and
                        decap cells left out
======================  ===============================================================

Each timing model is written in a session that holds only its own corner,
from the functional SDC without its ``set_driving_cell`` line, so that no
input arc carries the driver assumed at this level. The model writer
leaves out exceptions with ``-to``, which here are the bounds and hold
exclusions between pclk and clk_dsp inside the slice (Interface, section
4), so a model can be tighter than the slice's own timing but never
looser. The memory macros have typical-only timing
views, so paths through them are estimates at both corners.

2 Placement in the chip
=======================

The outline is the L of the Specification, section 7. The northeast
notch belongs to the field reconstruction front end, whose outputs meet the
``fe_*`` pins on the notch's inner vertical edge. The ``dm_*`` outputs leave
on the west edge, and APB, clocks, resets and scan enter on the south edge.
Signal routing of the slice uses M1 to M7. M8 and M9 carry only its supply
straps, so the chip can cross the slice on M8 and M9 only with its own
supply.

3 Power
=======

The slice assumes the chip's VDD bumps at (10 + 50 i, 10 + 50 j) um and
its VSS bumps at (35 + 50 i, 35 + 50 j) um of the slice's own origin, with
16 um pads over its M9 straps (Specification, section 7). Placed otherwise
on the bump grid, the drop must be checked again. The slice's own static
drop is 1.69% of VDD on VDD and 1.70% on VSS (run ``signoff-5``), an
estimate that rests on the SRAM power estimates of the requirements. The
drop of the package and bumps adds to it within the 3% of each rail.

Decap cells fill every free site of the slice, 33,843 cells in run
``signoff-5`` (33,766 cells with 80.3 pF in run ``hold-5``). With the logic's own capacitance they hold under half of
what the logic needs for a droop of 5% within a cycle, if the slice alone
carries the charge of a cycle, and none of the memories' 130 pC a cycle by
the SRAM estimates (Specification, section 7.1). The chip's grid and
decoupling must supply the rest, and the memories that replace the kit's
views must bring their own decoupling.

4 Clocks and timing
===================

clk_dsp enters on the south edge and reaches its registers and macros
after 287 ps at SS and 170 ps at FF on average, with 21.3 ps of skew
between registers at both corners (``make clock-skew`` in run
``signoff-5``). The chip's tree
for clk_dsp must allow for this insertion delay. The memory macros are
clocked ahead of the registers on purpose, by up to 107 ps at SS (run
``hold-5``), so that their inputs meet the memories' hold time
(Specification, section 7). pclk is asynchronous to clk_dsp, and the only
crossings are the APB handshake and the reset synchronizers (Interface,
section 4). Both clocks take 5 ns in scan shift, with ``scan_en`` high.

5 Open items
============

The slice is built at one lane and takes 128 cycles for a block pair,
against the 64 cycles of the requirements, so the chip needs twice the
slices for the same line rate. The list of open items of the slice is
kept with its sign-off configuration.
