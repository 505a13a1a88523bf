.. ======================================================================
.. interface.rst    Ports, framing and registers of the slice
.. ======================================================================

######################################
Bannerfish-TSSB slice interface
######################################

1 Ports
=======

Every port on ``fe_*``, ``dm_*`` and ``apb_*`` is a flip-flop at the pin.
The table below lists the ports of ``tssb_slice``.

==============  ===  =====  =======  ==============================================
Port            Dir  Width  Clock    Function
==============  ===  =====  =======  ==============================================
clk_dsp         in   1      ..       Datapath clock, 1.5 GHz
pclk            in   1      ..       APB clock, 100 MHz
dsp_rst_n       in   1      async    clk_dsp domain reset, active low
presetn         in   1      async    pclk domain reset, active low
fe_upper_valid  in   1      clk_dsp  Upper sample valid
fe_upper_ready  out  1      clk_dsp  Upper sample accepted when valid and ready
fe_upper_i      in   8      clk_dsp  Upper sample, signed
fe_upper_q      in   8      clk_dsp  Upper sample, signed
fe_upper_start  in   1      clk_dsp  First sample of an upper block
fe_lower_*      ..   ..     clk_dsp  As fe_upper_* for the lower sideband
dm_upper_valid  out  1      clk_dsp  Upper symbol valid, one symbol a beat
dm_upper_i      out  10     clk_dsp  Upper equalized symbol y, signed
dm_upper_q      out  10     clk_dsp  Upper equalized symbol y, signed
dm_lower_*      out  ..     clk_dsp  As dm_upper_* for the lower sideband
apb_psel        in   1      pclk     APB4 select
apb_penable     in   1      pclk     APB4 enable
apb_pwrite      in   1      pclk     APB4 write
apb_paddr       in   12     pclk     Byte address, bits 1:0 ignored
apb_pwdata      in   32     pclk     Write data
apb_pstrb       in   4      pclk     Write strobes
apb_pprot       in   3      pclk     Ignored
apb_prdata      out  32     pclk     Read data
apb_pready      out  1      pclk     Transfer done
apb_pslverr     out  1      pclk     Transfer refused
scan_en         in   1      ..       Scan enable, low in function
scan_in         in   8      ..       Scan chain inputs
scan_out        out  8      ..       Scan chain outputs
==============  ===  =====  =======  ==============================================

The two clocks are asynchronous. clk_dsp may also run slower than its
1.5 GHz target, at a period of up to 4 ns, and the rules of this document
hold at every ratio in that range. One check of the testbench runs clk_dsp
at a 4 ns period.

2 Field input framing
=====================

2.1 Beats and pairs
-------------------

A beat is transferred on a sideband at a rising clk_dsp edge where its
``valid`` and ``ready`` are both high. ``fe_upper_ready`` and
``fe_lower_ready`` are registered. A disabled sideband holds its ``ready``
low and its inputs are ignored. Both readies are low while clk_dsp is in
reset and while the input buffers have no room. ``ready`` can fall with a
beat already presented, so a source must hold its beat until it is
transferred.

The enabled sidebands are the active set. Except during a
resynchronization (section 2.3), the readies of the active set are equal. A
beat pair is an edge at which every sideband of the active set transfers a
beat. An edge at which some but not all of them transfer is a framing
fault. The distributor is expected to drive the valids of both sidebands
together.

2.2 Blocks
----------

A block pair is a beat pair in which every active sideband has ``start``
set, followed by 63 beat pairs in which no active sideband has ``start``
set. Each completed block pair is written to the input buffers and tagged
with the active set.

The framer drops the partial block pair, counts it once in DROP_COUNT and
resynchronizes on any of these faults:

* a beat pair inside a block with ``start`` set on any active sideband,
* a beat pair that should begin a block (directly after a completed block)
  without ``start`` on every active sideband,
* a framing fault (a beat on some active sidebands only) inside a block or
  where a block should begin,
* a change of the enable bits inside a block.

A beat pair with ``start`` on every active sideband that is itself a fault
(an early start) begins the next block at once. After reset the framer
resynchronizes, and nothing is counted until the first block has begun.

2.3 Resynchronization
---------------------

After a fault of section 2.2, the beats of the beat pair that was the fault
are the first beats that the resynchronization takes. While the framer
resynchronizes, a beat pair with ``start`` on every active sideband begins a
block, unless a sideband holds or skips as described below. Otherwise every
active sideband follows its own beats:

* A sideband without a start discards its beats until one has ``start``.
* A sideband whose beat has ``start`` takes that beat and the next one as
  the first two of its block, and then holds its ``ready`` low. A further
  start in the second beat replaces the first.
* Once every active sideband holds its first two beats, the block pair
  goes on in beat pairs from its third beat.

A sideband holds its start while the other sideband discards at most 31
beats, counted from the edge of the start. At the 32nd discard the held
beats are dropped and the holding sideband skips beats, whatever their
``start``, until it has taken 32 beats since its start, while the other
sideband takes none. Both then discard in pairs again, as they were paired
before the fault.

Starts that come within 31 beats of each other are therefore paired, and a
sideband that lost or gained up to 31 beats upstream loses only the block in
which that happened. A false or missing start flag, whose nearest start on
the other sideband is further away, leaves the pairing as it was. A false
start closer to the next true start frames a block pair that the true start
cuts short, which restores the pairing as well. A slip of more than 32
beats is paired with the nearer start of the next block, and a slip of
exactly 32 beats is not recovered until the source realigns.

While a sideband holds or skips, every ready of the active set is high in
at most every second cycle, so that the framer counts beats exactly. The
outcome then depends only on the order of the beats on each sideband, as
long as the discarding sidebands present a beat in every cycle their
``ready`` is high. Resynchronization counts nothing in DROP_COUNT.

An enable change during a resynchronization drops the held beats of a
sideband that leaves the active set. A sideband that joins resynchronizes
like the others, so it joins at the first start that pairs with a start of
every other active sideband. If the beat pair that should begin the next
block has no start on the joining sideband, it is a fault of section 2.2
and is counted once.

3 Output stream
===============

``dm_upper_valid`` is high for one clk_dsp cycle for each equalized symbol,
with the symbol on ``dm_upper_i`` and ``dm_upper_q``. A valid block gives 32
symbols, in order, within its output slot (section 4.1 of the
Specification), and an invalid block gives none. The output of block n leaves
during slot n+3, so the last three blocks of a burst stay inside until more
blocks arrive. ``dm_*_valid`` is low during and after a clk_dsp reset until
the first valid block leaves.

A slot lasts 64 clk_dsp cycles in the released slice (``LANES = 2``) and
128 cycles in the one-lane variant (Specification, section 1.1). The released
slice therefore sustains a block pair every 64 cycles, and the one-lane
variant one every 128 cycles, holding its readies low while the input
buffers have no room. Ports, registers and the order of results are the
same at both lane counts.

4 APB
=====

4.1 Transfers
-------------

The slave follows APB4. Every access is passed to clk_dsp and back, so
``apb_pready`` rises some pclk cycles after the access phase begins. An
access ends with ``apb_pslverr`` high and changes nothing in these cases:

* the address is not in the register map,
* a write to a read-only register,
* a table write with ``apb_pstrb`` other than 4'b1111,
* a table access refused by the rules of section 5,
* the APB side sees the clk_dsp reset during the access, before the
  answer arrives.

An access that begins while the APB side sees the clk_dsp reset first waits
up to three pclk cycles, and goes on normally if the reset is no longer seen
by then.

Register writes honour ``apb_pstrb`` per byte. ``apb_pprot`` is ignored.

``apb_prdata`` changes only with the pclk edge that raises ``apb_pready``
and then holds until the next transfer ends. In the completing cycle it
carries the read data of a read that ends with PSLVERR low, and zero for a
write or for any access that ends with PSLVERR. A pclk reset sets it to
zero.

4.2 Registers
-------------

The table below gives the registers. Addresses are byte addresses.

=======  =================  ====  ============  ===========================================
Address  Name               Type  Reset         Fields
=======  =================  ====  ============  ===========================================
0x000    CONTROL            RW    0x0000_0018   [0] run, [1] enable_upper, [2] enable_lower,
                                                [3] freeze_upper, [4] freeze_lower
0x004    STEP               RW    0x0000_0000   [3:0] step_upper, [11:8] step_lower
0x008    STATUS             RO    ..            [0] slot running, [1] freeze in effect upper,
                                                [2] freeze in effect lower, [7:4] blocks in
                                                the input buffers (0 to 8), counting the
                                                block pair of the running slot until it
                                                has been read
0x00C    BLOCK_COUNT        RO    0             Slots started since reset, wraps
0x010    DROP_COUNT         RO    0             Dropped block pairs since reset, wraps
0x014    ERROR_POWER_UPPER  RO    0             [30:0] error power of the upper sideband
                                                (section 4.4), from release 2.1
0x018    ERROR_POWER_LOWER  RO    0             [30:0] error power of the lower sideband
                                                (section 4.4), from release 2.1
=======  =================  ====  ============  ===========================================

Undefined bits read as zero and are ignored on writes. ``run``, the freeze
bits and the step exponents are sampled at each slot start (section 4.2 of
the Specification). Setting ``run`` from 0 to 1 clears the valid tags inside
the pipeline and restarts the slot numbering. Block pairs in the input
buffers keep their tags and are processed in the new run. Clearing ``run``
lets the running slot finish and starts no other.

4.3 Tables
----------

The coefficient and dispersion tables are mapped as two APB words to an
entry. The table below gives their address ranges.

==============  ==========================  ============================================
Range           Table                       Entry and word
==============  ==========================  ============================================
0x400 - 0x5FC   Coefficients, upper         Bin k at 0x400 + 8k: word 0 C1, word 1 C2
0x600 - 0x7FC   Coefficients, lower         Bin k at 0x600 + 8k
0x800 - 0x8FC   Dispersion, upper           Word w at 0x800 + 8w: word 0 bits 31:0,
                                            word 1 bits 45:32 in its bits 13:0
0x900 - 0x9FC   Dispersion, lower           Word w at 0x900 + 8w
==============  ==========================  ============================================

A coefficient APB word holds I in [15:0] and Q in [31:16]. A coefficient
write writes that half of the entry in both copies. A coefficient read
returns copy B.

A dispersion entry is written in two accesses. A write of word 0 is held in
a staging register shared by both tables. A write of word 1 commits the
staging register and its own bits 13:0 to the entry, so word 0 must be
written first. A read of either word reads the entry. ``dsp_rst_n`` clears
the staging register to zero, and ``presetn`` leaves it.

4.4 Error power
---------------

From release 2.1, ERROR_POWER_UPPER and ERROR_POWER_LOWER measure how well
the equalizer of each sideband has converged. Each register holds in bits
30:0 the sum of e_I² + e_Q² over the 32 symbols of each of the last 256
valid blocks of its sideband (8,192 symbols). Here e is the decision error
of a symbol, e = y - d per part (Specification, section 3.7), between -320
and 319. The sum is exact and never saturates, since its largest value,
2 x 320² x 8,192 = 1,677,721,600, is below 2^31. Bit 31 reads zero. The mean
squared error per symbol is the register value divided by 8,192.

A window is 256 valid blocks of the sideband. A block is valid for a
sideband when its valid tag for that sideband is set, which is the tag that
makes its symbols leave on ``dm_*_valid`` (Specification, section 4.2). A
block without that tag adds nothing and is not counted. The register loads
once per window, after the last symbol of the window's 256th valid block
has left, and then holds until the next window ends. A read therefore never
returns a mix of two windows. The next window starts with the next valid
block.

The output stage is clocked only in the cycles of a running slot, which
are its ticks. It forms the decision error of a symbol at the tick after
the one at which the symbol leaves, and the monitor counts the error at the
tick after that. The register then loads four clk_dsp edges later. Here a
symbol leaves at slot cycle c when the edge that ends cycle c of its slot
raises ``dm_*_valid`` for it, and the cycles of a slot are numbered from 0.
The table below gives the load instant at each lane count.

=====  ============================  ===========================================
LANES  Window's last symbol leaves   Register loads with the edge that ends
=====  ============================  ===========================================
2      Slot cycle 63                 Cycle 5 of the next slot
1      Slot cycle 94 (upper) or      Cycle 100 (upper) or 101 (lower) of the
       95 (lower)                    same slot
=====  ============================  ===========================================

At one lane the load therefore comes exactly six clk_dsp edges after the
edge that raises ``dm_*_valid`` for the window's last symbol. At two lanes
it comes six edges after that edge only when the next slot follows at once.
A pause between the slots delays the load by the length of the pause. A
window whose last block is the last to leave before the stream stops is
loaded only once a slot runs again, which needs ``run`` and a buffered block
pair, whatever the valid tags of that slot's blocks.

A read takes the register at the clk_dsp edge before the one that raises
the acknowledge (Specification, section 2.1). It returns the previous
window if the register loads with the edge that raises the acknowledge or
with the edge before it, and the new window if the register loads two or
more edges before the acknowledge. A write to either address ends with
PSLVERR and changes nothing, as at every other read-only register.

The table below gives what each event does to the monitor of a sideband.
The partial window is the sum and the count of the window in progress.

=============================  ===================================================
Event                          Effect
=============================  ===================================================
Valid block leaves             Adds its 32 symbols to the partial window. The
                               256th block of a window loads the register at the
                               instant given above and clears the partial window.
Block without a valid tag      None, and the block is not counted
``dsp_rst_n``                  Clears the register and the partial window, with
                               any symbol that has left but is not yet counted
``presetn`` alone              None, because the monitor is in the clk_dsp domain.
                               APB accesses follow the reset rules of section 6.
``run`` set from 0 to 1        Clears the partial window once every symbol that
                               left before the setting is counted. The register
                               keeps the last complete window, or loads the one
                               that those symbols complete. This also holds
                               while no slot runs and the sideband's transforms
                               are gated.
``run`` cleared from 1 to 0    None
Sideband disabled              None. It gives no valid blocks, so the register
                               and the partial window hold. At two lanes the
                               last symbol of its last valid block is counted
                               in the next slot that runs.
Sideband idle                  None. No slot runs, so both hold. At two lanes the
                               last symbol that left waits for the next slot.
Sideband frozen                Counting goes on as usual, because a frozen
                               sideband keeps its transforms and output stage
                               running (Specification, section 4.4).
=============================  ===================================================

``run`` is set by the edge that carries out the CONTROL write, and the valid
tags inside the pipeline are cleared by the next edge, so the last symbol of
an old block can still leave at that next edge. Every symbol that has left
by then counts in the window in progress. At two lanes this includes a last
symbol of a block that waits for a slot, so a window can still be completed
and loaded after the setting, once a slot runs. The partial window is then
cleared behind these symbols, before any block of the new run leaves, and
the next window starts with the first valid block of the new run. A block
cut short by a setting of ``run`` in mid-slot adds the symbols that left
before the tags were cleared. It cannot complete a window, because the
blocks before it in the window are whole, so its symbols are cleared with
the rest of the partial window. Blocks that are inside the pipeline at a
setting of ``run`` become invalid (section 4.2) and do not count.

After a clk_dsp reset the register next loads when 256 valid blocks have
left after it. After a setting of ``run`` it next loads with the old window
if the symbols that left before the setting complete it, and otherwise when
256 valid blocks of the new run have left.

The monitors are written for both lane counts and give the same sums at
each, with the load instants of the table above. The one-lane variant as
released is not patched, so it answers PSLVERR at 0x014 and 0x018 as at
every unmapped address.

5 Shared resources
==================

Requests can meet on one address or resource in the cases below, each with
its outcome.

+---------------------------------+--------------------------------------------------+
| Case                            | Outcome                                          |
+=================================+==================================================+
| APB coefficient access while    | Allowed only while the freeze of that sideband   |
| the update engine runs          | is in effect (STATUS), else PSLVERR. While it is |
|                                 | in effect the update engine writes nothing, so   |
|                                 | the two never meet.                              |
+---------------------------------+--------------------------------------------------+
| APB coefficient write while the | Allowed. Copy A takes the write in a cycle       |
| combiner reads copy A           | in which the combiner does not read that entry.  |
|                                 | A block whose bins are being combined uses the   |
|                                 | new half if it reads the entry after the write   |
|                                 | and the old half if before. Every later block    |
|                                 | uses the new half.                               |
+---------------------------------+--------------------------------------------------+
| APB dispersion access while the | Allowed only while ``run`` is clear and no slot  |
| combiner reads the table        | runs, else PSLVERR. The two never meet.          |
+---------------------------------+--------------------------------------------------+
| Freeze changed in mid-slot      | Takes effect at the next slot start.             |
+---------------------------------+--------------------------------------------------+
| Freeze set while no slot runs   | Takes effect at once. A freeze bit that is set   |
|                                 | at any time while no slot runs, whether written  |
|                                 | then or before, also sets the freeze tag of the  |
|                                 | last slot that ran (Specification, section       |
|                                 | 4.4).                                            |
+---------------------------------+--------------------------------------------------+
| Enable changed in mid-slot      | Takes effect in the framer at once (a change     |
|                                 | inside a block drops it) and in the tags of      |
|                                 | the next block pair framed.                      |
+---------------------------------+--------------------------------------------------+
| Step changed in mid-slot        | Takes effect at the next slot start.             |
+---------------------------------+--------------------------------------------------+
| ERROR_POWER read served near    | Returns exactly the previous or the new          |
| the edge that loads the         | window's value, as the edge rule of section 4.4  |
| register                        | gives.                                           |
+---------------------------------+--------------------------------------------------+
| ``run`` set in mid-slot         | The running slot finishes. Its blocks and every  |
|                                 | block inside the pipeline become invalid. The    |
|                                 | update that the slot is writing keeps the bins   |
|                                 | written before the setting and writes no         |
|                                 | others.                                          |
+---------------------------------+--------------------------------------------------+
| clk_dsp reset during an APB     | The access ends with PSLVERR. A write may have   |
| access                          | landed before the reset. A read whose            |
|                                 | acknowledge was raised before the reset ends     |
|                                 | either with its data and PSLVERR low or with     |
|                                 | PSLVERR.                                         |
+---------------------------------+--------------------------------------------------+
| pclk reset during an APB access | The access is lost on the APB side. A write that |
|                                 | reached clk_dsp lands.                           |
+---------------------------------+--------------------------------------------------+
| Access in the first pclk cycle  | Waits until the slave leaves reset and the       |
| after presetn ends              | handshake is idle, then completes normally.      |
+---------------------------------+--------------------------------------------------+
| Access in the first pclk cycle  | Waits until the APB side no longer sees the      |
| after dsp_rst_n ends            | reset and the handshake is idle, then completes  |
|                                 | normally.                                        |
+---------------------------------+--------------------------------------------------+

6 Resets
========

The minimum length of either reset is 40 ns (four pclk periods). The table
below gives what each reset clears and what it leaves.

===========  =============================================  ==========================
Reset        Clears                                         Leaves working
===========  =============================================  ==========================
dsp_rst_n    Datapath, tags, framers, buffer pointers,      APB slave, which ends
             slot state, counters, registers, handshake     accesses with PSLVERR
             on the clk_dsp side                            as section 4.1 gives
presetn      APB slave and handshake on the pclk side       clk_dsp domain, streams
===========  =============================================  ==========================

Memory contents are not reset, so the tables must be loaded after power-up.
At reset both sidebands are frozen and disabled, so the coefficient tables
can be loaded at once and the dispersion tables while ``run`` is clear.
