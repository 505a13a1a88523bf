.. ======================================================================
.. 2026-12-22-equivalence.rst    Equivalence of the placed netlist
.. ======================================================================

##################################
Equivalence of the placed netlist
##################################

``make equivalence`` proves the RTL equal to the netlist written from the
last layout of the flow, which is the detailed placement with the scan
flops swapped and the chains stitched (commit 51205ce). The scan outputs
are taken off both designs, ``scan_en`` is held low, both clocks are
listed and the registers may be paired in any way that the proof finds,
with hints from the inner stages of synthesis. The 14 macros are compared
at their pins. On the placed netlist of 88,153 instances the proof
passed::

    == equivalence of build/equiv/netlist/3_2_detail_place.v
    equivalence: 28 s, exit 0
    equivalence: PASS

To see it fail, the target was run twice more on copies of that netlist
with one gate changed each. In the first copy the AND2 instance
``_120094_`` in the datapath became an OR2. The proof found no relation
between the registers of the two designs and gave no answer within its
budget, so the target failed::

    == equivalence of build/equiv/bad/one_gate.v
    equivalence: 577 s, exit 2
    equivalence: FAIL

In the second copy the OA211 instance ``_124913_``, which drives the data
input of the ``apb_pready`` register, became an AO211. The proof found a
difference at ``apb_pready`` and named the changed gate among its
suspects::

    == equivalence of build/equiv/bad/pready_gate.v
    equivalence: 37 s, exit 1
    equivalence: FAIL

The results are summarized in the table below.

=================================  ============  ========  ========
Netlist                            Result        Exit      Time
=================================  ============  ========  ========
placed, as written                 equivalent    0         28 s
AND2 to OR2 in the datapath        no answer     2         577 s
OA211 to AO211 before apb_pready   different     1         37 s
=================================  ============  ========  ========

The proof covers the functional mode alone. The shift mode, glitches on
the clocks and resets, and the crossings between the clocks are not
checked by it. The crossings are left to sign-off, and the shift path to
the scan shift simulation. A fault in the datapath can end as no answer
after about ten minutes rather than as a difference, which still fails
the target. The routed netlist has not been proved yet. It is proved by
pointing ``FINAL_DB`` at the routed layout once the routing stages land.
