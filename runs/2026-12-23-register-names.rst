.. ======================================================================
.. 2026-12-23-register-names.rst    Register comparison of the error transform
.. ======================================================================

############################################
Register comparison of the error transform
############################################

1 Miss
======

The rtl check of ``signoff-5`` (commit 94360e9) failed on 64 registers of
the one-lane slice, the first delay place and the output registers of the
error transform's first butterfly::

    fail registers: 64 of 24160 registers' next states differ from the RTL: ...
    note: 3 registers of the final netlist have no partner:
      g_shared_lane.u_error_fft.chain_im[0][1], g_shared_lane.u_error_fft.chain_re[0][1], scan_lockup_pclk
    note: every difference comes through those registers

Its list of points names the partner that was missing on the RTL's side::

    only in the RTL: g_shared_lane.u_error_fft.chain_re[129]
    only in the RTL: g_shared_lane.u_error_fft.chain_im[129]

2 Cause
=======

Synthesis names the bits of an unpacked array by element, so the input
register of each transform, the first row of the chain arrays, became
``chain_re[0][k]``. The reader of the sign-off command counts over the
whole array, which gives ``chain_re[128+k]`` for the same bit. The
comparison therefore paired these registers by their behaviour in place
of their names. It found partners for 30 of the 32 bits of the error
transform's input and none for bit 1 of either word. Every register that
reads these two bits then compared two unrelated values, and the 16 bits
of each of the four butterfly words read bit 1 through the sums and the
halving.

The logic of the netlist was not at fault. An evaluation of the routed
netlist's cells by their Liberty functions, for the 64 registers, from 16,384 random states of the 33
registers that they read (both input words, ``second`` and the last delay
place), gave the next state of the RTL in every case. The equivalence
proof and the equiv check of the same netlist had passed.

3 Fix
=====

The transform's input register is now a vector of its own
(``input_re``, ``input_im``), which drives the first row of the chain.
Synthesis and the sign-off reader give its bits the same name, so the
comparison pairs them by name. Function and latency are unchanged. The
netlist is the same cell for cell at both lane settings, but for the names
of the 32 input bits of each transform, as the table below shows.

=========================  ============  ============
Synthesis                  Before        After
=========================  ============  ============
Cells, one lane            70,448        70,448
Registers, one lane        24,146        24,146
Cells, two lanes           108,857       108,857
=========================  ============  ============

4 Runs
======

A new layout was built from the fix (``make finish``), and the sign-off
command ran on it. The table below gives the runs.

==============  ========================================================
Run             Result
==============  ========================================================
rtl-names-1     ``--only lock,rtl,equiv``: lock and equiv pass, rtl
                passes all its items and fails only on the open item
                that no longer fails
rtl-names-2     ``--only lock,rtl`` of the leakage recovery ECO on that
                layout
==============  ========================================================

The rtl check of ``rtl-names-1`` gives::

    pass registers: 22054 of 24146 registers' next states proved equal to the RTL
    pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 2092 of 74158 compare points rest on 20000 random cycles

Only ``scan_lockup_pclk``, which the RTL does not have, stays without a
partner in the netlist. The leakage recovery ECO of ``rtl-names-2`` gives
the same rtl items. The equivalence proof of the routed netlist passed
(``make equivalence``), and the testbench passed all 12 runs at one and at
two lanes (``tests/run_bench.py``).

5 Not checked
=============

The whole sign-off was not repeated on the new layout, so its timing,
routing and physical checks stand as run in ``signoff-5``.
