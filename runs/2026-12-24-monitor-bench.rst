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

7 Not checked
=============

No test sets ``run`` from 0 to 1 while a slot runs. Every run rise of the
bench comes between slots, with the sideband's transforms gated. The sweep
reads show that a read returns exactly the old or the new window and that
the change comes at one setup edge, but the edge at which the read takes
the register is checked only in the APB unit test, where a sum that loads
with the edge ending the decode state is read as before it. The reset runs
use the minimum reset length from one start state, not from random ones.
The patched copy was not simulated from random start states (no gatesim),
and the power and sign-off checks that read the workload's activity were
not run on it.
