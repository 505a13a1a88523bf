.. ======================================================================
.. 2026-12-24-monitor-bench.rst    Testbench of the monitor patch
.. ======================================================================

######################################
Testbench of the monitor patch
######################################

1 Patch
=======

The monitor patch (``eco/monitor.patch``, commit 59fd8f0) now carries every
change of release 2.1 to the RTL, the model, the testbench, the vectors and
their generator, and the unit tests. ``make monitor-src`` applies it to a
copy of the checkout in ``build/monitor/src`` without offset or fuzz. The
released sources in the checkout are unchanged, and the released bench still
expects PSLVERR at 0x014 and 0x018.

The RTL is that of the trial synthesis, with the squares taken in pieces.
The top-level tests of the monitor are block items of one sample repeated,
so that windows of 256 blocks need no long vector files. They run inside
existing bench runs, because the bench has room for twelve runs only. The
table below gives where each test runs.

==============================  ==================  ===========================================
Test                            Bench run           Content
==============================  ==================  ===========================================
Sustained workload              ``workload``        523 blocks at 64 cycles a block pair, two
                                                    windows a sideband, reads in traffic and
                                                    after the stream
Clean signal                    ``clean_signal``    One window of a noise-free stream
Largest sum, load cycle         ``saturation``      Vectors ``error_peak``: windows of -320 on
                                                    both parts (1,677,721,600), ten sweep reads
                                                    a sideband across window ends
Resets                          ``reset_dsp``       Vectors ``monitor_resets``: each reset alone
                                                    in mid-window and both together, 40 ns each,
                                                    a read in the first pclk cycle after each
Run, gating, disabled, frozen   ``freeze``          Vectors ``monitor_gating``: pause reads, run
                                                    set while no slot runs, lower disabled,
                                                    one sideband frozen, a dropped block
Refused writes                  ``tables``          Reads at 0x014 and 0x018, writes refused
==============================  ==================  ===========================================

2 Model and RTL
===============

The model loaded a window's sum in the slot in which its 256th block left.
At two lanes the RTL loads it only in the next slot that runs, because the
last symbol of a block leaves in slot cycle 63 and its error is formed and
counted at the first two ticks of the following slot. A read between the
two slots, with the stream stopped, returned the old window in the RTL and
the new one in the model. The model was wrong and now defers the load at two
lanes. At one lane the load comes within the slot, and the model loads at
once there.

Both lane counts play the same vectors. The generator therefore replays
every run at two lanes and at one, and fails on any read whose value differs
between them other than a pause read. A pause read comes after a window has
ended in the last slot before a stop, and expects the old value at two lanes
and the new value at one. The testbench tells the lane count from the span of
a block's output beats. With the two values of the pause reads swapped, that
is, with the model's old load instant at two lanes, the run failed at both
lane counts::

    ERROR upper read after a pause at two lanes: read of 0x014 gave 0x00000000 with PSLVERR 0, expected 0x64000000 with PSLVERR 0 at 99869.000 ns
    ERROR upper read after a pause at one lane: read of 0x014 gave 0x64000000 with PSLVERR 0, expected 0x00000000 with PSLVERR 0 at 113949.000 ns

3 Bench runs
============

The bench was run with ``python3 tests/run_bench.py --jobs 4`` in the
patched copy, at two lanes and at one. The table below gives the processor
time of each run.

====================================  ===========  ==========
Run                                   Two lanes s  One lane s
====================================  ===========  ==========
``workload``                          0.71         0.74
``freeze``                            0.93         1.18
``enable``                            0.69         0.44
``framing``                           0.77         0.46
``reset_dsp``                         1.82         1.20
``reset_apb``                         0.35         0.21
``reset_min``                         0.43         0.40
``tables``                            1.37         0.99
``saturation``                        1.61         2.22
``bins``                              0.21         0.32
``clean_signal``                      0.45         0.56
``coefficient_load``                  0.63         1.07
All runs                              10.0         9.8
Build (wall)                          364          223
====================================  ===========  ==========

Every run passed at both lane counts. The workload ran at 64 cycles a block
pair over output blocks 2 to 516, and at 128 over blocks 2 to 510 at one
lane. At both lane counts the sweep reads of each sideband saw the old value
up to a setup edge 21 cycles before the window's last beat and the new value
from 20 cycles before it. An earlier pass of the same bench took 13.6 s and
10.0 s of processor time, beside other jobs.

The released bench of the checkout, without the patch, passed its twelve
runs at one lane in 4.4 s (built in 552 s) and at two lanes in 6.8 s (built
in 585 s, on fd6b00d, whose RTL, bench and vectors are those of this
commit). Its ``tables`` run still expects PSLVERR at 0x014 and 0x018, so the
unpatched one-lane variant answers PSLVERR there.

The whole testbench had been one process, whose compiled function of more
than 290,000 lines was still compiling after 28 minutes. Each test now runs
in a process of its own, and two loops over the beats of a block item are no
longer unrolled at each call.

4 Broken copies
===============

Each new test was seen to fail on a broken copy of the design. The faults
were put into a scratch copy of the patched RTL, each switched on by a
plusarg, and every run was played with each fault at both lane counts. With
no fault every run passed. The table below gives the runs that failed, the
same at both lane counts. The last fault of the table was added later and
played at two lanes only.

================================================  ==========================================
Fault                                             Runs that failed
================================================  ==========================================
``run`` rise never clears the partial window      ``freeze`` (read after the run rise)
``run`` rise lost while the slot clock is off     ``freeze`` (read after the run rise)
clk_dsp reset keeps the register                  ``reset_dsp`` (read at once after the
                                                  clk_dsp reset and after both)
``presetn`` resets the monitor                    ``reset_dsp`` (read at once after it)
Bit 30 of the sum lost                            ``saturation``, ``reset_dsp``, ``freeze``
High half loads one edge after the low half       ``saturation`` (sweep read at -20 cycles)
Write to 0x014 and 0x018 accepted                 ``tables``, ``workload``, ``saturation``
Blocks without a valid tag counted                ``workload``, ``clean_signal``,
                                                  ``saturation``, ``reset_dsp``, ``freeze``
Disabled sideband's blocks counted                ``freeze`` (lower disabled),
                                                  ``saturation``
Frozen sideband not counted                       ``freeze``, ``reset_dsp``, ``saturation``
Window of 255 blocks                              ``workload``, ``clean_signal``,
                                                  ``saturation``, ``reset_dsp``, ``freeze``
Q part of the error lost                          ``workload``, ``clean_signal``,
                                                  ``saturation``, ``reset_dsp``, ``freeze``
Upper address reads the lower sum                 ``workload``, ``clean_signal``,
                                                  ``saturation``, ``freeze``
clk_dsp reset keeps the partial window            none
Strobe counted while the slot clock is off        none
``run`` rise clears one tick early, dropping the  ``freeze`` (the first window, which ends
last symbol before it                             before a stop and a run rise, read 0)
================================================  ==========================================

The reset test first missed the partial window kept over a clk_dsp reset,
because that window held zero blocks only. Its partial windows now hold
blocks of kind 1. The fault still passes every run, because a clk_dsp reset
also clears ``run``, and the run rise that must follow clears the partial
window before any block can leave. The strobe fault shows only when a slot
ends with the error strobe high, and at neither lane count does a symbol
leave in the second-to-last cycle of a slot. The monitor's unit testbench
failed on both faults (154,974 and 146,525 of 338,225 checked cycles
wrong), as it did on six more of the table above.

5 Mutants and coverage
======================

``signoff run signoff/tssb_slice.toml --only mutants,coverage -j 3`` in the
patched copy (commit 79461f6, the same RTL and bench but for one message)
passed in 16 min 27 s, with a peak of 3.7 GB. The table below gives the
figures.

==================  ===============  ==========================================
Item                Result           Note
==================  ===============  ==========================================
Lines               99.4 % (1,023    No line or branch of the monitor is
                    of 1,029)        uncovered
Branches            97.9 % (381 of
                    389)
Mutants, all        30 of 30         One proved equivalent, one set aside
Mutants, control    18 of 20         Survivors 100 and 105
==================  ===============  ==========================================

Four mutants fell in the monitor, and ``test=clean_signal`` and
``test=freeze`` caught all four. The two survivors are those of the released
design that its mutant record lists as invisible at every defined port (the
upper dispersion memory's output register loading in every cycle,
``rtl/mem_sp_32x46.sv:35``, and the request fields taken in every cycle,
``rtl/control_regs.sv:94``), so no test was added for them.

6 CI step
=========

``python3 checks/ci_steps.py monitor`` ran ``make monitor-bench`` on a
clone whose parent holds the lock, as in CI, and passed in 309 s (5 min 9 s)
with other jobs on the machine. Of this the sign-off run of the copy took
224 s, the bench alone 222 s; the model tests, the vector check and the two
unit tests took the rest. The lines below are from its log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 222 s
    figures: bench_cycles_per_block=64 bench_steady_from_ns=27991 bench_steady_to_ns=49932
    error_power_monitor: UNIT PASS error_power_monitor: 338225 cycles checked, 18 changes of the register

The first line is the lock check of the checkout. The same check in the copy
reported lock as not applicable, because no lock lies beside the copy. In a
checkout without a lock folder beside it the step fails at its first
command. The workload's steady window, which gives the activity for power,
now spans 21.9 us instead of 1.8 us.

7 Run set inside a slot, and reads after reset
==============================================

Two tests were added to the patch (commits 555e250 and 60002f0). The vector
run ``monitor_restart`` is played in ``test=freeze`` after
``monitor_gating``. It completes one window, puts 100 peak blocks into the
next, and then clears and sets ``run`` after the first output beat of the
slot that takes one more block. Two writes do not fit in a 64-cycle slot at
the rated clocks, so clk_dsp runs at 4 ns from before that block until its
slot has ended. The rise cuts the leaving block short, and the testbench
fails unless it does so on both sidebands. Both registers are read before
and after the rise and after a whole window of the new run, and every read
must equal the model's.

The model takes the two writes after the slot, so it counts the cut block
whole before it clears the partial window. The register values are the
same, because a cut block cannot end a window, and the generator fails if
the slot of the rise ends one. The RTL agreed with the model at both lane
counts, so neither was changed.

The four-state reset check of the patched copy now also reads
ERROR_POWER_UPPER and ERROR_POWER_LOWER after both resets end. Each read
must give PRDATA zero with no unknown bit and PSLVERR low. The released
check, which the unpatched one-lane and two-lane designs run, is unchanged.

The table below gives how far the leaving block got before the rise cut it.

=====  ==============  ==============  =====================
Lanes  Symbols left    Symbols cut     ``test=freeze`` ends
=====  ==============  ==============  =====================
2      21              11              235.3 us
1      11              21              314.2 us
=====  ==============  ==============  =====================

Note that the bench's watchdog ends a run at 400 us, so the one-lane
``test=freeze`` now ends 86 us short of it.

Each test was seen to fail on a broken copy of the patched RTL in a scratch
folder, which was then deleted. The two monitor faults were switched by
plusarg in one build at each lane count. The table below gives the outcome,
the same at both lane counts.

===========================================  ===================  ===============================
Fault                                        Check                Outcome
===========================================  ===================  ===============================
``run`` rise never clears the partial        Bench                ``monitor_restart`` and
window                                                            ``monitor_gating`` fail, and so
                                                                  does ``test=freeze``
``run`` rise lost while a slot runs          Bench                ``monitor_restart`` and
                                                                  ``test=freeze`` fail.
                                                                  ``monitor_gating`` passes.
Result register not reset                    Four-state reset     Fails, both reads unknown
===========================================  ===================  ===============================

The second fault is the one that only the new test finds. The lines below
are from the two-lane run with it::

    event 5: run set again in a slot at clk_dsp 4.00 ns, 11 upper and 11 lower symbols of the leaving block cut
    ERROR event 8: read of 0x014 gave 0x289f0000 with PSLVERR 0, expected 0x04000000 with PSLVERR 0 at 216229.000 ns
    ERROR event 9: read of 0x018 gave 0x26c9261f with PSLVERR 0, expected 0x01086000 with PSLVERR 0 at 216379.000 ns

The upper value is the kept partial window of 97 peak blocks and the 21
peak symbols of the cut block, completed by zero symbols of the new run
(0x289F0000 = 3,125 x 204,800 + 5,067 x 8,192). At one lane the same read
gave 0x28810000, with 11 symbols of the cut block counted. The reset fault
gave the lines below, and the check without the new reads passed on the
same copy::

    read of 0x014 after reset: PRDATA Xxxxxxxx, PSLVERR 0
    read of 0x018 after reset: PRDATA Xxxxxxxx, PSLVERR 0
    RESET CHECK FAIL: 2 checks failed

The patched copy of commit 60002f0 then passed every check in the table
below, each run alone with at most four jobs.

====================================================  ===========  ==========
Check                                                 Two lanes    One lane
====================================================  ===========  ==========
``python3 tests/run_bench.py --jobs 4``, 12 runs      6.9 s cpu    7.7 s cpu
Of which ``test=freeze``                              1.19 s cpu   1.43 s cpu
Bench build and runs (wall)                           337 s        201 s
``make reset-check-rtl`` (wall)                       0.5 s        0.6 s
``signoff run --only lock,design,bench -j 3``         173 s        not run
====================================================  ===========  ==========

The model tests (56 in 5 s), the vector check, which replays every run at
both lane counts (54 s), and the monitor and APB unit tests (3 s) passed
too.

``make reset-check-rtl`` simulates the one-lane slice, because the RTL
package defaults to one lane, and the two-lane figure is the same target
with ``TSSB_LANES=2`` defined. The sign-off run reported design (14 of 14)
and bench (16 of 16) as passed and lock as not applicable in the copy. The
lock check of the checkout, the first step of ``make monitor-bench``, was
not run, because no lock lies beside this checkout.

8 Not checked
=============

The run rise inside a slot is tested at clk_dsp 4 ns only, and at one point
of the leaving block for each lane count, not swept over the slot. The
four-state reset check with the new reads was not run on the ECO netlist
(``make monitor-checks``). The sweep reads show that a read returns
exactly the old or the new window and that the change comes at one setup
edge, but the edge at which the read takes the register is checked only in
the APB unit test, where a sum that loads with the edge ending the decode
state is read as before it. The reset runs
use the minimum reset length from one start state, not from random ones.
The patched copy was not simulated from random start states (no gatesim),
and the power and sign-off checks that read the workload's activity were
not run on it.
