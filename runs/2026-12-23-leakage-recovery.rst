.. ======================================================================
.. 2026-12-23-leakage-recovery.rst    Vt swaps to RVT on the routed slice
.. ======================================================================

######################################
Leakage recovery on the routed slice
######################################

1 Run
=====

Run ``leakage-1`` is the leakage recovery ECO (``make leakage``, stage
``7_1_leakage``) on the routed one-lane database ``6_final`` of commit
6fbe206. The sign-off command then ran on the ECO's database of commit
3a6ad72 with its own configuration::

    signoff run signoff/tssb_slice_leakage.toml \
        --only lock,frozen,placement,routing,slack,electrical,power -j 4

Commit d485018 changed only comments and a report's name, and rebuilt the
same DEF, byte for byte.
For the figures before, ``signoff run signoff/tssb_slice.toml --only
slack,power`` ran on ``6_final``. Its figures equal those of ``signoff-4``
(setup +14.7 ps, hold +8.6 ps, 153.06 mW), and so do its Vt counts, so the
two runs judged one layout.

2 Cause and fix
===============

Synthesis left 13.0% of the logic cells SLVT and 20.9% LVT. At TT the SLVT
cells take 78% of the logic cells' leakage (172.2 of 221.1 uW by the
Liberty sum). The RVT share was already 66.1%, above the 30% that the
requirements ask after recovery, so the ECO spends setup slack where it
saves most, on the SLVT cells first.

A first version took cells by slack alone, 2,000 to a batch, and most
batches were taken back whole. The cells of one path share its slack, so a
batch swapped many cells of one path and broke it. A batch now takes one
cell of each slack value, and a broken path gives back only the swaps on it
(or, failing that, those that load its nets). That version swapped 12,493
cells. It also swapped four cells of the scan enable tree, whose slews the
functional mode does not see with scan_en held, so cells that the
functional mode does not time now stay as built, and the SLVT cells whose
swaps were taken back get a second pass before the LVT cells (13,521
cells).

Sign-off passed that database, but its worst slew rose from 264 to 295 ps
of the 320 ps limit, at a BUFx3 of the scan enable's tree that the
functional mode does time::

    slew/func/SS  0 pins over; worst rebuffer6145/Y 0.2953 ns (at most 0.32)

The ECO now holds slews to 256 ps, the kit's limit less the 20% margin of
the flow's repair, and a swap that puts one more pin over it is taken back.
That is the version of this run. Its log::

    leakage: 32353 LVT and SLVT logic cells, 139 masters with equal RVT twins, 1318 clock tree or dont_touch cells left alone
    cells swapped               13513
    from lvt                     8519
    from slvt                    4994
    taken back                  18546
    batches                       244
    untimed left                    7
    cells moved                     0

3 Result
========

The table below compares the routed database with the ECO's. The Vt mix
counts the 99,351 placed logic cells (fill, tap and decap cells left out),
and the TT leakage is the sum of each cell's state-free leakage in the
kit's TT Liberty files (``make leakage``). The rows marked sign-off are the
sign-off command's, and the flow rows are the ECO session's own timing.
The worst slew before is that of ``signoff-4``, since the run before left
the electrical check out.

==============================  ====================  ====================
Figure                          ``6_final``           ``7_1_leakage``
==============================  ====================  ====================
RVT                             65,638 (66.1%)        79,151 (79.7%)
LVT                             20,803 (20.9%)        12,284 (12.4%)
SLVT                            12,910 (13.0%)        7,916 (8.0%)
TT leakage, Liberty sum         221.1 uW              158.8 uW
TT leakage, sign-off, cells     175.1 uW              126.0 uW
leakage_power_mw (sign-off)     1.980 mW              1.931 mW
power_mw (sign-off)             153.06 mW             152.93 mW
Setup, SS (sign-off)            +14.7 ps              +13.2 ps
Hold, SS / FF (sign-off)        +24.8 / +8.6 ps       +26.3 / +8.6 ps
Shift setup / hold (sign-off)   +593 / +8.6 ps        +593 / +8.6 ps
Worst slew (sign-off)           264 ps                264 ps
Setup, SS (flow)                +6.4 ps               +7.0 ps
Hold, SS / FF (flow)            +25.7 / +9.2 ps       +25.7 / +9.2 ps
==============================  ====================  ====================

The sign-off power check weighs each leakage state by the workload, so its
cell figure is lower than the Liberty sum. It reads 1.805 mW for the 14
macros in both databases, so the ECO's goal (``leakage_power_mw`` at most
1.945 mW) rests on the cells alone. Setup and hold stay free of violations
in both modes at SS, TT and FF. The flow's session reads setup 6 to 8 ps
under sign-off, so its 10 ps floor left 13.2 ps there.

4 Sign-off checks
=================

Every check of the ``--only`` run passed, as the table below shows. The
frozen check found no change in logic, placement, clock tree, pins,
outline or any layer from M1 to M9.

============  ============  ===============================================
Check         Items         Figures
============  ============  ===============================================
lock          1 of 1        locked files unchanged
frozen        22 of 22      cells_resized 13,513; added, removed, moved
                            and nets_rerouted 0
placement     4 of 4        check_placement clean, taps within 12.42 um
routing       6 of 6        0 violations, 0 opens of 105,598 nets, 0 shorts
slack         36 of 36      setup +13.2 ps SS, hold +8.6 ps FF
electrical    13 of 13      0 pins over slew or capacitance limits
power         4 of 4        152.93 mW, 100% of pins annotated (estimate)
============  ============  ===============================================

The ECO's own checks were each seen to fail. The twin check first failed
on the real twins, whose LEF obstructions name their own Vt implant layers
(SLVTN against RVTN). Implant shapes now compare by layer type and place,
and a copy of the script that paired INVx1 with INVx2 stopped with::

    [ERROR FLW-0702] INVx1_ASAP7_75t_SL and INVx2_ASAP7_75t_R differ in size or pin shapes

The report of ``make leakage`` failed on a copy of the ECO's netlist with
one INVx1 made INVx2 (not a Vt twin), and on a copy with every RVT cell
made SLVT (RVT 0.0%, SLVT 86.8%, leakage up, swaps to another Vt).

5 Not checked
=============

The whole sign-off was not run on the ECO's database, so DRC, LVS, IR, the
clocks check, the bench, gate-level simulation, the logic checks and the
goals are unchecked by the command. The goal on ``leakage_power_mw`` would pass by the power
figure (1.931 mW against at most 1.945 mW). The equivalence proof of the
ECO's routed netlist against the RTL (``make equivalence
FINAL_DB=build/flow/7_1_leakage.odb``) passed in 51 s, and so did the own
scan shift check (8 chains of 3,044 to 3,183 flip-flops, 3,695 shift
cycles) and four-state reset check of that netlist.
