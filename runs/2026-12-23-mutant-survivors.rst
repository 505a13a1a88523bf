.. ======================================================================
.. 2026-12-23-mutant-survivors.rst    Survivors 2, 98 and 102 of the mutant check
.. ======================================================================

######################################
Mutant survivors 2, 98 and 102
######################################

1 Survivors
===========

The mutant check on commit c2f217d caught 29 of 30 mutants over all modules
and 18 of 20 in control logic. Each survivor was held against the
Specification and the Interface. The table below gives the outcome.

======  =======  ==================================  ==========================================
Number  Draw     Change                              Outcome
======  =======  ==================================  ==========================================
2       all      ``update_open`` of the lower        Breaks the clock gating rule (Specification,
                 sideband opens in every slot        section 4.5), now asserted in the slot
                 (``rtl/slot_sequencer.sv:447``)     sequencer. Every bench run fails on it, but
                                                     the mutant check runs without assertions
98      control  The upper dispersion memory loads   Changes only what the Interface leaves
                 its output register in every cycle  undefined (section 3 below)
                 (``rtl/mem_sp_32x46.sv:35``)
102     control  The request fields are taken in     Equivalent at every port under the APB
                 every cycle                         handshake (section 4 below)
                 (``rtl/control_regs.sv:92``)
======  =======  ==================================  ==========================================

2 Clock gating assertions
=========================

The slot sequencer now asserts the rules of the Specification, section 4.5,
on the registers behind the four gate enables of each sideband, outside
reset and from the first reset on:

* every gate is closed while no slot runs (``closed_without_slot``),
* the error transform and update engine of a sideband are closed in a slot
  whose freeze tag of that sideband is set (``closed_when_frozen``),
* a gate is fixed for the whole slot (``fixed_in_slot``),
* a gate is open in a slot only if a valid block of its sideband is inside
  the unit, by the tags that the slot was decided with
  (``forward_with_block`` to ``update_with_block``).

Mutant 2 was put into a scratch copy by hand. All twelve runs then failed at
the first slot, in the workload run with this line (the line number is the
scratch copy's)::

    [27766.000 ns] %Error: slot_sequencer.sv:504: Assertion failed in tssb_slice_tb.dut.u_sequencer.g_gate_rules[1].update_with_block: 'assert' failed.

The four-state simulator of the project's own checks, run on the same
scratch copy, failed ``update_with_block`` at the same time in
``test=bins``, and passed ``test=bins`` and ``test=freeze`` without the
mutant.

Each other rule was also seen to fail once, in the same scratch build, with
a fault that breaks only that rule. The table below gives the fault and the
runs that failed. On the design every run passes with the assertions, from
a zero start and from random starts with seeds 2, 3 and 4.

=========================  ============================================  ===========
Rule                       Fault in the scratch copy                     Runs failed
=========================  ============================================  ===========
``closed_without_slot``    Forward gates follow their flags after the    12 of 12
                           slot ends
``closed_when_frozen``     Update flags drop the freeze tag              11 of 12
``fixed_in_slot``          Update gates closed at the first tick of      12 of 12
                           each slot only
``forward_with_block``     Lower forward gate open in every slot         2 of 12
``inverse_with_block``     Lower inverse gate open in every slot         12 of 12
``error_with_block``       Lower error gate open in every slot           12 of 12
``update_with_block``      Mutant 2                                      12 of 12
=========================  ============================================  ===========

The assertions cannot count in the mutant check. That check draws and
simulates its mutants in the RTL without assertions, and the sign-off run
below still lists survivor 2. At the ports the mutant only adds clock edges
to the shared update engine in slots where no update of either sideband
runs. The engine is a pipeline with no state beyond its stages, and its
results reach the coefficient memories only under the sequencer's write
enables, which the mutant leaves alone. A scratch run of every bench run
with the mutant and the assertions off gave the same value on every output
port in every cycle as the design, from zero and all-ones starts and from
random starts with seeds 2, 3 and 4.

No test at the ports can catch the mutant. No register reads the gate
enables (the freeze bits of STATUS follow the clear tags of the slots), and
the extra edges only refill engine stages whose results are never written,
so the one effect is clock power, which neither the testbench nor the
mutant check measures. Survivor 2 therefore stays as long as the mutant
check runs without assertions.

Synthesis is unchanged at 89,497 cells, with the same cell usage, because
the assertions and the flag that arms them at the first reset drive no
logic.

3 Dispersion output register (98)
=================================

The wrapper of a single-port memory loads its output register only in the
cycle after a read, because the macro drives its output after a write and
without a read too. The mutant loads it in every cycle in the upper
dispersion memory. Two readers take that register, each exactly in the
cycle after a read has loaded it:

* the combiner, at the tick two cycles after the sequencer's request
  (Specification, section 5.1). At one lane the upper memory is read in
  every other cycle of a slot, and the combiner takes the upper word only
  at the ticks that follow those reads. Its clock is closed outside slots.
* an APB dispersion read, which loads its answer from the register in the
  cycle after the read has loaded it.

In operation the extra loads are never taken. A scratch run of every bench
run with the mutant gave the same value on every output port in every cycle
as the design from zero and all-ones starts (the mutant check runs from
all ones) and from random starts with seeds 2 and 3. From a random start
with seed 4 all twelve runs passed but differed from the design in the
cycles before the first valid symbol. In the workload run that was
``dm_lower_i`` and ``dm_lower_q`` in 48 cycles between cycles 41,774 and
41,885, with both valids low, against the first valid symbol at cycle
42,013. Every gate is open during reset, so the unknown word that the
mutant loads then is the likely path into the output of the invalid block
ahead of the first valid one.

The Interface, section 3, gives the symbol ports a value only in a cycle
whose valid is high, and the output stage loads them at every symbol tick
of a valid or an invalid block. No rule covers the cycles that the mutant
changes, so no check was added. A rule for them (held or zero while valid
is low) would be a change of the Interface and of the output stage.

4 Request fields (102)
======================

The clk_dsp side takes the APB request fields once, in the edge that sees
the synchronized request in its idle state. The mutant takes them in every
cycle. The APB side loads its request fields only as it raises a request,
and only while its request is low and the synchronized acknowledge is low.
The clk_dsp side drops its acknowledge in the edge that returns it to idle,
so the fields change only while that side is idle, two synchronizer cycles
before the request can move it out of idle. Both the design and the mutant
then take the same values, which hold until the state is idle again. In the
idle state the fields feed only registers that are loaded again before a
strobe, an answer or a register write uses them.

A clk_dsp reset leaves the state waiting for the request to fall, and the
APB side issues nothing while it sees that reset. A pclk reset drops the
request, and every request is answered within seven cycles, well inside the
minimum reset length of 40 ns. Neither can change the fields while a
request is worked, so the mutant is equivalent at every port for every
stimulus that the Interface allows. A scratch run of every bench run with
the mutant gave the same value on every output port in every cycle as the
design, from zero and all-ones starts and from random starts with seeds 2,
3 and 4.

5 Sign-off run
==============

``signoff run signoff/tssb_slice.toml --only
lock,design,bench,coverage,mutants -j 4`` was run on commit e3c1484, the RTL
with the assertions. The table below compares it with the same run on
commit c2f217d, whose coverage figures were not recorded.

=========================  ======================  ======================
Item                       c2f217d                 e3c1484
=========================  ======================  ======================
Bench runs                 12 passed               12 passed
Lines covered              not recorded            99.36% (937 of 943)
Branches covered           not recorded            98.03% (348 of 355)
Mutants, all               29 of 30                29 of 30
Mutants, control           18 of 20                18 of 20
Survivors                  2, 98, 102              2, 98, 102
=========================  ======================  ======================

The mutant check drew the same mutants under the same numbers, and reported
its survivors as before::

    note: survivor 2 (all): rtl/slot_sequencer.sv:447: bit 29 of 'stage[1]' stuck at 1 in '{2{stage[1].active}} & stage[1].flags.update_open', in the logic of u_sequencer.update_open (Yosys's $and, pin B, bit 1 of 2)

Every bench run also passed outside sign-off at one and at two lanes
(``tests/run_bench.py``).

6 Open and unchecked
====================

The lock check failed in this run, because the locked limits now hold the
die area goal of the frozen outline, which the project's copy does not
have yet. Nothing else of the run depends on it.

The equivalence proof (``make equivalence`` with ``FINAL_NETLIST`` set to
the synthesized netlist) found that netlist equal to the new RTL. The
sign-off rtl check and the layout were not run on the new RTL. The
four-state reset check of the RTL passed with the assertions in place. Synthesis warns that the
flag which arms the assertions has a start value, and drops it.

From an all-ones start the assertion ``answer_held`` of the APB slave fails
at 4 ns in every run, before the pclk reset has reached the slave, on the
design as it was before this change too. The comparisons from all ones
above were therefore run with the assertions off. The bench runs from zero,
except ``test=reset_min`` from a random start, so this does not show there.
The assertion has since been armed by the first pclk edge at which the
slave is in reset, and every bench run then passes from all ones and from
random starts with seeds 2, 3 and 4 at one and at two lanes.

7 Two-lane draw
===============

The whole two-lane run ``signoff-8`` drew its mutants from the two-lane
netlist, with other numbers. It caught 30 of 30 over all modules (one
proved equivalent, one set aside) and 17 of 20 in control logic (two proved
equivalent). The survivors were these::

    92,control,survived,,"rtl/tssb_slice.sv:215: '!update_busy[0]' stuck at 1, in the logic of u_regs.freeze_in_effect_upper"
    99,control,survived,,"rtl/mem_sp_32x46.sv:35: u_dispersion_memory_upper.read_issued stuck at 1 as the condition of 'read_data <= macro_read_data;', in the logic of u_dispersion_memory_upper.read_data"
    103,control,survived,,"rtl/control_regs.sv:92: 'state[IDLE] && request_sync' stuck at 1 as the condition of 'if (state[IDLE] && request_sync) begin', in the logic of u_regs.strobe"

The testbench and its vectors are locked for the two-lane release, so no
test was added for them, and each stays listed here as a weakness of the
bench. Survivor 92 reports a freeze as in effect while the update engine
is still busy, which only a status read in that window shows. Survivor 99
reloads the dispersion register on every cycle, which matters only if a
cycle reads the register after the macro's output has changed. Survivor 103
strobes a register access on a request that arrives outside the idle
state. None was examined further in this run.

In the 4-state simulator the gating rules of the slot sequencer failed in
the runs ``test=enable`` and ``test=framing`` at both lane counts, while the
bench itself passed and the same runs passed in Verilator. The rules read
the block tags after the edge that starts a slot, where the slot decision
reads them before it. The windows are now registered at the deciding edge,
every bench run passes in both simulators at two lanes and in the 4-state
simulator at one lane, and two broken copies of the gating (one gate
always open, one window a slot too wide) fail the rules. Verilator was not
run at one lane after the change until commit ecf5d74, where
``python3 tests/run_bench.py --lanes 1 --jobs 4`` passed all 12 runs
(build 540 s, run ``bench-lanes1-1``). The netlist is unchanged, since synthesis
drops registers that only assertions read.

8 Release draw
==============

The release runs ``signoff-9`` and ``leakage-9`` drew the same mutants as
run ``signoff-8``, with the same control survivors 92, 99 and 103. Mutant
1 (``rtl/slot_sequencer.sv:447``) was proved equivalent in ``signoff-9``
in 23.8 s and counted as a survivor in ``leakage-9``, whose proof of it
ended at the command's limit of 20 s of processor time without a verdict
(release 2.0 record, section 5). No test was added for it, since the proof
that did end shows it equivalent and the bench is locked.

9 Tests after the release
=========================

With the bench no longer locked, survivors 92, 99 and 103 of the two-lane
draw were each put into a scratch copy by hand and the bench was run there
(``python3 tests/run_bench.py --jobs 3``, zero start, and the same binary
from an all-ones start). The table below gives the outcome.

======  ==========================================  ==========================================
Number  Test                                        Scratch runs with the mutant
======  ==========================================  ==========================================
92      ``test=freeze`` reads STATUS inside the     ``test=freeze`` fails, 11 of 12 pass, from
        slot in which the upper freeze is set       zero and from all ones
99      None (section 9.2)                          12 of 12 pass, from zero and from all ones
103     None (section 9.3)                          12 of 12 pass, from zero and from all ones
======  ==========================================  ==========================================

9.1 Freeze in a busy slot (92)
------------------------------

The mutant reports the upper freeze as in effect as soon as its bit is set,
also while the update engine still works on a slot whose freeze tag is
clear. The Interface, section 5, has a freeze set in mid-slot take effect
at the next slot start, so a STATUS read inside that slot must show bit 1
low and a coefficient access must end with PSLVERR.

At the rated clocks no read can be taken in that window. The engine is busy
for at most 67 clk_dsp cycles (44.7 ns) after the slot is decided. A
STATUS read that follows the freeze write back to back raises its request
at the sixth pclk edge after the write's acknowledge, so it is taken in
clk_dsp more than 50 ns after the freeze bit is set. The existing read of
the freeze run therefore always came after the slot.

The freeze run now repeats that freeze with clk_dsp at 4 ns, after
restarting with an empty pipeline and one block pair. The write follows the
first output beat of the only slot, so it lands inside it, and an output
beat of the slot after the read shows that the read was taken inside it
too. The design passes with 8 of the slot's 32 output beats still to come
(1 at 3 ns, which was too close). The mutant fails with this line::

    ERROR STATUS 0x00000013 with PSLVERR 0 in the slot that the upper freeze was set in, expected 0x1 in bits 2:0 at 60659.000 ns

The check runs clk_dsp at a sixth of its rated frequency. The Interface
states its rules in slots and handshakes, which do not depend on the ratio
of the clocks, but it does not say in words that clk_dsp may run slower
than 1.5 GHz.

9.2 Dispersion output register (99)
-----------------------------------

Section 3 still holds. The APB dispersion read takes its answer with the
edge at which the mutant makes its extra load, so the answer is the word
that the read loaded, and the combiner takes the register only in the
cycle after a datapath read. The mutant shows only on ``dm_*_i`` and
``dm_*_q`` while the valids are low, which the Interface, section 3, leaves
undefined. No port or register that the Interface defines differs, so no
test was added.

9.3 Request strobes (103)
-------------------------

The mutant loads only the strobe field in every cycle. It shows only if
the APB request fields change in the clk_dsp cycle after that side has
taken them, before EXECUTE uses the strobe. The four-phase handshake
changes them only after the request falls and the acknowledge is seen low
again, and a pclk reset holds the request low for at least its minimum
length of 40 ns, against the two clk_dsp cycles (1.3 ns) between the two
edges. The mutant check's proof takes any inputs, resets and order of clock
edges, with no minimum reset length or clock ratio, so it cannot prove the
mutant equivalent. No stimulus that the Interface allows shows it, so no
test was added.

9.4 Mutant 1
------------

The verdict of mutant 1 is decided by the check's spread proof (ABC's
``pdr`` in ``mutants/proofs/spread1.log``), which asks whether the
difference dies within a number of register steps. Each ask is limited to
29 s of processor time (``prlimit --cpu=29``, 8 s plus 1 s for each
megabyte of the model). The ask over every register does not end within
that limit, so the ask over two register steps decides. When that one is
also cut off, the check's last step, a 20 s ``dprove`` in
``mutants/proofs/proof1.log``, ends with an empty log and the mutant is
counted as a survivor. Run once alone on the model of mutant 1, that
``dprove`` had no verdict after 300 s of processor time.

The models of mutant 1 were copied as the check wrote them, and they were
the same in runs ``mutants-11`` and ``mutants-12``. They were then run with
the check's own ABC script and a limit of 300 s or more, the two-step model
three times alone and three times as three copies side by side, the
others once. The table below gives the processor time (user and system).
The assumptions are the check's own (scan held off, among others).

=================================  ===================================  ===============
Model                              Processor time                       Outcome
=================================  ===================================  ===============
Two steps, with assumptions        27.96, 28.01 and 30.19 s alone.      Property proved
                                   26.58, 27.33 and 28.39 s as three
                                   copies side by side
Every register, with assumptions   46.1 s                               Property proved
One step, with assumptions         5.3 s                                Goes on
Every register, no assumptions     19.6 s                               Property proved
One step, no assumptions           6.9 s                                Goes on
=================================  ===================================  ===============

The deciding proof needs 26.6 s to 30.2 s against its limit of 29 s, so its
verdict depends on the load and speed of the machine. The three
``--only mutants`` runs of this section drew the same mutants and gave:

==========  =======  ======================================  ==========
Run         Commit   Two-step proof of mutant 1              Verdict
==========  =======  ======================================  ==========
mutants-10  230407a  Cut off at 23.88 s of its own time      Survivor
mutants-11  230407a  Proved at 20.37 s of its own time       Equivalent
mutants-12  a10ed26  Cut off at 22.46 s of its own time      Survivor
==========  =======  ======================================  ==========

Both limits are fixed in the sign-off command. ``patience``, which is 3,
multiplies only each tool's wall-clock time-out, so raising it cannot
change this verdict, and it was left as it was. The spread proof shows the
mutant equivalent at every port, so no bench test can catch it either.
Either way the check passes, with 29 or 30 of 30 over all modules.

9.5 Sign-off run
----------------

``signoff run signoff/tssb_slice.toml --only mutants -j 3`` on commit
a10ed26 (run ``mutants-12``, 669 s) passed with 29 of 30 over all modules
and 18 of 20 in control logic (two more proved equivalent). Mutant 92 was
caught by ``test=freeze``. The survivors were mutant 1 (section 9.4) and
control mutants 99 and 103.

Outside sign-off, all 12 bench runs passed in Verilator at two lanes on
commit a10ed26 (run ``bench-lanes2-1``). The bench was not run at one lane
or in the 4-state simulator after this change.
