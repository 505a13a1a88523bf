.. ======================================================================
.. specification.rst    Specification of the TSSB receiver slice
.. ======================================================================

######################################
Bannerfish-TSSB receiver slice
######################################

1 Design
========

The ``tssb_slice`` block equalizes the upper and the lower sideband of one
twin-single-sideband wavelength. Each sideband carries 24 GBd 16QAM at
1.5 samples per symbol. The block receives 64-sample overlap-save blocks of
both sidebands, removes chromatic dispersion with a fixed coefficient per
frequency bin, cancels the image crosstalk and the mutual beat between the
two sidebands with adaptive coefficients per bin, and delivers one stream of
equalized symbols per sideband. Decisions on the 16QAM grid only form the
error that drives the adaptation.

The chip holds 64 slices, 32 per wavelength, and a distributor hands each
slice every 32nd block. 36 GS/s per sideband over 32 slices is
1.125 GS/s per slice, and a block brings 48 new samples in 64, so the block
must process 0.75 new samples per cycle at 1.5 GHz. One block pair is
processed every 64 cycles.

The block is hardened flat in ASAP7 and timed at the SS corner
(0.63 V, 100 C) with 5% on-chip variation. The interface seen at the ports
and registers is given in the Interface document. This document gives the
function, the arithmetic, the schedule, the clocking and the floorplan.

1.1 Size parameter
------------------

``LANES`` sets the number of datapath lanes.

=====  ===========================================================  =================
LANES  Datapath                                                     Block pair slot
=====  ===========================================================  =================
2      One lane per sideband                                        64 cycles
1      One lane serves both sidebands in alternate cycles           128 cycles
=====  ===========================================================  =================

Both values give exactly the same results for the same input blocks and
register writes. One lane halves the throughput, and the chip then needs
twice the slices.

The first synthesis of the whole RTL gave 126,128 cells at two lanes and
83,638 at one (runs ``synth-lanes2`` and ``synth-lanes1`` of the runs
table), and the sign-off command fits about 110,000 synthesized cells on the
project's machine. Release 1.0 was therefore built and signed off at
``LANES = 1``, and missed the throughput by a factor of two. The cell work
of section 7 then took the two-lane slice from 137,285 to 108,843
synthesized cells, and ``LANES = 2`` became the released configuration and
the default of ``tssb_slice``, of the Makefile and of the sign-off
configuration. ``LANES = 1`` stays a variant, built by ``make ...
LANES=1`` on its own outline in folders of its own and signed off as
``tssb_slice-lanes1``.

The requirements estimate the slice at about 85,000 placed cells. The
two-lane slice measures 108,843 synthesized and 118,309 placed logic cells,
with fill, tap and decap cells left out (run ``route-lanes2-2``), of which
29,036 are flip-flops. The estimate of the plan was corrected from this
measurement. The design was neither reduced nor padded to meet it, and
every cell serves the function.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, and they are asynchronous to each other.

=========  ==========  ==========  ===================================================
Clock      Function    Shift       Domain
=========  ==========  ==========  ===================================================
clk_dsp    666.7 ps    5 ns        Datapath, memories, framing, control registers
pclk       10 ns       5 ns        APB slave only
=========  ==========  ==========  ===================================================

Each APB access is passed to clk_dsp by a four-phase request and
acknowledge handshake with a two-flop synchronizer in each direction. The
address, write data, write flag and strobes are held in pclk registers while
the request is up. The read data and error flag are held in clk_dsp
registers that load only with the edge that raises the acknowledge and have
no reset, so they stay steady until the next request is served. The only
other crossing is the raw ``dsp_rst_n``, which enters pclk through its own
synchronizer.

The clk_dsp side takes a request at the first edge at which it is idle and
sees the synchronized request high. It raises the acknowledge two edges
later for a register access or a refused access, three edges later for a
table write and five edges later for a table read. A register read takes
the register's value one edge before the acknowledge rises.

2.2 Resets
----------

Both resets are asynchronous inputs, active low. Every register uses a
synchronous reset, because ASAP7 has no scan flip-flop with an asynchronous
reset. Each reset enters its own domain through a two-flop synchronizer.

Every clock gate is held open while its domain's synchronized reset is
asserted, so gated registers see the reset. Memory contents are not reset.

The minimum length of either reset is four pclk periods (40 ns, 60 clk_dsp
periods). This covers the two-flop synchronizer of the reset in its own
domain, one clock edge through the open clock gates, and the two pclk edges
that the APB side needs to see a clk_dsp reset. For presetn it also covers
the answer of the clk_dsp side to a request that the reset cuts, which
comes up to five clk_dsp edges after the request is taken, as long as the
clk_dsp period is at most 4 ns.

A reset of one domain alone leaves the other domain working:

* ``dsp_rst_n`` alone clears the datapath, the framers, the slot state, the
  counters and the control registers. Any APB access during which the APB
  side sees the clk_dsp reset before the acknowledge ends with PSLVERR. A
  reset that asserts while the acknowledge is on its way to pclk leaves the
  held answer as it was, so the access then ends either with that answer or
  with PSLVERR. After the reset the clk_dsp side accepts a request only once
  it has seen the request low.
* ``presetn`` alone clears the APB slave. An access that had already reached
  clk_dsp completes there, so a write may land. After the reset the APB side
  issues no request until it sees the acknowledge low.

2.3 Modes
---------

The functional mode ``func`` times clk_dsp at 666.7 ps and pclk at 10 ns.
The scan shift mode ``shift`` drives both clock ports at 200 MHz with
``scan_en`` high. Every clock gate takes ``scan_en`` on its test enable. Full
scan has eight chains, stitched by location after placement, with the pclk
registers at the head of one chain behind a lockup latch.

3 Arithmetic
============

3.1 Rules
---------

Every number is a two's complement integer. Three operations are used
throughout.

==============  =============================================================
Operation       Definition
==============  =============================================================
rnd(v, s)       floor((v + 2^(s-1)) / 2^s) for s > 0, and v for s = 0
                (round half up)
sat_w(v)        v limited to the range -2^(w-1) to 2^(w-1) - 1
half(v)         rnd(v, 1)
==============  =============================================================

Complex values are written as (re, im). Every product is formed in full
precision, and the sum of two products that makes the real or imaginary part
is also exact before it is rounded. Each stage then rounds and saturates
once, as given below. Rounding and saturation of the real and imaginary
parts are independent.

3.2 Formats
-----------

Each format in the table below is given per real and imaginary part.

=============================  ======  ========================================
Quantity                       Bits    Meaning
=============================  ======  ========================================
Input sample x                 8       Integer
Transform input and bins       16      Integer
Twiddle factor                 12      1024 is 1.0
Dispersion coefficient d       11      1024 is 1.0, scaled by 2^shift
Dispersion shift               2       0 to 3, one per dispersion word
Adaptive coefficient c         16      32768 is 1.0
Equalized symbol y             10      Integer
Decision and error             10      Integer
Step exponent m                4       0 to 15
=============================  ======  ========================================

3.3 Twiddle factors
-------------------

The twiddle table holds, for e from 0 to 63,

    TW(e) = ( rnd(1024 cos(2 pi e / 64)), rnd(-1024 sin(2 pi e / 64)) ),

where rnd of a real number is floor(v + 0.5). The forward transforms
multiply by TW(e) and the inverse transform by its conjugate. A factor
W_L^e of a sub-transform of length L is TW(e * 64 / L).

The twiddle product of a value a = (ar, ai) by t = (tr, ti) is

    ( sat_16(rnd(ar tr - ai ti, 10)), sat_16(rnd(ar ti + ai tr, 10)) ).

3.4 Forward transform
---------------------

The forward transform is a 64-point decimation-in-frequency FFT with the
radix-2² structure. It takes 64 values in natural order and leaves bin k at
position bitrev6(k). Every butterfly halves its results, so the six radix-2
stages scale the result by 1/64. The input values are scaled so that the
result equals the DFT of the samples.

The transform is defined by the procedure below, which the reference model
implements as written. Here ``mul_minus_j((re, im)) = (im, -re)``, exact in
17 bits, and every butterfly output is saturated to 16 bits after halving
(only the value 32768 can occur out of range).

.. code-block:: text

   for L in 64, 16, 4:                      # radix-2² stage of length L
     for each sub-block of L positions:
       h = L/2, q = L/4
       for n in 0 .. h-1:                   # BF2I
         a, b = v[n], v[n+h]
         v[n], v[n+h] = sat16(half(a+b)), sat16(half(a-b))
       for base, k1 in (0, 0), (h, 1):      # BF2II
         for n in 0 .. q-1:
           a, b = v[base+n], v[base+n+q]
           if k1 = 1: b = mul_minus_j(b)
           v[base+n], v[base+n+q] = sat16(half(a+b)), sat16(half(a-b))
       if L > 4:                            # twiddles
         for p in 0 .. L-1:
           k1, k2, n3 = p div h, (p mod h) div q, p mod q
           v[p] = twiddle_product(v[p], W_L^(n3 (k1 + 2 k2)))

The transform input from the input buffer is x * 64 for each part of each
sample x, so the bins equal DFT(x). The error transform input is described
in section 3.9.

3.5 Inverse transform
---------------------

The inverse transform is the decimation-in-time radix-2² FFT with
conjugated twiddles. It takes bins in bit-reversed order (position p holds
bin bitrev6(p)) and leaves samples in natural order. The butterflies of the
stages of length 4 and 16 halve their results, and those of the stage of
length 64 do not, so the result is 4 * IDFT(Y). ``mul_plus_j((re, im)) =
(-im, re)`` is saturated to 16 bits.

.. code-block:: text

   for L in 4, 16, 64:
     scale = half if L < 64 else identity
     for each sub-block of L positions:
       h = L/2, q = L/4
       if L > 4:                            # conjugate twiddles
         for p in 0 .. L-1:
           k1, k2, n3 = p div h, (p mod h) div q, p mod q
           v[p] = twiddle_product(v[p], conj(W_L^(n3 (k1 + 2 k2))))
       for base, k1 in (0, 0), (h, 1):      # BF2II, transposed
         for n in 0 .. q-1:
           u, w = v[base+n], v[base+n+q]
           v[base+n] = sat16(scale(u+w))
           d = sat16(scale(u-w))
           if k1 = 1: d = sat16(mul_plus_j(d))
           v[base+n+q] = d
       for n in 0 .. h-1:                   # BF2I
         u, w = v[n], v[n+h]
         v[n], v[n+h] = sat16(scale(u+w)), sat16(scale(u-w))

3.6 Combiner
------------

For bin k of sideband s, with o the other sideband and
mk = (64 - k) mod 64 the mirror bin (bins 0 and 32 are their own mirrors),
the combiner forms

    P0 = D_s(k) X_s(k)
    P1 = C1_s(k) conj(X_o(mk))
    P2 = C2_s(k) X_o(k)
    Y_s(k) = sat_16(sat_16(P0 - P1) - P2)

Each product is rounded and saturated to 16 bits. The dispersion product
uses the shift of the dispersion word that holds D_s(k):

    P0 = ( sat_16(rnd(dr Xr - di Xi, 10 - shift)),
           sat_16(rnd(dr Xi + di Xr, 10 - shift)) )

and the coefficient products round by 15 bits:

    P1 = ( sat_16(rnd(c1r Or + c1i Oi, 15)), sat_16(rnd(c1i Or - c1r Oi, 15)) )
    P2 = ( sat_16(rnd(c2r Pr - c2i Pi, 15)), sat_16(rnd(c2r Pi + c2i Pr, 15)) )

where (Or, Oi) = X_o(mk) and (Pr, Pi) = X_o(k). The subtraction is done per
part. When block n of the other sideband is not valid (section 4.2), P1 and
P2 are zero.

3.7 Output stage
----------------

The inverse transform gives 64 samples v[0] to v[63] of a block. Symbol j
(0 to 31) lies at sample 8 + 1.5 j, so the even symbols fall on a sample
and the odd symbols halfway between two:

* symbol 2m is v[8 + 3m],
* symbol 2m+1 is rnd(h1 S1 + h2 S2 + h3 S3 + h4 S4, 10), with
  Si = v[10 + 3m - i] + v[9 + 3m + i],

for m from 0 to 15. The sum is exact before it is rounded. Each part is
then saturated to 10 bits, and this value y is the equalized symbol driven
on ``dm_*``. The decision d takes each part of y to the nearest 16QAM level:

=================  ========
Part of y          Decision
=================  ========
128 or more        192
0 to 127           64
-128 to -1         -64
below -128         -192
=================  ========

The error is e = y - d per part. It lies between -320 and 319 and needs no
saturation.

3.8 Half-sample interpolator
----------------------------

The odd symbols are formed by a symmetric interpolator of four tap pairs,
with the taps below (1024 is 1.0).

=====  =====
Tap    Value
=====  =====
h1     633
h2     -166
h3     58
h4     -16
=====  =====

A 24 GBd signal at 36 GS/s occupies ``|f| <= 12 GHz``, one third of the sample
rate. The taps are the least-squares fit of a flat response over that band,
rounded to 1/1024.
For a noise-free signal with sinc pulses the table below gives an odd
symbol's own gain and the sum of the magnitudes of its intersymbol
interference. The even symbols have none.

========================  ======  =========
Odd symbol                Gain    ISI sum
========================  ======  =========
Mean of two samples       0.827   0.38
2 tap pairs (618, -128)   0.998   0.14
3 tap pairs               0.999   0.058
4 tap pairs               1.000   0.023
5 tap pairs               1.001   0.009
========================  ======  =========

A 16QAM decision fails once the interference of the outer level (3 times
the ISI sum) reaches the half spacing of 1, so the mean of two samples
slices a +3 between two -3 to +1. Four pairs leave a worst case of 0.07 of
the half spacing, which the quantization of the 8-bit input and the
transforms can take, and a fifth pair gains little for one more
multiplier a part.

The symbol grid starts at sample 8, so that the last odd symbol, whose
taps reach sample 58, leaves the interpolator within its slot at two lanes
(section 4.1). The 48 kept samples are 8 to 55, and samples 0 to 7 and 56
to 63 are discarded. Blocks advance by 48 samples, so symbol 0 of a block
follows symbol 31 of the block before by 1.5 samples. The interpolator
reads samples 6 to 58, which leaves samples 0 to 5 and 59 to 63 to the
dispersion filter. Its response, taken as a circular filter, must
therefore lie between 5 samples ahead and 6 samples behind, or an
interpolator input wraps around. Software centres the response there and
puts any delay that the symbol timing needs into D as a linear phase.

3.9 Error transform
-------------------

The errors of a block are placed on its sample grid by the transpose of
the decimator, scaled by 2. The transform input G[p] of grid position p,
for each part, is

    G[p] = rnd(1024 A[p] + sum of hi e[2m+1] over the taps of the odd
           symbols that reach p, 5),

where A[p] = e[2m] at p = 8 + 3m and zero elsewhere, and odd symbol 2m+1
reaches positions 10 + 3m - i and 9 + 3m + i with tap hi. G is thus 16 g
rounded, where g = 2e at the even symbols plus 2 hi e added at the eight
positions of each odd symbol. G is zero outside positions 6 to 58, and
its magnitude is at most 13,550. The error transform is the forward
transform of section 3.4 with input G, so its bins are E = DFT(g) / 4.

3.10 Coefficient update
-----------------------

The update of sideband s from block n, with step exponent m, forms for each
bin k

    A = E_s(k) X_o(mk)
    B = E_s(k) conj(X_o(k))
    C1_s(k) = sat_16(C1_s(k) + sat_16(rnd(A, 8 + m)))
    C2_s(k) = sat_16(C2_s(k) + sat_16(rnd(B, 8 + m)))

per part, where A and B are exact complex products. X_o is the spectrum of
block n of the other sideband, and E_s the error transform of block n of
sideband s.

4 Block processing
==================

4.1 Slots
---------

The pipeline is driven by blocks. A slot is a fixed run of cycles (64 at two
lanes, 128 at one) in which every unit advances. The slot sequencer starts a
slot when ``run`` is set and the input buffers hold a whole block pair, and
the datapath holds its state in every cycle outside a slot. Every unit keeps
its state between slots, so the sequence of results depends only on the
sequence of input blocks and register writes, never on their timing.

Slots are numbered from 0 after each reset and each setting of ``run``.
Slot n reads block pair n from the input buffers. The cycles of running
slots are the ticks. Counted from the start of slot n, tick t is cycle
t mod S of slot n + t div S, for S cycles a slot. The work on block n is
spread over the slots below.

========  ==================================================================
Slot      Work on block n
========  ==================================================================
n         Forward transforms read block n from the input buffers
n+1       Bins written to the mirror and input spectra memories
n+1, n+2  Combiner takes bin bitrev6(p) of block n at tick 110 + p from the
          start of slot n at two lanes (212 + 2p upper and 213 + 2p lower at
          one lane), reading its memories two clk_dsp cycles earlier; inverse
          transform input
n+3       Inverse transform output, output stage, symbols and errors
n+4..n+6  Errors held in the error delay, error transform input in n+6
n+7       Error transform output and coefficient read, update and write
========  ==================================================================

Pipeline registers make each unit's work lag its slot by a fixed number of
cycles. The offsets are chosen so that the order above holds.

4.2 Block tags
--------------

Each block carries tags through every stage:

==============  ===========================================================
Tag             Meaning
==============  ===========================================================
valid_upper     The upper sideband was enabled when the block pair was framed
valid_lower     The lower sideband was enabled when the block pair was framed
freeze_upper    Freeze bit of the upper sideband, sampled at the slot start
                and set later if the bit is set at any time while no slot
                runs (section 4.4)
freeze_lower    As freeze_upper for the lower sideband
step_upper      Step exponent of the upper sideband, sampled at the slot start
step_lower      Step exponent of the lower sideband, sampled at the slot start
==============  ===========================================================

Reset and every setting of ``run`` clear the valid tags of every block
inside the pipeline, so the pipeline starts empty. Output beats are driven
only for valid blocks.

Both input buffers write and read one block pair at a time, their block
pointers moved by the same commit and the same slot, and the valid tags of
each buffered block pair are recorded when it is framed. A slot takes the oldest buffered block pair with those tags,
whatever the enables are at the slot start, so every slot reads the same
block of both sidebands. An enable change only affects the tags of block
pairs framed after it.

4.3 Adaptation latency
----------------------

The update from block n is written in slot n+7, for every bin, if and only
if all of these hold:

* block n is valid on both sidebands,
* the freeze tag of sideband s is clear in slots n+5, n+6 and n+7,

and it uses the step exponent sampled at the start of slot n+6. The error
transform takes the first errors of block n (grid position 6) in slot n+5,
so a freeze in that slot already cuts the block. The update engine takes bin
0 in slot n+6, before the step of slot n+7 is known, so the step of slot n+6
applies.

The combiner reads bin k of block n+5 in slots n+6 and n+7 (section 4.1).
The update engine follows the combiner in the same bin order at a fixed
offset of fewer than 64 cycles, so each bin is rewritten after block n+5 has
read it and before block n+6 reads it. The coefficients written from block n
are therefore in use from block n+6, exactly:

    C_s in use for block j = C_s at the last setting of run
                             + every update written from blocks 0 .. j-6.

At two lanes this loop takes 384 cycles, and 768 at one lane. Pipeline
stages added for timing come out of the error delay, never out of this
bound. The five cycles of the half-sample interpolator and the two of its
transpose are taken from the error delay in this way.

At two lanes sample 0 of block n reaches the output stage in the first
cycle of slot n+3, so the last odd symbol, which needs sample 58, leaves the
interpolator in the last cycle of that slot (58 + 5 = 63). This sets the
start of the symbol grid (section 3.8). At one lane the combiner starts late
enough that symbol 0 of the upper sideband does not leave before slot n+3.

4.4 Freeze and enable
---------------------

A frozen sideband keeps its forward and inverse transforms running, because
both sidebands and its own output need them. Its error transform and update
engine are gated. After an unfreeze, coefficient writes resume with the
first block whose error transform ran whole, by the rule of section 4.3.

A sideband's freeze is in effect while its freeze bit is set and its update
engine is idle. The update engine is busy from the start of a slot whose
freeze tag is clear until the last coefficient write of that slot. Every write of
a slot ends within that slot, so once the slot has ended a freeze set while
the streams are stopped is in effect. After reset the update engine is idle,
so the freeze of reset is in effect at once.

The update engine reads the first bins of block n in the last cycles of slot
n+6 and writes them in slot n+7. A coefficient written over APB between
those two slots would therefore be overwritten with a sum formed from its
old value. To avoid this, a freeze bit that is set at any time while no slot
runs, whether written then or before, also sets the freeze tag of the last
slot that ran, as if the bit had been set at that slot's start. If slot L
was the last, the updates from blocks L-6 and L-5 are not written. The
updates from blocks L-4 to L are written when the stream resumes if their
own freeze tags in slots n+5 to n+7 are clear, and they add to the
coefficients that were in the tables then, including any written over APB
while the freeze was in effect. The combining of the last block pair is also
left part done at a stop, so it uses a coefficient written while the stream
is stopped for the bins that it reads after the stream resumes (Interface,
section 5).

An enabled sideband joins at the first start that pairs with a start of
every other active sideband (Interface, section 2.3). A cross term of a
block that is not valid on the other sideband is zero, and no coefficient
is written from such a block, so neither start-up contents nor a newly
enabled sideband can reach the coefficients.

4.5 Clock gating
----------------

Clock gates are placed on the forward, inverse and error transforms and on
the update engine of each lane. While no slot runs every one of them is
closed. In a slot, a transform or update engine is gated when no valid block
of its sideband is inside it, and the error transform and update engine of a
sideband are gated in a slot whose freeze tag of that sideband is set. The
error line of each sideband's error delay has a gate of its own, which
passes a clock edge of a running slot only while that sideband's error
strobe is asserted. A slot gate for each sideband, open while a slot
runs, clocks that sideband's spectral store, combiner, interpolator, output
stage and the tap and grid registers of its error delay. Every gate is open
during reset and in scan shift.

4.6 Error power monitor
-----------------------

From release 2.1 each sideband has an error power monitor, so that software
can see how far the equalizer has converged, choose the step exponent and
watch the link. The monitor sums the squared decision error of the
sideband's symbols over windows of 256 valid blocks, and its register is
read over APB (Interface, section 4.4). The reference model forms the same
sums bit-exactly.

Each monitor (``error_power_monitor``) is instantiated in ``tssb_slice``
beside the output stage of its sideband. It takes the decision error that
the output stage already forms for the error transform (``error_re``,
``error_im`` and ``error_strobe``), the valid tag of the block and the rise
of ``run``. The output stage runs on the slot clock of its sideband, so the
error strobe stays high while that clock's gate is closed. The monitor
therefore counts a strobe only in a cycle in which the slot gate is open,
as the gate of the error line does, so that a held strobe is never counted
twice.

The cycles of a running slot, in which the slot clock has an edge, are
its ticks. The output stage holds a symbol at the tick at which the symbol
leaves and forms its error at the next tick, and the monitor takes the
error at the tick after that. The valid tag of the block is taken at the tick at which
the symbol leaves and moved along the same ticks, so that each symbol meets
the tag of its own block. At two lanes the last symbol of a block leaves in
the last cycle of its slot (section 4.3), so its error is taken in the
second cycle of the next slot, and the load of a window that it ends waits
for that slot (Interface, section 4.4).

A rise of ``run`` is marked at the first tick after the cycle in which the
control registers flag it (``run_set``), and the mark moves along the same
ticks as a tag. It therefore reaches the sum behind every symbol that left
before the valid tags were cleared, and clears the partial window there.

The datapath is pipelined for 1.5 GHz at SS, with about 490 ps of logic a
stage (section 6). The error and the two flags are registered first. A
10-bit square does not fit one stage, so each part is split as
e = 32 h + l, with h its signed upper five bits and l its unsigned lower
five bits, and e² = 1024 h² + 64 h l + l². The next stage forms h² and l²,
which stand side by side in one word because l² is below 1024, and the
cross product h l. The stage after it adds the two words and 64 times the
sum of the two cross products to the symbol energy e_I² + e_Q². The sign of
the cross term wraps away in this 18-bit sum, because the energy is below
2^18. The 31-bit accumulator is split into a low part of 16 bits and a high
part of 15 bits, which takes the low part's carry one cycle later, so that
no stage holds a carry chain longer than 19 bits. A 13-bit count of symbols
gives the position in the window, its upper 8 bits counting blocks and its
lower 5 bits the symbols of a block. The register loads from the
accumulator in the cycle after the last symbol's energy is added, four
clk_dsp edges after the tick that takes the error, and the next window can
start in that same cycle.

The sizes follow from the range of the error. The table below gives the
largest value of each quantity and the bits kept for it.

==========================  ==================  ===========================
Quantity                    Largest magnitude   Bits
==========================  ==================  ===========================
Error part e                320                 10, signed (-320 to 319)
Upper bits h                10                  5, signed (-10 to 9)
Lower bits l                31                  5, unsigned
h² and l² side by side      100 and 961         7 + 10 = 17
Cross product h l           310                 10, signed (-310 to 279)
Sum of the cross products   620                 11, signed
Symbol energy               204,800             18
Window sum                  1,677,721,600       31 (below 2^31 = 2,147,483,648)
==========================  ==================  ===========================

The window sum is 204,800 x 8,192 at most, so 31 bits hold it exactly and
no saturation is needed. The RTL of each monitor holds 182 flip-flops. The
trial synthesis of an earlier form, which took each square in one stage
and held 162 flip-flops a monitor, added 325 flip-flops and 3,562 cells for
both monitors and the read path (run ``monitor-synth-1``).

The monitor runs on clk_dsp from an ungated node of the clock tree, not on
a gated slot clock. A setting of ``run`` from 0 to 1 that comes while no
slot runs, and the sideband's transforms are gated, therefore still clears
the partial window. The register read multiplexer and the decode of
``control_regs`` gain the two addresses, and no other existing register is
changed.

The monitors are added as a functional ECO on the recovered database of
release 2.0 (section 8), so that the closed timing of the rest of the slice
is kept. The RTL and scripts of release 2.0 stay as released. The monitor
and the changes to ``control_regs`` and ``tssb_slice`` come as a patch that
the build applies to a copy. No port, macro, clock or mode changes. The
new cells are placed beside the output stages by the west edge, and the new
flip-flops take new leaf buffers from an ungated node of each sideband's
clock tree, so that no existing register's clock moves. The patched RTL
works at both lane counts. The one-lane variant is released without the
patch (Interface, section 4.4).

5 Memories
==========

5.1 Macros
----------

Each sideband has seven macros. The table below gives each macro's use in a
slot.

======================  ===================  =================================
Memory                  Kit macro            Use
======================  ===================  =================================
Input buffer 256x32     fakeram7_256x32      One write and one read every two
                                             cycles, eight blocks
Dispersion 32x46        fakeram_32x46        One read a cycle, APB access only
                                             while stopped
Mirror 64x64            fakeregfile_64x64    Two spectra, one read and one
                                             write a cycle
Input spectra 128x64    2 x                  Eight spectra, one read and one
                        fakeregfile_128x64   write a cycle
Coefficients 64x64      2 x                  Copy A read by the combiner, copy
                        fakeregfile_64x64    B read by the update engine, both
                                             written by it
======================  ===================  =================================

Every memory output is registered before any logic, so read data arrives two
cycles after its request. The slot sequencer decides each slot three cycles
ahead, and every datapath read is issued two cycles before the slot cycle
that uses it, so no read is left in flight across a gap between slots.

A 1R1W macro gives unknown data in the written bits when one word is read
and written at the same edge. Copy A of the coefficients is read by the
combiner in every cycle of a slot at two lanes and in every other cycle at
one lane, so an APB write to it is held for one cycle when the combiner
reads the same entry at that edge. The combiner reads another entry, or
none, at the next edge. The update engine writes each bin at a fixed offset
from the combiner's read of it, never at the same edge. At two lanes the
mirror memory is written and read at the same edge for two words of a
block, and the combiner takes the written half of those from the transform
output.

5.2 Word layouts
----------------

The mirror, input spectra and dispersion memories share one layout, in which
word w holds a bin and its mirror. The table below gives the bins of word w.

==========  ===========================  ==========================
Word        Low half                     High half
==========  ===========================  ==========================
0           bin 0                        bin 32
1 to 31     bin w                        bin 64 - w
==========  ===========================  ==========================

Each half is written alone by the write mask. A spectrum takes 32 words.

======================  ======================================================
Memory                  Word format and address
======================  ======================================================
Input buffer            Sample 2i in [15:0], sample 2i+1 in [31:16], each with
                        I in the low byte; address {block mod 8, i}
Mirror                  Bin I in [15:0], Q in [31:16] of each half; address
                        {block mod 2, w}
Input spectra           As mirror; spectrum of block n in macro (n mod 8)
                        div 4 at address {n mod 4, w}
Dispersion              [10:0] I and [21:11] Q of the low bin, [32:22] I and
                        [43:33] Q of the high bin, [45:44] shift; address w
Coefficients            [15:0] C1 I, [31:16] C1 Q, [47:32] C2 I, [63:48] C2 Q;
                        address k
======================  ======================================================

6 Timing budget
===============

At SS the clk_dsp cycle of 666.7 ps leaves about 490 ps of logic delay after
20 ps of uncertainty, 5% derate, the scan flip-flop's 90 ps clock-to-output
and its setup. A stage that starts at a memory output has about 350 ps,
because the macro's 218 ps typical-only view is derated by 10%. Every memory
output is therefore registered before any logic. Each complex multiplier with
rounding and saturation takes three or four pipeline stages, and each
butterfly one or two. Every port on ``fe_*``, ``dm_*`` and ``apb_*`` is a
flip-flop with no logic between it and the pin.

7 Floorplan
===========

The outline is an L. Its bounding box is 1.6 wide by 1 high, and the notch
of the field reconstruction front end takes the northeast 40% of the width
and 50% of the height. The core is sized for 62% starting utilization
(cells, taps and macros over the L-shaped core). Signal routing uses M1 to
M7, and M8 and M9 carry only power. The die and core corners follow from the
first synthesis at one lane (run ``synth-lanes1-b``) and are fixed at RTL
freeze. The table below gives the corners in um, counterclockwise from the
southwest.

=======  ===========================================================
Outline  Corners
=======  ===========================================================
Die      (0, 0) (245.430, 0) (245.430, 76.680) (147.258, 76.680)
         (147.258, 153.360) (0, 153.360)
Core     (1.080, 1.080) (244.350, 1.080) (244.350, 75.600)
         (146.178, 75.600) (146.178, 152.280) (1.080, 152.280)
=======  ===========================================================

The RTL is frozen with this outline at commit 5d9fe9f. The L-shaped core
covers 29,255 um2. The notch is cut from the rows and blocked on every
layer, flush with its edges. On M4, the layer of the field pins, the
blockage stands 0.1 um off the inner vertical edge, so that the end of
each pin on that edge keeps its end-of-line spacing.

The released slice has two lanes and an outline of its own, sized the same
way from its 108,843 synthesized cells (run ``lanes2-synth-3``) and frozen
with release 2.0. The table below gives its corners in um. Its L core
covers 37,255 um2, and placement starts at 61.8% of it. The one-lane
outline above stays as the one-lane variant's.

=======  ===========================================================
Outline  Corners
=======  ===========================================================
Die      (0, 0) (276.480, 0) (276.480, 86.400) (165.888, 86.400)
         (165.888, 172.800) (0, 172.800)
Core     (1.080, 1.080) (275.400, 1.080) (275.400, 85.320)
         (164.808, 85.320) (164.808, 171.720) (1.080, 171.720)
=======  ===========================================================

The RTL changed after the freeze for the review items R16 to R21 (Design
review, section 2), which added the half-sample interpolator, the framing
recovery, the freeze of a stopped stream and the held APB write, and for
the elaboration of the error delay's tap tables. These changes took the
synthesized netlist from 84,768 to 89,483 cells. A define (``TSSB_LANES``)
now sets the lane count of a build that gives no parameter, so that
sign-off can build either variant. The cell work below then took the
one-lane slice to 70,434 cells. The outline stays as frozen, so placement
starts at 59.3% of the L core instead of 62%, which stands in the open
items (run ``signoff-5``).

Only the two-lane slice meets the throughput of one block pair every 64
cycles, and at 137,285 synthesized cells it was more than one sign-off run
of the two-lane slice can take on the project's machine (about 110,000
cells, from the capacity record of the two-lane sign-off attempt). The RTL
therefore changed again after the freeze, to store the same function in
fewer cells. No change alters a port of the slice, the function of a unit,
a schedule, a memory or the bit-exact model. The table below lists the
changes in order, with the cells of ``make synth`` at two lanes and at one
lane once each is in.

====  ===========================================================  =========  ========
Step  Change                                                       Two lanes  One lane
====  ===========================================================  =========  ========
0     Before the changes                                           137,285    89,483
1     Alternate places of each butterfly's feedback delay hold     124,570    77,756
      the complement, so each place loads from the inverted
      output of the place before, the only output of the
      kit's flip-flops
2     The error line of each error delay shifts on a clock gate    120,380    74,519
      that opens only at its strobes, in place of an enable on
      every place, and alternate places hold the complement
3     Alternate places of the interpolator's sample line and of    120,075    73,332
      its centre registers hold the complement
4     Alternate places of the combiner feed's held mirror values   120,024    73,332
      hold the complement (two lanes only)
5     Each rotating butterfly of a forward transform chooses the   118,126    74,418
      operand and its sign ahead of one adder for each sum and
      difference, in place of an adder for each case
6     Each complex multiplier forms its product from three real    109,341    70,655
      products in place of four, on exact operand sums that the
      twiddle table, the combiner and the update engine hold in
      registers beside the operands
7     Alternate places of the update engine's coefficient delay    108,843    70,434
      hold the complement
====  ===========================================================  =========  ========

Synthesis draws its cells anew with any change of the text, by about 2%
either way, and steps 3 to 5 each save less than that. Step 5 was therefore
judged over five seeds of synthesis, where it saves 1,747 cells at two lanes
and 732 at one lane on average. Steps 3 and 4 were judged by their own
units in a synthesis that keeps the hierarchy, where the two interpolators
fall from 6,114 to 5,692 cells at two lanes, and by the 64 inverters that
the held mirror values no longer need.

Step 6 keeps every sum of products exact, so rounding and saturation see the
same values, and every multiplier keeps its three stages. Only the twiddle
product adds the two parts of its data in its first stage. In a synthesis
that keeps the hierarchy at two lanes, the 22 multipliers with their
transform twiddles, combiners and update engines fall from 68,858 to 60,572
cells. Step 7 saves less than the spread of synthesis and was judged by its
own unit in the same synthesis, where each update engine falls by about 145
cells, most of them inverters behind the coefficient delay.

The regions follow the data flow. The upper sideband runs westward along the
north leg and the lower sideband along the south leg. The framers, input
buffers and forward transforms sit by the notch's inner vertical edge, where
the field inputs enter. The combiners sit where the legs meet, with the
mirror, dispersion and copy A coefficient macros around them. The inverse
transforms and output stages lie to the west, by the output pins on the west
edge. The error transforms and update engines take the southeast corner under
the notch, with the input spectra and copy B coefficient macros. APB, clocks,
resets and scan enter on the south edge.

Every macro keeps its pin edge vertical, in orientation R0 or MY, so the
vertical M5 straps cross its horizontal M4 supply stripes. Macros stand in
pairs whose pin edges face a shared logic channel, with a halo and room for
about five hold buffers on every input.

The power grid has M1 and M2 rails under the cell rows, straps on M5 to M9
over the whole core, and a denser M5 and M6 mesh over each macro, whose M4
supply stripes run horizontally. M8 and M9 carry the block's supply pins.
The table below gives each layer's straps as one VDD and VSS pair a pitch
(um).

==============  ==========  =====  =======  =====
Layer           Direction   Width  Spacing  Pitch
==============  ==========  =====  =======  =====
M5              vertical    0.120  0.072    2.70
M6              horizontal  0.288  0.096    2.70
M7              vertical    0.544  0.256    2.70
M8              horizontal  2.000  1.000    6.00
M9              vertical    2.000  1.000    6.00
M5 over macros  vertical    0.120  0.072    0.48
M6 over macros  horizontal  0.288  0.096    1.35
==============  ==========  =====  =======  =====

The chip's bumps stand on a 50 um grid for each rail, with the VSS grid
offset by 25 um in both directions. The slice is fed only at the 16 um pads
that lie wholly over its L, at three points 6 um apart along every M9 strap
under each pad. Its offset on the grid is the centre of its first VDD pad,
measured from the slice's origin, and the chip must place every slice at
that phase of the grid, for example at a pitch that is a multiple of 50 um
in both directions (Integration notes, section 4). The table below gives
the offset and the pads of each outline.

=========  ============  ===========================  ===========================
Outline    Offset, um    VDD pads                     VSS pads
=========  ============  ===========================  ===========================
One lane   (10.0, 10.0)  13, at (10 + 50 i,           11, at (35 + 50 i,
                         10 + 50 j)                   35 + 50 j)
Two lanes  (11.0, 35.5)  12, at (11 + 50 i,           16, at (36 + 50 i,
                         35.5 + 50 j)                 10.5 + 50 j)
=========  ============  ===========================  ===========================

The two-lane offset was chosen once, as follows. The notch edges
(x = 165.888 um and y = 86.4 um) and the die edges cut pads at every offset.
Over all offsets the worse rail keeps 11 or 12 pads, and 11 at about four
offsets in five. The offsets that keep 12 leave 16 on the other rail. At
the old offset (10, 10) the southeast macros against the east edge stood up
to 39.6 um from the nearest VSS pad, and static IR drop read 3.42% on VSS.
The macro columns are therefore placed on the pad columns, not on the die
edge. The channel of the combiner block and of the input buffer pair lies on
a VDD pad column, and the two update pairs stand either side of one, with
a logic channel between them and a strip of logic by the east edge. With
these rules, offsets of 8.5 to 13.5 um in x and 35.5 um in y bring every
macro centre within 21.4 um of a pad of each rail, the least over all
offsets that keep 12 pads on the worse rail, and the slice takes the middle
of that range in x. The floorplan check holds every macro centre within
25 um, half the bump pitch, of a pad of each rail. On the laid-out slice the
worst is 21.8 um (u_spectra_memory_upper_1 to the VDD pad at (211.0, 35.5)).

The two-lane macros stand as below (lower left corners in um). The pin
channels are 19.3 to 19.7 um wide once the corners are put on the M4 track
and row grid.

===========================  ====================  ===========  =====
Macros                       Corners               Orientation  Pads
===========================  ====================  ===========  =====
Input buffers                (92.880, 129.600)     MY, R0       VDD column 111.0
                             (120.528, 129.600)
Mirror memories              (42.768, 86.400)      MY           VDD column 61.0
                             (42.768, 56.160)
Copy A coefficients          (70.416, 86.400)      R0
                             (70.416, 56.160)
Dispersion tables            (70.416, 116.640)     R0
                             (70.416, 43.200)
Input spectra, upper         (165.024, 2.160)      MY, R0       VDD column 211.0
                             (192.672, 2.160)                   between the pairs
Input spectra, lower         (220.320, 2.160)      MY, R0
                             (248.400, 2.160)
Copy B coefficients, upper   (165.024, 36.720)     MY
Copy B coefficients, lower   (248.400, 36.720)     R0
===========================  ====================  ===========  =====

Each update engine reads the other sideband's input spectra and writes its
own copies A and B, so its macros lie in both pairs and at the junction.
Copy B over the input spectra that its engine reads, so that one pair holds
both, was tried. The first detailed route then left 286 violations over the
copy A macros at the junction, and the reroute of 3,579 nets around them
took setup at SS from +4.4 to -8.7 ps in the flow (run ``route-swap-1``),
so copy B stands with its own sideband's input spectra, as at one lane.

The grid is sized from the power of the workload run at the typical corner,
152 mW in the first whole sign-off run (``signoff-1``). Of this, 136.7 mW is
the 14 macros: their kit views give 1.345 pJ for each edge of each clock
pin, which is 98.7 mW at 1.5 GHz, and the SRAM estimates of the
requirements (3 mW for each 1R1W macro and 2 mW for each single-port macro
at full rate) add 38 mW. At 0.7 V this is about 220 mA a rail over
0.03 mm2, or 5 W/mm2. M8 and M9 therefore stand at the deck's widest strap
(2 um) and its spacing for wide metal (1 um), and M5 to M7 at a 2.7 um
pitch, which takes under a fifth of those layers' tracks. With this grid
the sign-off ir check reads 1.69% on VDD and 1.87% on VSS at one lane
(run ``route-3``), and 1.12% on VDD and 1.18% on VSS at two lanes on the
bump grid above (run ``lanes2-ir-1``). A register-file
macro draws about 16 mA a rail, and the mesh over it gives each of its
M4 stripes a V4 cut every 0.48 um. Static IR drop is at most 3% of VDD on
each rail. Every power and IR figure rests on the SRAM estimates and on the
macros' typical-only views, so it is an estimate.

clk_dsp enters at the south edge and reaches 28,896 flip-flops and the 14
macros at two lanes (23,017 at one lane), and pclk reaches 141 (140). The macro clock pins hang on the register
tree, each macro on a branch of its own. The memories hold their inputs for
50 ps after the clock at every corner (55 ps with the derate of their
typical-only view), where a flip-flop needs a few ps. Each branch is
therefore fed from as high in the tree as the hold of the macro's inputs at
FF needs, as far as the setup slack of those inputs at SS allows with 30 ps
left, so the macros are clocked up to 60 ps (FF) and 107 ps (SS) ahead of
the registers' mean arrival (run ``hold-5``). The read data gain the same
time. Behind the tree the scan chains are reordered leaf net by leaf net,
so that only about one link in 18 joins two leaf nets and meets their skew.

7.1 Decoupling
--------------

The slice draws the charge of each cycle in a burst after the clock edge,
which the bumps cannot deliver through the package within the cycle. The
capacitance between VDD and VSS on the die carries it, and its droop comes
out of the 10% between the nominal 0.7 V and the 0.63 V of the SS corner.
The static drop takes 3% of that (section 7) and the supply's own
tolerance is taken as 2%, which leaves 5% (35 mV) for the droop within a
cycle. The table below derives the capacitance that this needs from the
workload power at the typical corner in run ``signoff-4`` (153.1 mW, an
estimate that rests on the SRAM estimates), on the assumption that the die
carries the whole charge of a cycle.

=================================  =========  ============  =========
Item                               Macros     Logic and     Slice
                                              clock tree
=================================  =========  ============  =========
Power at 0.7 V and 1.5 GHz         136.7 mW   16.4 mW       153.1 mW
Charge a cycle, P / (V f)          130 pC     15.6 pC       146 pC
Capacitance for 35 mV, Q / dV      3.7 nF     446 pF        4.2 nF
=================================  =========  ============  =========

The logic decouples itself in part. A net that does not switch in a cycle
holds its capacitance between the rails through its driver. The routed
layout of run ``hold-5`` has 77.6 pF of wire capacitance from its
extraction and 205.5 pF of input pin capacitance from the typical Liberty
views, 283 pF in all, of which the workload switches 22 pF a cycle (15.6 pC
at 0.7 V). Half of the rest, 130 pF, is counted, because much of it
couples to other signals or lies in series with a gate that switches. The
kit's transistor models have no well junction, so the wells are given no
capacitance.

The kit's decap cells have a LEF view and no Liberty view. Their
capacitance comes from the kit's extracted cell netlists with the typical
BSIM-CMG model, in an AC analysis at 1 GHz and 0.7 V (``make
decap-capacitance``). The table below gives the RVT cells, which leak
least, at the row height of 0.27 um.

===========  =========  ===============  ==========
Cell         Width, um  Capacitance, fF  fF per um2
===========  =========  ===============  ==========
DECAPx1      0.216      0.56             9.6
DECAPx2      0.324      1.13             13.0
DECAPx4      0.540      2.19             15.0
DECAPx6      0.756      3.25             15.9
DECAPx10     1.188      5.36             16.7
===========  =========  ===============  ==========

Decap cells fill the free sites before the detailed route, widest first,
and plain fillers take the gaps that no decap cell fits. Run ``hold-5``
places 33,766 of them with 80.3 pF. With the logic's own 130 pF the slice
holds about 210 pF, under half of the 446 pF that the logic alone needs, so
the logic's droop within a cycle can reach about 74 mV (11% of VDD) where
the chip's grid brings none of the charge from beyond the outline. The
memories' 130 pC a cycle is far beyond what the slice can hold, since its
whole free area at 16.7 fF/um2 gives about 160 pF. The memories that
replace the kit's views must bring their own decoupling, and the chip the
rest (Integration notes, section 4).

8 Vt mix and leakage recovery
=============================

Synthesis maps logic to LVT, RVT and SLVT cells, with SLVT at most 35% of
cells. The SLVT cells buy the setup margin of the slowest paths. After the
routed slice signs off, a leakage recovery ECO spends what is left of that
margin: cells with slack take a higher-Vt twin on the same routed database,
until at least 30% of cells are RVT, with setup, TNS and hold still free of
violations in both modes. The Vt mix and the TT leakage are reported before
and after from that one database.

8.1 The ECO
-----------

The ECO (``make eco``) starts from the routed database ``6_final`` and
works in a build folder of its own. Each LVT and SLVT cell has twins of the
same LEF size and pin shapes in the other flavours, so a swap moves no cell
and changes no wire, and the route's parasitics still hold. The ECO checks
every twin's footprint before it swaps. Fill, tap, tie and dont_touch
cells stay as built, as do the cells that the functional mode does not
time (the scan enable tree). The ECO changes no RTL and no test, so it
needs no patch.

The ECO has three steps. The first (``7_1_leakage``) swaps cells and
judges them in the functional mode, with setup at SS and hold at SS and
FF. The second (``7_2_leakage``) times scan shift on the result, with the
same floors, and is the recovered database. The third times the
functional mode again and reports it. The ECO has its own sign-off
configuration, which freezes ports, logic, placement, clock tree, pins,
outline and every routing layer against the routed DEF.

8.2 Order of the swaps
----------------------

The table below gives the mean TT leakage of a logic cell of each flavour
in the routed slice (run ``leakage-4``, the Liberty sum of section 8.4).

======  =================
Vt      Mean TT leakage
======  =================
SLVT    12.1 nW
LVT     1.75 nW
RVT     0.21 nW
======  =================

An SLVT to RVT swap saves about 12 nW, an SLVT to LVT swap 10 nW and an
LVT to RVT swap 1.5 nW, so the swaps run in that order. SLVT cells first
try RVT, twice, since the slack of a path that gave back a swap can serve
another of its cells. Those that RVT makes too slow then try LVT, which
saves most of the same leakage for less delay. The LVT cells, flip-flops
among them, take what is left.

Cells are swapped in batches, from the largest setup slack at SS down, with
one cell of each slack value in a batch, because the cells of one path
share its slack. After each batch the layout is timed at SS and FF. A swap
is taken back where a path through it, or through a net that it loads,
falls under a floor, or where a limit violation appears. The clock tree is
tried first, while every path still has its slack (section 8.4).

8.3 Margins
-----------

The floors below keep margin between the ECO's own timing, on the route's
parasitics, and sign-off, which extracts the layout again.

=======================  ========  ===============================================
Margin                   Value     Basis
=======================  ========  ===============================================
Setup floor, SS          10 ps     The ECO reads the worst setup 4 to 8 ps under
                                   sign-off (runs ``signoff-5`` and ``route-1``),
                                   but the difference is not the same at every
                                   endpoint. 10 ps is 1.5% of the period.
Hold floor, SS and FF    5 ps      The ECO reads hold at FF up to 1.4 ps above
                                   sign-off (9.0 against 7.6 ps in run
                                   ``route-1``), so 5 ps keeps more than 3 ps at
                                   sign-off.
Endpoints under a floor  0.01 ps   An endpoint that starts under a floor may not
                                   lose more than this.
Guard                    3 ps      A cell within this of the setup floor is not
                                   tried, since it could give only that much.
Slew                     256 ps    The kit's 320 ps less the 20% margin of the
                                   flow's repair, which a slower driver would
                                   otherwise spend.
Register spread          +2 ps     The spread of register clock arrivals at SS and
                                   FF, a quarter of the hold uncertainty.
=======================  ========  ===============================================

8.4 Clock tree and scan shift
-----------------------------

A clock cell's swap moves the arrival of every register below it, so the
tree is tried a level at a time, where all branches slow alike. The clock
cells above both ends of a path that falls under a floor are taken back,
and a level that still breaks a floor or widens the register spread by
more than 2 ps at SS or FF is taken back whole.

The functional mode holds scan_en low and does not time the scan paths,
whose hold rests on the clock tree. The second step therefore times scan
shift with the same floors, or the routed layout's own shift hold where
that starts lower. On a miss it takes back every clock swap, which restores
the tree as routed, and fails if the miss remains.

8.5 Result at one lane
----------------------

The table below gives the Vt mix and TT leakage of the one-lane slice in
the release 1.0 run (``leakage-7``, on the routed database of
``signoff-7``), from the same routed database before and after the ECO. Fill, tap and decap cells are
left out, and the leakage is the sum of each cell's TT Liberty leakage.

=================  ======================  =========================
Figure             Before (``6_final``)    After (``7_2_leakage``)
=================  ======================  =========================
RVT                57.6%                   72.0%
LVT                24.6%                   19.4%
SLVT               17.9%                   8.6%
TT leakage         213.3 uW                133.5 uW
Setup slack, SS    +12.4 ps                +12.4 ps
Hold slack, FF     +6.6 ps                 +5.8 ps
=================  ======================  =========================

The slack figures are sign-off's. The ECO swapped 13,159 cells: 4,997
SLVT to RVT, 2,118 SLVT to LVT and 6,044 LVT to RVT. It kept two levels of
the clock tree, 28 buffers, and took the other seven back on the spread
allowance or the floors. The scan shift step found no miss.

8.6 Two lanes
-------------

The ECO, its sign-off configuration and its leakage goal follow the lane
count. The two-lane variant recovers the routed two-lane database in
``build/eco``, and the one-lane variant its own in ``build/eco_lanes1``.
The goal follows from the routed two-lane slice in the same way as at one
lane. Sign-off's TT leakage of the routed slice is 2.134 mW, of which the
memories' typical views give 1.805 mW and the logic cells 0.329 mW (run
``lanes2-ir-1``). The ECO must take at least a fifth of the logic's share
away, so the goal is 1.805 + 0.8 x 0.329 = 2.068 mW at most. The one-lane
goal of 1.945 mW is out of reach at two lanes, since the memories alone
leak 1.805 mW and the two-lane logic leaks twice the one-lane logic's
0.17 mW.

The table below gives the Vt mix and TT leakage of the two-lane slice from
the same routed database before and after the ECO (run
``leakage-lanes2-1``), with fill, tap and decap cells left out and the
leakage as the sum of each cell's TT Liberty leakage. The slack figures are
the flow's own, on the route's extracted parasitics.

=================  ======================  =========================
Figure             Before (``6_final``)    After (``7_2_leakage``)
=================  ======================  =========================
RVT                48.5%                   68.2%
LVT                29.3%                   20.9%
SLVT               22.2%                   10.8%
TT leakage         422.5 uW                264.9 uW
Setup slack, SS    +4.4 ps                 +5.5 ps
Hold slack, FF     +10.1 ps                +10.1 ps
=================  ======================  =========================

The ECO swapped 26,300 cells: 10,478 SLVT to RVT, 2,960 SLVT to LVT and
12,862 LVT to RVT, 18 of them clock buffers, and the scan shift step found
no miss. The whole sign-off of the recovered database (run
``leakage-lanes2-2``) read setup +10.7 ps at SS against +11.2 ps before
(run ``signoff-8``), hold +6.7 ps at FF in both runs, and TT leakage
2.013 mW against the goal of 2.068 mW.


9 Release run
=============

A release is signed off by ``make signoff SIGNOFF_JOBS=3
SIGNOFF_RECORD=--record SIGNOFF_RELEASE=--release`` from a clean checkout
of the release commit. It builds the layout to GDS, runs the own checks and
the whole sign-off of the routed slice, then the leakage recovery ECO, the
own checks of the recovered netlist and the whole sign-off of the recovered
database, and from release 2.1 the monitor ECO on the recovered database,
its own checks, its whole sign-off and its views. The whole sign-offs run
in series, because one two-lane whole run takes up to 30.7 GB of the
machine's 47 GB at three jobs (run ``monitor-signoff-2``), and two side by
side would not fit. The release run starts at the opening of a session
with nothing else on the machine, and must end within 5 hours. The table
below gives the budget at two lanes, from the runs named, each at
``THREADS=8``, and the minutes that the release run of release 2.0 took
(runs ``signoff-9``, ``leakage-9`` and ``handoff-9``, commit e9babe9,
alone on the machine; release 2.0 record).

+----------------------------------------+----------+----------+-----------------------------+
| Step                                   | Budget   | Release  | Basis of the budget         |
|                                        |          | 2.0 run  |                             |
+========================================+==========+==========+=============================+
| Synthesis and layout to GDS            | 6        | 5.8      | ``route-lanes2-2``: 12 s    |
|                                        |          |          | synthesis, 5 min layout     |
+----------------------------------------+----------+----------+-----------------------------+
| Own checks of the routed slice         | 3        | 1.3      | floorplan, clock skew, feed |
|                                        |          |          | points, equivalence (1      |
|                                        |          |          | min), scan, reset           |
+----------------------------------------+----------+----------+-----------------------------+
| Whole sign-off of the routed slice     | 80       | 75.6     | ``signoff-8`` at ``-j 3``,  |
|                                        |          |          | alone                       |
+----------------------------------------+----------+----------+-----------------------------+
| Leakage recovery ECO                   | 5        | 3.6      | ``leakage-lanes2-1``: 3.6   |
|                                        |          |          | min                         |
+----------------------------------------+----------+----------+-----------------------------+
| Own checks of the recovered netlist    | 2        | 2.2      | equivalence, scan, reset    |
+----------------------------------------+----------+----------+-----------------------------+
| Whole sign-off of the recovered        | 87       | 86.6     | ``leakage-9`` at ``-j 3``,  |
| database                               |          |          | alone                       |
+----------------------------------------+----------+----------+-----------------------------+
| Views (``make handoff``)               | 2        | 1.2      | ``handoff-lanes2-1``: 68 s  |
+----------------------------------------+----------+----------+-----------------------------+
| Patched copy, its synthesis and the    | 6        | ..       | ``monitor-eco-3``: about 1  |
| monitor ECO to GDS                     |          |          | min synthesis and proof,    |
|                                        |          |          | 220 s of stages             |
+----------------------------------------+----------+----------+-----------------------------+
| Own checks of the monitor ECO          | 7        | ..       | ``monitor-checks-5``: 365 s |
+----------------------------------------+----------+----------+-----------------------------+
| Whole sign-off of the monitor ECO      | 91       | ..       | ``monitor-signoff-1`` at    |
|                                        |          |          | ``-j 3``, alone: 90.9 min   |
+----------------------------------------+----------+----------+-----------------------------+
| Views of release 2.1                   | 1        | ..       | ``monitor-views-1``: 54 s   |
+----------------------------------------+----------+----------+-----------------------------+
| Total                                  | 290      | ..       | against 300                 |
+----------------------------------------+----------+----------+-----------------------------+

The release 2.0 steps took 176.3 minutes, and the monitor level's steps
measured one by one come to about 100 more, so the release run of release
2.1 is planned at about 280 minutes, under the 5 hours with about 20 minutes
to spare. Three jobs stay, since the monitor's whole runs reached 28.7 and
30.7 GB at three (their DRC tiles and timing together), and a fourth job
was not measured. The order stays as above: each whole sign-off starts
when the one before it ends.
The longest checks of ``signoff-8`` were the mutants (ended at 80 min),
drc (76 min) and the gate-level simulations (66 min), which run after the
shared timing and extraction (26 min); in ``monitor-signoff-1`` they ended
at 91, 87 and 75 min. A whole run that passes 100 minutes must be stopped
and the check that holds it found from the run's folder before any other
run.
