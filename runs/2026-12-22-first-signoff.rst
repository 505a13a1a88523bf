.. ======================================================================
.. 2026-12-22-first-signoff.rst    First whole sign-off run
.. ======================================================================

##########################
First whole sign-off run
##########################

1 Run
=====

The layout of commit 5d9fe9f was built from a clean stage state with
``make finish THREADS=8`` (3 minutes from floorplan to GDS), and the whole
sign-off ran on it with ``signoff run signoff/tssb_slice.toml -j 8
--record``. It took 1,514 s and ended::

    SIGNOFF FAIL tssb_slice (not signed off): 26 passed; failed: ir; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, in both modes (``func`` and ``shift``) and at the
SS, TT and FF corners. Its figures are in runs/signoff.csv.

2 Results
=========

The table below gives the main figures of the run.

=================================  ================================
Figure                             Value
=================================  ================================
Setup slack, func, SS              +16.3 ps
Hold slack, func, FF / SS          +9.6 ps / +25.8 ps
Hold slack, shift, FF / SS         +9.6 ps / +11.5 ps
clk_dsp insertion, SS / FF         292 ps / 175 ps
Clock skew                         32.7 ps
Port skew                          9.7 ps
Clock slew at TT                   26.1 ps (limit 60)
Synthesized / placed cells         84,768 / 94,243
Router violations, DRC markers     0 / 0 (49,987 in stock rules)
Lines / branches covered           99.3% / 99.0%
Mutants caught, all / control      96.7% / 85.0%
Power (workload, TT)               152.4 mW, of it 136.7 mW macros
Static IR drop, VDD / VSS          4.37% / 4.25% (limit 3%)
Cycles per block pair              128 (limit 64)
=================================  ================================

The rtl check proved all but 2,353 of 71,191 compare points, which rest on
20,000 random cycles (the combiner's partial products). The equivalence
proof of the project's own flow (``make equivalence``) proved the same
routed netlist equal to the RTL.

3 Misses
========

**IR drop.** The report reads::

    fail drop/VDD: 4.3731 % (at most 3), 30.6 mV at u_coefficient_b_memory_lower.u_macro (240.052, 50.64)
    fail drop/VSS: 4.2534 % (at most 3), 29.8 mV at u_coefficient_a_memory_lower.u_macro (72.868, 61.44)
    note: static, with ideal supplies: VDD over its 30 pin shapes on M9; VSS over its 31 pin shapes on M9

The worst points lie on macros. Of the 152.4 mW, 136.7 mW are the macros'
power as their Liberty and the requirements' estimates give it, far above
the 36 mW that the estimates alone add up to, so the figure is an estimate
and its source must be read first. The supplies were fed over every M9 pin
shape, not yet at the bump pads that the specification names, which will
raise the drop further. The M8 and M9 straps have not been sized from the
power estimate yet. Both items stand in signoff/pending.

**Throughput.** 128 cycles a block pair at one lane, as planned for this
size (Specification, section 1.1).

4 Not checked
=============

The run started on the layout of commit 5d9fe9f. A second flow run, for
commit af3ec7e (a wider slew margin in design repair), rewrote the files in
build/flow at 22:44, about 21 minutes into this run, while the drc check
was still running. The input hashes in report.json equal the files left
after that rewrite, so which of the two layouts each late check read is
not certain. The next whole run must start with no other flow run beside
it. No [[fault]] is listed, and no view is compared by
[[rebuilt]].
