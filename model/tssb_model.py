# ----------------------------------------------------------------------
# tssb_model.py    Bit-exact reference model of the receiver slice
# ----------------------------------------------------------------------

import math
from collections import Counter, deque

POINTS = 64
SYMBOLS = 32
OVERLAP = 16

# Sample of symbol 0 in a block, and the half-sample interpolator taps
SYMBOL_START = 8
INTERPOLATOR = (633, -166, 58, -16)
WORDS = 32

# Saturation events by point, for coverage of the saturation vectors
saturation_hits = Counter()


# ======================================================================
# Rounding and saturation
# ======================================================================

def rnd(value, shift):
    if shift <= 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width, point=None):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if value > high:
        if point:
            saturation_hits[point] += 1
        return high
    if value < low:
        if point:
            saturation_hits[point] += 1
        return low
    return value


def half(value):
    return (value + 1) >> 1


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def bitrev6(index):
    return int(f"{index:06b}"[::-1], 2)


def to_bit_reversed(values):
    return [values[bitrev6(p)] for p in range(POINTS)]


def to_natural(values):
    return [values[bitrev6(k)] for k in range(POINTS)]


# ======================================================================
# Twiddle factors
# ======================================================================

def _round_real(value):
    return math.floor(value + 0.5)


TW = [(_round_real(1024 * math.cos(2 * math.pi * e / POINTS)),
       _round_real(-1024 * math.sin(2 * math.pi * e / POINTS)))
      for e in range(POINTS)]


def twiddle_product(value, twiddle, point=None):
    ar, ai = value
    tr, ti = twiddle
    return (sat(rnd(ar * tr - ai * ti, 10), 16, point),
            sat(rnd(ar * ti + ai * tr, 10), 16, point))


def _twiddle_exponent(position, length):
    half_length = length // 2
    quarter = length // 4
    k1 = position // half_length
    k2 = (position % half_length) // quarter
    n3 = position % quarter
    return n3 * (k1 + 2 * k2) * (POINTS // length)


# ======================================================================
# Transforms
# ======================================================================

def fft_forward(values, point="forward"):
    """Radix-2^2 DIF, natural order in, position p holds bin bitrev6(p)."""
    v = [(int(re), int(im)) for re, im in values]
    assert len(v) == POINTS

    for length in (64, 16, 4):
        half_length = length // 2
        quarter = length // 4
        for start in range(0, POINTS, length):

            # BF2I
            for n in range(start, start + half_length):
                (ar, ai), (br, bi) = v[n], v[n + half_length]
                v[n] = (sat(half(ar + br), 16, point),
                        sat(half(ai + bi), 16, point))
                v[n + half_length] = (sat(half(ar - br), 16, point),
                                      sat(half(ai - bi), 16, point))

            # BF2II
            for base, k1 in ((start, 0), (start + half_length, 1)):
                for n in range(base, base + quarter):
                    (ar, ai), (br, bi) = v[n], v[n + quarter]
                    if k1:
                        br, bi = bi, -br
                    v[n] = (sat(half(ar + br), 16, point),
                            sat(half(ai + bi), 16, point))
                    v[n + quarter] = (sat(half(ar - br), 16, point),
                                      sat(half(ai - bi), 16, point))

            # twiddles
            if length > 4:
                for p in range(length):
                    e = _twiddle_exponent(p, length)
                    if e:
                        v[start + p] = twiddle_product(v[start + p], TW[e],
                                                       point)
    return v


def fft_inverse(values, point="inverse"):
    """Radix-2^2 DIT, bit-reversed order in, natural order out, 4 * IDFT."""
    v = [(int(re), int(im)) for re, im in values]
    assert len(v) == POINTS

    for length in (4, 16, 64):
        if length < 64:
            scale = half
        else:
            scale = int
        half_length = length // 2
        quarter = length // 4
        for start in range(0, POINTS, length):

            # conjugate twiddles
            if length > 4:
                for p in range(length):
                    e = _twiddle_exponent(p, length)
                    if e:
                        tr, ti = TW[e]
                        v[start + p] = twiddle_product(v[start + p], (tr, -ti),
                                                       point)

            # BF2II transposed
            for base, k1 in ((start, 0), (start + half_length, 1)):
                for n in range(base, base + quarter):
                    (ur, ui), (wr, wi) = v[n], v[n + quarter]
                    v[n] = (sat(scale(ur + wr), 16, point),
                            sat(scale(ui + wi), 16, point))
                    dr = sat(scale(ur - wr), 16, point)
                    di = sat(scale(ui - wi), 16, point)
                    if k1:
                        dr, di = sat(-di, 16, point), dr
                    v[n + quarter] = (dr, di)

            # BF2I
            for n in range(start, start + half_length):
                (ur, ui), (wr, wi) = v[n], v[n + half_length]
                v[n] = (sat(scale(ur + wr), 16, point),
                        sat(scale(ui + wi), 16, point))
                v[n + half_length] = (sat(scale(ur - wr), 16, point),
                                      sat(scale(ui - wi), 16, point))
    return v


def input_transform(samples):
    """Bins of one 64-sample block of 8-bit (i, q), bit-reversed order."""
    return fft_forward([(64 * i, 64 * q) for i, q in samples], "forward")


# ======================================================================
# Combiner
# ======================================================================

def mirror_bin(k):
    return (POINTS - k) % POINTS


def combine_bin(own, other_mirror, other_same, dispersion, shift, c1, c2,
                other_valid=True):
    """Y_s(k) from X_s(k), X_o(mk), X_o(k), D_s(k), its shift, C1 and C2."""
    xr, xi = own
    dr, di = dispersion
    p0r = sat(rnd(dr * xr - di * xi, 10 - shift), 16, "combiner_dispersion")
    p0i = sat(rnd(dr * xi + di * xr, 10 - shift), 16, "combiner_dispersion")

    if other_valid:
        orr, oi = other_mirror
        pr, pi = other_same
        c1r, c1i = c1
        c2r, c2i = c2
        p1r = sat(rnd(c1r * orr + c1i * oi, 15), 16, "combiner_image")
        p1i = sat(rnd(c1i * orr - c1r * oi, 15), 16, "combiner_image")
        p2r = sat(rnd(c2r * pr - c2i * pi, 15), 16, "combiner_beat")
        p2i = sat(rnd(c2r * pi + c2i * pr, 15), 16, "combiner_beat")
    else:
        p1r = p1i = p2r = p2i = 0

    yr = sat(sat(p0r - p1r, 16, "combiner_image_sum") - p2r, 16,
             "combiner_beat_sum")
    yi = sat(sat(p0i - p1i, 16, "combiner_image_sum") - p2i, 16,
             "combiner_beat_sum")
    return (yr, yi)


def combine_block(own, other, dispersion, shifts, c1, c2, other_valid=True):
    """Y_s in natural order from natural-order spectra and tables.

    dispersion, c1 and c2 hold 64 (re, im) pairs by bin, shifts 64 values
    by bin (use dispersion_by_bin to expand a table).
    """
    result = []
    for k in range(POINTS):
        mk = mirror_bin(k)
        result.append(combine_bin(own[k], other[mk], other[k], dispersion[k],
                                  shifts[k], c1[k], c2[k], other_valid))
    return result


# ======================================================================
# Output stage and error transform
# ======================================================================

def decide(value):
    if value >= 128:
        return 192
    if value >= 0:
        return 64
    if value >= -128:
        return -64
    return -192


def odd_taps(m):
    """Sample positions of odd symbol 2m+1 with the tap of each."""
    centre = SYMBOL_START + 1 + 3 * m
    taps = []
    for i, tap in enumerate(INTERPOLATOR, 1):
        taps += [(centre + 1 - i, tap), (centre + i, tap)]
    return taps


def output_stage(samples):
    """Symbols y, decisions d and errors e of one natural-order block."""
    symbols = []
    for m in range(SYMBOLS // 2):
        symbols.append(samples[SYMBOL_START + 3 * m])
        between = [0, 0]
        for p, tap in odd_taps(m):
            between[0] += tap * samples[p][0]
            between[1] += tap * samples[p][1]
        symbols.append((rnd(between[0], 10), rnd(between[1], 10)))

    symbols = [(sat(re, 10, "output"), sat(im, 10, "output"))
               for re, im in symbols]
    decisions = [(decide(re), decide(im)) for re, im in symbols]
    errors = [(yr - dr, yi - di)
              for (yr, yi), (dr, di) in zip(symbols, decisions)]
    return symbols, decisions, errors


def error_grid(errors):
    """Transform input G = 16 g rounded, g the transposed decimator of 2e."""
    total = [[0, 0] for _ in range(POINTS)]
    for m in range(SYMBOLS // 2):
        er, ei = errors[2 * m]
        total[SYMBOL_START + 3 * m][0] += 1024 * er
        total[SYMBOL_START + 3 * m][1] += 1024 * ei
        er, ei = errors[2 * m + 1]
        for p, tap in odd_taps(m):
            total[p][0] += tap * er
            total[p][1] += tap * ei
    return [(rnd(re, 5), rnd(im, 5)) for re, im in total]


def error_transform(errors):
    """Error bins E = DFT(g) / 4, bit-reversed order."""
    return fft_forward(error_grid(errors), "error")


# ======================================================================
# Coefficient update
# ======================================================================

def update_bin(c1, c2, error, other_mirror, other_same, step):
    """New (C1, C2) of one bin from E_s(k), X_o(mk) and X_o(k)."""
    er, ei = error
    orr, oi = other_mirror
    pr, pi = other_same
    ar = er * orr - ei * oi
    ai = er * oi + ei * orr
    br = er * pr + ei * pi
    bi = ei * pr - er * pi
    shift = 8 + step
    new_c1 = (sat(c1[0] + sat(rnd(ar, shift), 16, "update_step"), 16,
                  "update_sum"),
              sat(c1[1] + sat(rnd(ai, shift), 16, "update_step"), 16,
                  "update_sum"))
    new_c2 = (sat(c2[0] + sat(rnd(br, shift), 16, "update_step"), 16,
                  "update_sum"),
              sat(c2[1] + sat(rnd(bi, shift), 16, "update_step"), 16,
                  "update_sum"))
    return new_c1, new_c2


# ======================================================================
# Memory words
# ======================================================================

def word_bins(word):
    """(low bin, high bin) of a mirror, spectra or dispersion word."""
    if word == 0:
        return 0, 32
    return word, POINTS - word


def bin_location(k):
    """(word, half) of bin k, half 0 low and 1 high."""
    if k == 0:
        return 0, 0
    if k == 32:
        return 0, 1
    if k < 32:
        return k, 0
    return POINTS - k, 1


def pack_sample(sample):
    i, q = sample
    return to_unsigned(i, 8) | to_unsigned(q, 8) << 8


def unpack_sample(value):
    return to_signed(value, 8), to_signed(value >> 8, 8)


def pack_input_word(first, second):
    return pack_sample(first) | pack_sample(second) << 16


def unpack_input_word(word):
    return unpack_sample(word & 0xFFFF), unpack_sample(word >> 16)


def input_buffer_address(block, index):
    return (block % 8) << 5 | index


def pack_bin(value):
    re, im = value
    return to_unsigned(re, 16) | to_unsigned(im, 16) << 16


def unpack_bin(value):
    return to_signed(value, 16), to_signed(value >> 16, 16)


def pack_spectrum_word(low, high):
    return pack_bin(low) | pack_bin(high) << 32


def unpack_spectrum_word(word):
    return unpack_bin(word & 0xFFFFFFFF), unpack_bin(word >> 32)


def spectrum_words(bins):
    """32 mirror or spectra words of a natural-order spectrum."""
    words = []
    for w in range(WORDS):
        low, high = word_bins(w)
        words.append(pack_spectrum_word(bins[low], bins[high]))
    return words


def mirror_address(block, word):
    return (block % 2) << 5 | word


def spectra_location(block, word):
    """(macro 0 or 1, address) of a word of the spectrum of a block."""
    return (block % 8) // 4, (block % 4) << 5 | word


def pack_dispersion_word(low, high, shift):
    return (to_unsigned(low[0], 11)
            | to_unsigned(low[1], 11) << 11
            | to_unsigned(high[0], 11) << 22
            | to_unsigned(high[1], 11) << 33
            | (shift & 3) << 44)


def unpack_dispersion_word(word):
    low = (to_signed(word, 11), to_signed(word >> 11, 11))
    high = (to_signed(word >> 22, 11), to_signed(word >> 33, 11))
    return low, high, (word >> 44) & 3


def dispersion_by_bin(words):
    """Per-bin coefficients and shifts from 32 dispersion words."""
    coefficients = [None] * POINTS
    shifts = [None] * POINTS
    for w, word in enumerate(words):
        low, high, shift = unpack_dispersion_word(word)
        low_bin, high_bin = word_bins(w)
        coefficients[low_bin], coefficients[high_bin] = low, high
        shifts[low_bin] = shifts[high_bin] = shift
    return coefficients, shifts


def pack_coefficient_word(c1, c2):
    return pack_bin(c1) | pack_bin(c2) << 32


def unpack_coefficient_word(word):
    return unpack_bin(word & 0xFFFFFFFF), unpack_bin(word >> 32)


# ======================================================================
# Registers and address map
# ======================================================================

SIDEBANDS = ("upper", "lower")
OTHER = {"upper": "lower", "lower": "upper"}

CONTROL = 0x000
STEP = 0x004
STATUS = 0x008
BLOCK_COUNT = 0x00C
DROP_COUNT = 0x010

CONTROL_RESET = 0x18
RUN = 1 << 0
ENABLE = {"upper": 1 << 1, "lower": 1 << 2}
FREEZE = {"upper": 1 << 3, "lower": 1 << 4}
STEP_SHIFT = {"upper": 0, "lower": 8}

COEFFICIENT_BASE = {"upper": 0x400, "lower": 0x600}
DISPERSION_BASE = {"upper": 0x800, "lower": 0x900}

BUFFER_BLOCKS = 8

# Beats that the other sideband may discard while one holds a start
HOLD_LIMIT = 31


def coefficient_address(sideband, k, word):
    return COEFFICIENT_BASE[sideband] + 8 * k + 4 * word


def dispersion_address(sideband, w, word):
    return DISPERSION_BASE[sideband] + 8 * w + 4 * word


def merge_strobes(old, new, strobes):
    mask = 0
    for byte in range(4):
        if strobes >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return (old & ~mask) | (new & mask)


class StreamStall(Exception):
    """The stream cannot go on, so a testbench would hang here."""


# ======================================================================
# Slice
# ======================================================================

class Block:

    def __init__(self, number, samples, valid):
        self.number = number
        self.samples = samples
        self.valid = dict(valid)
        self.spectrum = {}
        self.symbols = {}
        self.errors = {}


class SlotResult:

    def __init__(self, slot, number, freeze, step):
        self.slot = slot
        self.number = number
        self.freeze = freeze
        self.step = step
        self.output_block = None
        self.symbols = {}
        self.errors = {}
        self.updated = {sideband: False for sideband in SIDEBANDS}
        self.coefficients = {}


class Slice:
    """Block-level model of tssb_slice at one or two lanes.

    Every request is taken between slots, and a slot starts as soon as run
    is set and a whole block pair waits in the input buffers. Memory
    contents persist over both resets.
    """

    def __init__(self, dispersion=None, coefficients=None, lanes=2):
        assert lanes in (1, 2)
        self.lanes = lanes
        self.dispersion = {}
        self.coefficients = {}
        for sideband in SIDEBANDS:
            if dispersion:
                self.dispersion[sideband] = list(dispersion[sideband])
            else:
                self.dispersion[sideband] = [0] * WORDS
            if coefficients:
                self.coefficients[sideband] = [unpack_coefficient_word(word)
                                               for word in coefficients[sideband]]
            else:
                self.coefficients[sideband] = [((0, 0), (0, 0))] * POINTS
        self.phase = 0
        self.outputs = {sideband: [] for sideband in SIDEBANDS}
        self.slots = []
        self._reset_state()

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def _reset_state(self):
        self.control = CONTROL_RESET
        self.step = 0
        self.staging = 0
        self.block_count = 0
        self.drop_count = 0
        self.buffer = []
        self.framer_state = "wait"
        self.framer_beats = {sideband: [] for sideband in SIDEBANDS}
        self.held = {}
        self.age = {}
        self.skip = {}
        self.queues = {sideband: deque() for sideband in SIDEBANDS}
        self.committed = 0
        self.pipeline = {}
        self.slot_number = 0
        self.slot_freeze = {}
        self.slot_step = {}

    def reset_dsp(self):
        self.phase += 1
        self._reset_state()

    def reset_apb(self):
        pass

    # ------------------------------------------------------------------
    # State seen at the registers
    # ------------------------------------------------------------------

    def running(self):
        return bool(self.control & RUN)

    def enabled(self, sideband):
        return bool(self.control & ENABLE[sideband])

    def active_set(self):
        return tuple(s for s in SIDEBANDS if self.enabled(s))

    def step_exponent(self, sideband):
        return (self.step >> STEP_SHIFT[sideband]) & 0xF

    def freeze_in_effect(self, sideband):
        # Requests are taken between slots, where the update engine is idle
        return bool(self.control & FREEZE[sideband])

    def status(self):
        value = len(self.buffer) << 4
        for bit, sideband in ((1, "upper"), (2, "lower")):
            if self.freeze_in_effect(sideband):
                value |= 1 << bit
        return value

    def coefficient_words(self, sideband):
        return [pack_coefficient_word(c1, c2)
                for c1, c2 in self.coefficients[sideband]]

    # ------------------------------------------------------------------
    # APB
    # ------------------------------------------------------------------

    def _coefficient_allowed(self, sideband):
        return self.freeze_in_effect(sideband)

    def apb_write(self, address, data, strobes=0xF):
        """Returns the PSLVERR of a write."""
        address &= 0xFFC
        data &= 0xFFFFFFFF

        if address == CONTROL:
            self._write_control(merge_strobes(self.control, data, strobes) & 0x1F)
            return False
        if address == STEP:
            self.step = merge_strobes(self.step, data, strobes) & 0xF0F
            return False
        if address in (STATUS, BLOCK_COUNT, DROP_COUNT):
            return True

        for sideband in SIDEBANDS:
            base = COEFFICIENT_BASE[sideband]
            if base <= address < base + 0x200:
                if strobes != 0xF or not self._coefficient_allowed(sideband):
                    return True
                k, word = (address - base) >> 3, (address >> 2) & 1
                value = unpack_bin(data)
                c1, c2 = self.coefficients[sideband][k]
                if word:
                    c2 = value
                else:
                    c1 = value
                self.coefficients[sideband][k] = (c1, c2)
                return False

            base = DISPERSION_BASE[sideband]
            if base <= address < base + 0x100:
                if strobes != 0xF or self.running():
                    return True
                w, word = (address - base) >> 3, (address >> 2) & 1
                if word:
                    entry = self.staging | (data & 0x3FFF) << 32
                    self.dispersion[sideband][w] = entry
                else:
                    self.staging = data
                return False
        return True

    def apb_read(self, address):
        """Returns (PRDATA, PSLVERR) of a read."""
        address &= 0xFFC
        registers = {
            CONTROL: lambda: self.control,
            STEP: lambda: self.step,
            STATUS: self.status,
            BLOCK_COUNT: lambda: self.block_count & 0xFFFFFFFF,
            DROP_COUNT: lambda: self.drop_count & 0xFFFFFFFF,
        }
        if address in registers:
            return registers[address](), False

        for sideband in SIDEBANDS:
            base = COEFFICIENT_BASE[sideband]
            if base <= address < base + 0x200:
                if not self._coefficient_allowed(sideband):
                    return 0, True
                k, word = (address - base) >> 3, (address >> 2) & 1
                return pack_bin(self.coefficients[sideband][k][word]), False

            base = DISPERSION_BASE[sideband]
            if base <= address < base + 0x100:
                if self.running():
                    return 0, True
                w, word = (address - base) >> 3, (address >> 2) & 1
                entry = self.dispersion[sideband][w]
                return (entry >> 32 if word else entry & 0xFFFFFFFF), False
        return 0, True

    def _write_control(self, value):
        old = self.control
        self.control = value
        enables = sum(ENABLE.values())
        if (old ^ value) & enables and self.framer_state == "block":
            self._drop()
        if self.framer_state == "wait":
            for sideband in SIDEBANDS:
                if not self.enabled(sideband):
                    self._release_state(sideband)
            self._resume()
        # Blocks waiting in the input buffers keep their tags, because they
        # have not entered the pipeline yet.
        if value & RUN and not old & RUN:
            self.pipeline = {}
            self.slot_number = 0
            self.slot_freeze = {}
            self.slot_step = {}

        # A freeze set between slots also marks the last slot, which cuts
        # the update whose first bins were read in it
        last = self.slot_number - 1
        if last in self.slot_freeze:
            self.slot_freeze[last] = {s: self.slot_freeze[last][s] or bool(value & FREEZE[s])
                                      for s in SIDEBANDS}
        self._start_slots()

    # ------------------------------------------------------------------
    # Framing
    # ------------------------------------------------------------------

    def _drop(self):
        self.drop_count += 1
        self.framer_state = "wait"
        self.framer_beats = {sideband: [] for sideband in SIDEBANDS}

    def _begin(self, beats):
        self.framer_state = "block"
        self.framer_beats = {sideband: [] for sideband in SIDEBANDS}
        self._take(beats)

    def _take(self, beats):
        for sideband, (start, i, q) in beats.items():
            self.framer_beats[sideband].append((i, q))
        if max(len(b) for b in self.framer_beats.values()) == POINTS:
            samples = {s: self.framer_beats[s] for s in beats}
            valid = {s: s in beats for s in SIDEBANDS}
            self.buffer.append((samples, valid))
            self.committed += 1
            self.framer_state = "next"
            self.framer_beats = {sideband: [] for sideband in SIDEBANDS}
            self._start_slots()

    # Resynchronization: a sideband whose start comes alone holds it and
    # its next beat until every active sideband holds a start, discards
    # them if the other discards more than HOLD_LIMIT beats meanwhile, and
    # then skips as many beats as it fell behind to restore the pairing.

    def _release_state(self, sideband):
        self.held.pop(sideband, None)
        self.age.pop(sideband, None)
        self.skip.pop(sideband, None)

    def resynchronizing(self):
        return self.framer_state == "wait" and any(
            self.held.get(s) or self.skip.get(s) for s in self.active_set())

    def _resync(self, beats):
        """Beats of one edge in the wait state, or at the edge of a fault."""
        discards = []
        for sideband, beat in beats.items():
            if self.skip.get(sideband):
                self.skip[sideband] -= 1
                if not self.skip[sideband]:
                    del self.skip[sideband]
            elif beat[0]:
                self.held[sideband] = [beat]
                self.age[sideband] = 0
            elif self.held.get(sideband):
                self.held[sideband].append(beat)
            else:
                discards.append(sideband)
        for sideband in discards:
            for other in SIDEBANDS:
                if other != sideband and self.held.get(other):
                    self.age[other] += 1
                    if self.age[other] > HOLD_LIMIT:
                        self.skip[other] = self.age[other] - len(self.held[other])
                        del self.held[other]
                        del self.age[other]
        self._resume()

    def _resume(self):
        active = self.active_set()
        if active and all(len(self.held.get(s, ())) == 2 for s in active):
            held = {s: self.held[s] for s in active}
            for sideband in SIDEBANDS:
                self._release_state(sideband)
            self.framer_state = "block"
            self.framer_beats = {sideband: [] for sideband in SIDEBANDS}
            for n in range(2):
                self._take({s: held[s][n] for s in active})

    def _edge(self, transferred):
        """Beats transferred at one edge, by sideband, each (start, i, q)."""
        active = self.active_set()
        pair = len(transferred) == len(active)
        all_start = pair and all(start for start, _, _ in transferred.values())
        any_start = any(start for start, _, _ in transferred.values())

        if self.framer_state == "wait":
            if all_start and not self.resynchronizing():
                self._begin(transferred)
            else:
                self._resync(transferred)
        elif self.framer_state == "next":
            if all_start:
                self._begin(transferred)
            else:
                self._drop()
                self._resync(transferred)
        elif not pair or any_start:
            self._drop()
            if all_start:
                self._begin(transferred)
            else:
                self._resync(transferred)
        else:
            self._take(transferred)

    def beat(self, upper, lower):
        """One stream entry of both sidebands, each (valid, start, i, q)."""
        entries = {"upper": upper, "lower": lower}
        if not any(entry[0] for entry in entries.values()):
            return
        active = self.active_set()
        transferred = {s: entries[s][1:] for s in active if entries[s][0]}
        if not transferred:
            raise StreamStall("beat offered on disabled sidebands only")
        if len(self.buffer) >= BUFFER_BLOCKS:
            raise StreamStall("input buffers full")
        self._edge(transferred)
        if self.resynchronizing():
            raise OrderFree("a lone start needs streams offered independently")

    def offer(self, upper, lower):
        """Beats offered independently on each sideband, each (start, i, q).

        Beats are taken as far as the framing allows. A beat pair waits for
        both beats, because the streams may go on in a later offer.
        """
        self.queues["upper"].extend(upper)
        self.queues["lower"].extend(lower)
        self._take_offered(final=False)

    def settle(self):
        """Ends an offer where a testbench waits until every beat is taken."""
        self._take_offered(final=True)
        left = {s: len(q) for s, q in self.queues.items() if q}
        if left:
            raise StreamStall(f"beats never taken: {left}")

    def feed(self, upper, lower):
        self.offer(upper, lower)
        self.settle()

    def _take_offered(self, final):
        queues = self.queues
        while True:
            active = self.active_set()
            if self.resynchronizing():
                skipping = [s for s in active if self.skip.get(s)]
                if skipping:
                    movers = skipping
                else:
                    movers = [s for s in active if len(self.held.get(s, ())) == 1]
                    movers += [s for s in active if s not in self.held]
                movers = [s for s in movers if queues[s]]
                if not movers:
                    return
                if len(self.buffer) >= BUFFER_BLOCKS:
                    raise StreamStall("input buffers full")
                self._resync({movers[0]: queues[movers[0]].popleft()})
            else:
                if not final and not all(queues[s] for s in active):
                    return
                transferred = {s: queues[s].popleft() for s in active if queues[s]}
                if not transferred:
                    return
                if len(self.buffer) >= BUFFER_BLOCKS:
                    raise StreamStall("input buffers full")
                self._edge(transferred)

    def push_block(self, upper=None, lower=None):
        """Offers a whole block pair, 64 (i, q) per sideband or None."""
        for n in range(POINTS):
            entries = []
            for samples in (upper, lower):
                if samples is None:
                    entries.append((0, 0, 0, 0))
                else:
                    i, q = samples[n]
                    entries.append((1, int(n == 0), i, q))
            self.beat(*entries)

    # ------------------------------------------------------------------
    # Slots
    # ------------------------------------------------------------------

    def _start_slots(self):
        while self.running() and self.buffer:
            self._slot()

    def _slot(self):
        samples, valid = self.buffer.pop(0)
        t = self.slot_number
        freeze = {s: bool(self.control & FREEZE[s]) for s in SIDEBANDS}
        step = {s: self.step_exponent(s) for s in SIDEBANDS}
        result = SlotResult(t, self.block_count, freeze, step)
        self.slot_freeze[t] = freeze
        self.slot_step[t] = step
        self.slot_number += 1
        self.block_count += 1

        # forward transforms
        block = Block(result.number, samples, valid)
        self.pipeline[t] = block
        for s in SIDEBANDS:
            if valid[s]:
                block.spectrum[s] = to_natural(input_transform(samples[s]))

        # combiner and output stage of block t-2
        combined = self.pipeline.get(t - 2)
        if combined:
            self._combine(combined)

        # output beats of block t-3
        leaving = self.pipeline.get(t - 3)
        if leaving:
            result.output_block = leaving.number
            for s in SIDEBANDS:
                if leaving.valid[s]:
                    result.symbols[s] = leaving.symbols[s]
                    result.errors[s] = leaving.errors[s]
                    for symbol in leaving.symbols[s]:
                        self.outputs[s].append((self.phase, leaving.number, symbol))

        # coefficient update from block t-7
        source = self.pipeline.get(t - 7)
        if source and all(source.valid.values()):
            for s in SIDEBANDS:
                clear = all(not self.slot_freeze[t - k][s] for k in (2, 1, 0))
                if clear:
                    self._update(source, s, self.slot_step[t - 1][s])
                    result.updated[s] = True

        self.pipeline.pop(t - 8, None)
        self.slot_freeze.pop(t - 8, None)
        self.slot_step.pop(t - 8, None)
        result.coefficients = {s: self.coefficient_words(s) for s in SIDEBANDS}
        self.slots.append(result)

    def _combine(self, block):
        for s in SIDEBANDS:
            if not block.valid[s]:
                continue
            o = OTHER[s]
            dispersion, shifts = dispersion_by_bin(self.dispersion[s])
            c1 = [pair[0] for pair in self.coefficients[s]]
            c2 = [pair[1] for pair in self.coefficients[s]]
            if block.valid[o]:
                other = block.spectrum[o]
            else:
                other = [(0, 0)] * POINTS
            bins = combine_block(block.spectrum[s], other, dispersion, shifts,
                                 c1, c2, block.valid[o])
            samples = fft_inverse(to_bit_reversed(bins))
            symbols, _, errors = output_stage(samples)
            block.symbols[s] = symbols
            block.errors[s] = errors

    def _update(self, block, s, step):
        error = to_natural(error_transform(block.errors[s]))
        other = block.spectrum[OTHER[s]]
        table = self.coefficients[s]
        for k in range(POINTS):
            c1, c2 = table[k]
            table[k] = update_bin(c1, c2, error[k], other[mirror_bin(k)],
                                  other[k], step)
