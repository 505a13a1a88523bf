.. ======================================================================
.. 2026-12-23-release-signoff.rst    Whole sign-off of the released slice
.. ======================================================================

######################################
Whole sign-off of the released slice
######################################

1 Runs
======

The one-lane slice stays the released configuration, since the two-lane
slice missed static IR drop (two-lane capacity record). ``make signoff
SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`` ran on a clean checkout of commit
94360e9, which synthesizes, lays out to GDS, runs the own checks and the
whole sign-off command. The leakage recovery ECO and its own sign-off ran
from a second clean checkout of the same commit (``make signoff-leakage``).
The table below gives the runs.

============  =======  ===================================================
Run           Commit   Result
============  =======  ===================================================
signoff-5     94360e9  SIGNOFF FAIL in 46 minutes: 25 checks passed, the
                       throughput goal open, rtl and routing failed
signoff-5b    c025e90  ``--only lock,rtl,routing`` on the same layout:
                       routing open (both violations listed), rtl stopped
                       on a retimed pattern that matched no register
signoff-5c    cb1748f  ``--only lock,rtl`` on the same layout: rtl
                       stopped, since nothing behind the retimed list
                       changed in its random cycles
leakage-2     94360e9  ECO in 4 minutes (11,127 cells to RVT); its sign-off
                       ended by the kernel's out-of-memory killer after 18
                       checks passed, frozen, slack, electrical and clocks
                       among them, while CI and ``signoff-5`` ran beside it
leakage-3     cb1748f  Its sign-off again at ``-j 6``, ended by the
                       out-of-memory killer after 6 checks passed, beside
                       ``signoff-5c``
============  =======  ===================================================

The own checks of ``signoff-5`` passed: equivalence of the routed netlist,
scan shift through the eight chains (3,000 to 3,141 flip-flops, 3,652
shift cycles), the four-state reset of the RTL and the routed netlist, the
feed points and the Vt mix. The floorplan check listed the start
utilization (59.3%) and the placed utilization (60.4%) of the frozen L
core as pending.

2 Causes and fixes
==================

The rtl check of ``signoff-5`` failed on 64 registers::

    fail registers: 64 of 24160 registers' next states differ from the RTL:
    g_shared_lane.u_error_fft.g_section[0].g_butterfly.u_butterfly.delay_im[0][0], ...

They are the first delay place and the output registers of the error
transform's first butterfly at one lane. The equivalence proof of the same
netlist passed, as did sign-off's equiv check, so the netlist computes what
the RTL does, and the comparison of single registers could not follow how
synthesis built them. The error transform was listed under
``[[retimed]]``, as the sign-off command's help suggests for registers that
the equivalence proof covers, but the check then stopped::

    error run: nothing behind [[retimed]] changed in the random cycles
    (g_shared_lane.u_update_engine.error_im_q[0], ... and 46 more)

since the error transform is gated in those cycles. The list was taken out
again, and the 64 registers stand in the open items. Their cause in
synthesis was not found in this session.

The routing check failed on two violations::

    fail rules/Lef58CutSpacingTable/V6: 1 ...: _062949_ at 71.440 65.008 um
    fail rules/Metal_Spacing/M4: 1 ...: _073069_ and obstruction: ... at 147.228 79.692 um

The first is also in the router's own report. The second lies in the
1.08 um margin between the core and the notch's inner edge, where the
router ran a jog of an internal net beside the field pins. Both stand in
the open items with their place. A routing ECO on the database was not
written in this session.

The first release run, of commit eb5cd1a, had failed on the port buffer
item of the electrical check, at ``scan_out[1]``, whose chain ended on a
delay place whose inverted output also loads the next place. The flow now
buffers such an output (commit 94360e9).

3 Figures
=========

The table below compares the last whole run before this work with
``signoff-5``.

======================  ==================  ==================
Item                    ``signoff-4``       ``signoff-5``
======================  ==================  ==================
Setup slack, SS         +14.7 ps            +12.7 ps
Hold slack, FF          +8.6 ps             +8.4 ps
Shift setup, hold       +593 ps, +8.6 ps    +596 ps, +8.4 ps
Synthesized cells       89,483              70,434
Placed logic cells      99,351              76,202
Hold buffers            about 4,620         539
IR drop VDD / VSS       1.70% / 2.03%       1.69% / 1.70%
Power (estimate)        153.1 mW            151.5 mW
Coverage, lines         99.4%               99.4%
Coverage, branches      98.0%               98.1%
Mutants, all / control  29/30, 16/20        29/30, 18/20
DRC, LVS                0, 7 of 7           0, 7 of 7
Router violations       76 (notch)          1
======================  ==================  ==================

The mutant survivors are 2, 98 and 102, as before. Survivor 2 fails the
clock gating assertions in every bench run, but the mutant check removes
assertions, so it survives there (mutant survivors record).

4 Open and unchecked
====================

- The two routing violations (open items).
- The whole sign-off of the database after leakage recovery did not end:
  the checks after the first 18 were not run on it. The earlier ECO run
  ``leakage-1`` passed lock, frozen, placement, routing, slack, electrical
  and power on the layout before the cell work.
- The rtl miss (open item), whose cause in synthesis was not found.
- ``signoff-5`` was not repeated, so its verdict stands as run.
