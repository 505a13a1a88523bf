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
