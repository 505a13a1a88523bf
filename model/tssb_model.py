# ----------------------------------------------------------------------
# tssb_model.py    Bit-exact reference model of the receiver slice
# ----------------------------------------------------------------------

import math
from collections import Counter

POINTS = 64
SYMBOLS = 32
OVERLAP = 16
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


def output_stage(samples):
    """Symbols y, decisions d and errors e of one natural-order block."""
    symbols = []
    for m in range(SYMBOLS // 2):
        even = samples[16 + 3 * m]
        left = samples[17 + 3 * m]
        right = samples[18 + 3 * m]
        symbols.append(even)
        symbols.append((half(left[0] + right[0]), half(left[1] + right[1])))

    symbols = [(sat(re, 10, "output"), sat(im, 10, "output"))
               for re, im in symbols]
    decisions = [(decide(re), decide(im)) for re, im in symbols]
    errors = [(yr - dr, yi - di)
              for (yr, yi), (dr, di) in zip(symbols, decisions)]
    return symbols, decisions, errors


def error_grid(errors):
    """Errors placed on the 64-sample grid, g = transpose of the decimator."""
    grid = [(0, 0)] * POINTS
    for m in range(SYMBOLS // 2):
        er, ei = errors[2 * m]
        grid[16 + 3 * m] = (2 * er, 2 * ei)
        grid[17 + 3 * m] = errors[2 * m + 1]
        grid[18 + 3 * m] = errors[2 * m + 1]
    return grid


def error_transform(errors):
    """Error bins E = DFT(g) / 4, bit-reversed order."""
    return fft_forward([(16 * gr, 16 * gi) for gr, gi in error_grid(errors)],
                       "error")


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
