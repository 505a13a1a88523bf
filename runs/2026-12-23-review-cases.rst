.. ======================================================================
.. 2026-12-23-review-cases.rst    Directed runs of review items R16 to R21
.. ======================================================================

######################################
Review items R16 to R21
######################################

1 Runs
======

Each item of the second reading of the plan (Design review, items R16 to
R21) got a directed bench run or assertion, which was run on the design as
it stood before any fix. The table below gives what each one showed then
and what was changed. Every run of the bench then passed at one and at two
lanes on the merged design, and the lines quoted are from the bench logs of
those first runs.

=====  ==========================  ================================================  ==========================================
Item   Run                         Before the fix                                    Change
=====  ==========================  ================================================  ==========================================
R16    ``test=clean_signal``       28 upper and 32 lower of 736 decisions differed   Four-pair half-sample interpolator and its
                                   from the transmitted symbols, every beat equal    transpose in the error path, symbol grid
                                   to the model (60 errors at both lane counts)      from sample 8 (Specification 3.7 to 3.9)
R17    ``test=framing`` with the   ``BENCH FAIL test=slip with 195 errors`` and      A lone start is held until the other
       ``slip`` vectors            ``BENCH FAIL test=framing with 642 errors``:      sideband has one, and dropped after 31
                                   every block after the slip was lost               discards of the other (Interface 2.3)
R18    ``test=enable`` with the    Passed. A model that tags slots from the          None
       ``join`` vectors            current enables fails the generator's pairing
                                   check, so the check is live
R19    ``test=reset_min`` answer   Passed (34 reads correct, 33 refused). With a     None, the assertion ``answer_held`` added
       sweep                       reset on the answer register in a scratch
                                   copy, 28 points returned zeros without PSLVERR
R20    ``test=freeze``             814 errors at one lane and 827 at two: block      A freeze set while no slot runs also sets
                                   37 wrong and 128 of 128 coefficient entries       the last slot's freeze tag
                                   differing, since an update read before the        (Specification 4.2, 4.4)
                                   stop overwrote the APB writes
R21    ``test=coefficient_load``   ``upper block 43 of the load window matches no    An APB write to copy A waits one cycle when
                                   table from 20 writes on`` (one lane), block 397   the combiner reads that entry at the same
                                   from 111 writes (two lanes), after the register   edge (Specification 5.1, Interface 5)
                                   file models were made to return unknown bits
                                   under a write mask at a same-edge read
=====  ==========================  ================================================  ==========================================

2 Notes
=======

The bench takes at most twelve runs, so the ``slip`` and ``join`` vectors run
after the ``framing`` and ``enable`` vectors of their runs, each from a new
power-up.

The register file models now return unknown data only in the bits under the
write mask when one word is read and written at the same edge. At two lanes
the mirror memory meets this for two words a block, and uses only the half
that was not written, so a macro that corrupts the whole word there would be
a hazard at two lanes. The slice is built at one lane.

The R21 collision depends on the schedule, about one in 128 writes at one
lane. The run loads the whole table while both streams run, so it meets the
collision on the design as it stood, but a change of the pipeline can move
it.

Synthesis, layout and sign-off of the changed RTL are recorded with the
sign-off run that follows.
