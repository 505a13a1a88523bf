# ----------------------------------------------------------------------
# test_model.py    Self-checks of the reference model
# ----------------------------------------------------------------------

import cmath
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tssb_model as tm


def dft(values, sign=-1):
    n = len(values)
    result = []
    for k in range(n):
        total = 0j
        for t, (re, im) in enumerate(values):
            total += complex(re, im) * cmath.exp(sign * 2j * cmath.pi * k * t / n)
        result.append(total)
    return result


def rms(values):
    return (sum(abs(v) ** 2 for v in values) / len(values)) ** 0.5


def random_block(generator, limit=128):
    return [(generator.randrange(-limit, limit), generator.randrange(-limit, limit))
            for _ in range(tm.POINTS)]


# ======================================================================
# Arithmetic
# ======================================================================

class Rounding(unittest.TestCase):

    def test_round_half_up(self):
        self.assertEqual(tm.rnd(1, 1), 1)
        self.assertEqual(tm.rnd(-1, 1), 0)
        self.assertEqual(tm.rnd(-3, 1), -1)
        self.assertEqual(tm.rnd(3, 1), 2)
        self.assertEqual(tm.rnd(512, 10), 1)
        self.assertEqual(tm.rnd(511, 10), 0)
        self.assertEqual(tm.rnd(-512, 10), 0)
        self.assertEqual(tm.rnd(-513, 10), -1)
        self.assertEqual(tm.rnd(-7, 0), -7)
        self.assertEqual(tm.half(-32769), -16384)

    def test_saturation(self):
        self.assertEqual(tm.sat(32768, 16), 32767)
        self.assertEqual(tm.sat(-32769, 16), -32768)
        self.assertEqual(tm.sat(-32768, 16), -32768)
        self.assertEqual(tm.sat(512, 10), 511)
        self.assertEqual(tm.sat(-513, 10), -512)

    def test_twiddles(self):
        self.assertEqual(tm.TW[0], (1024, 0))
        self.assertEqual(tm.TW[8], (724, -724))
        self.assertEqual(tm.TW[16], (0, -1024))
        self.assertEqual(tm.TW[32], (-1024, 0))
        self.assertEqual(tm.TW[48], (0, 1024))
        self.assertEqual(tm.TW[1], (1019, -100))
        self.assertTrue(all(-2048 <= v < 2048 for pair in tm.TW for v in pair))

    def test_twiddle_product(self):
        self.assertEqual(tm.twiddle_product((1000, 0), (724, -724)), (707, -707))
        self.assertEqual(tm.twiddle_product((32767, 32767), (724, -724)),
                         (32767, 0))
        self.assertEqual(tm.twiddle_product((-32768, 0), (0, 1024)),
                         (0, -32768))


# ======================================================================
# Transforms
# ======================================================================

class Transforms(unittest.TestCase):

    def test_bit_reversal(self):
        self.assertEqual(tm.bitrev6(1), 32)
        self.assertEqual(tm.bitrev6(6), 24)
        values = list(range(64))
        self.assertEqual(tm.to_natural(tm.to_bit_reversed(values)), values)

    def test_forward_matches_dft(self):
        generator = random.Random(11)
        for _ in range(20):
            samples = random_block(generator)
            bins = tm.to_natural(tm.input_transform(samples))
            reference = dft(samples)
            for k in range(tm.POINTS):
                self.assertLess(abs(complex(*bins[k]) - reference[k]), 4.0)

    def test_forward_impulse(self):
        samples = [(0, 0)] * 64
        samples[0] = (100, -50)
        bins = tm.input_transform(samples)
        self.assertEqual(set(bins), {(100, -50)})

    def test_inverse_matches_idft(self):
        generator = random.Random(12)
        deviations = []
        for _ in range(20):
            bins = random_block(generator, 4096)
            samples = tm.fft_inverse(tm.to_bit_reversed(bins))
            reference = dft(bins, sign=1)
            deviations += [abs(complex(*samples[t]) - reference[t] / 16)
                           for t in range(tm.POINTS)]
        self.assertLess(rms(deviations), 2.5)
        self.assertLess(max(deviations), 10.0)

    def test_inverse_single_bins(self):
        for k in range(tm.POINTS):
            bins = [(0, 0)] * tm.POINTS
            bins[k] = (16000, -8000)
            samples = tm.fft_inverse(tm.to_bit_reversed(bins))
            for t in range(tm.POINTS):
                expected = complex(1000, -500) * cmath.exp(2j * cmath.pi * k * t / 64)
                self.assertLess(abs(complex(*samples[t]) - expected), 2.5)

    def test_round_trip_scales_by_four(self):
        generator = random.Random(13)
        deviations = []
        for _ in range(20):
            samples = random_block(generator)
            result = tm.fft_inverse(tm.input_transform(samples))
            for (xr, xi), (vr, vi) in zip(samples, result):
                deviations += [vr - 4 * xr, vi - 4 * xi]
        self.assertLess(rms(deviations), 3.0)
        self.assertLess(max(map(abs, deviations)), 10)

    def test_forward_never_saturates_from_samples(self):
        tm.saturation_hits.clear()
        generator = random.Random(14)
        extremes = (-128, 127)
        for _ in range(50):
            samples = [(generator.choice(extremes), generator.choice(extremes))
                       for _ in range(64)]
            tm.input_transform(samples)
        tm.input_transform([(127, -128)] * 64)
        tm.input_transform([(-128, -128)] * 64)
        self.assertEqual(tm.saturation_hits["forward"], 0)

    def test_inverse_saturates(self):
        tm.saturation_hits.clear()
        result = tm.fft_inverse([(32767, -32768)] * 64)
        self.assertEqual(result[0], (32767, -32768))
        self.assertGreater(tm.saturation_hits["inverse"], 0)


# ======================================================================
# Combiner, output stage and update
# ======================================================================

class Datapath(unittest.TestCase):

    def test_combiner_dispersion_only(self):
        y = tm.combine_bin((1000, -200), (5, 5), (7, 7), (1023, 0), 0,
                           (0, 0), (0, 0))
        self.assertEqual(y, (999, -200))
        y = tm.combine_bin((1000, -200), (5, 5), (7, 7), (0, 1024), 2,
                           (0, 0), (0, 0))
        self.assertEqual(y, (800, 4000))

    def test_combiner_cross_terms(self):
        own, mirror, same = (0, 0), (2000, 1000), (-3000, 500)
        half_unit = (16384, 0)
        y = tm.combine_bin(own, mirror, same, (1024, 0), 0, half_unit, (0, 0))
        self.assertEqual(y, (-1000, 500))
        y = tm.combine_bin(own, mirror, same, (1024, 0), 0, (0, 0), half_unit)
        self.assertEqual(y, (1500, -250))
        y = tm.combine_bin(own, mirror, same, (1024, 0), 0, half_unit, half_unit,
                           other_valid=False)
        self.assertEqual(y, (0, 0))

    def test_combiner_saturates_twice(self):
        tm.saturation_hits.clear()
        y = tm.combine_bin((30000, 0), (-32768, 0), (-32768, 0), (1023, 0), 3,
                           (32767, 0), (32767, 0))
        self.assertEqual(y, (32767, 0))
        for point in ("combiner_dispersion", "combiner_image_sum",
                      "combiner_beat_sum"):
            self.assertEqual(tm.saturation_hits[point], 1)
        y = tm.combine_bin((30000, 0), (0, 0), (32767, 0), (1023, 0), 3,
                           (0, 0), (32767, 0))
        self.assertEqual(y, (1, 0))

    def test_decisions(self):
        self.assertEqual([tm.decide(v) for v in (-512, -129, -128, -1, 0, 127,
                                                  128, 511)],
                         [-192, -192, -64, -64, 64, 64, 192, 192])

    def test_output_stage(self):
        samples = [(0, 0)] * 64
        samples[16] = (37, -101)
        samples[17] = (100, 600)
        samples[18] = (101, 600)
        samples[19] = (-700, 0)
        symbols, decisions, errors = tm.output_stage(samples)
        self.assertEqual(symbols[:3], [(37, -101), (101, 511), (-512, 0)])
        self.assertEqual(decisions[:3], [(64, -64), (64, 192), (-192, 64)])
        self.assertEqual(errors[:3], [(-27, -37), (37, 319), (-320, -64)])

    def test_error_grid(self):
        errors = [(j, -j) for j in range(32)]
        grid = tm.error_grid(errors)
        self.assertEqual(grid[:16], [(0, 0)] * 16)
        self.assertEqual(grid[16], (0, 0))
        self.assertEqual(grid[17], (1, -1))
        self.assertEqual(grid[18], (1, -1))
        self.assertEqual(grid[61], (60, -60))
        self.assertEqual(grid[63], (31, -31))

    def test_error_transform_scale(self):
        errors = [(0, 0)] * 32
        errors[0] = (100, 0)
        bins = tm.to_natural(tm.error_transform(errors))
        rotation = [(50, 0), (0, -50), (-50, 0), (0, 50)]
        self.assertEqual(bins, [rotation[k % 4] for k in range(64)])

    def test_update(self):
        c1, c2 = tm.update_bin((0, 0), (0, 0), (256, 0), (16, 0), (16, 0), 0)
        self.assertEqual(c1, (16, 0))
        self.assertEqual(c2, (16, 0))
        c1, c2 = tm.update_bin((0, 0), (0, 0), (0, 256), (0, 16), (0, 16), 1)
        self.assertEqual(c1, (-8, 0))
        self.assertEqual(c2, (8, 0))
        c1, c2 = tm.update_bin((32760, -32760), (0, 0), (8000, 8000),
                               (8000, -8000), (0, 0), 0)
        self.assertEqual(c1, (32767, -32760))


# ======================================================================
# Memory words
# ======================================================================

class Words(unittest.TestCase):

    def test_input_word(self):
        word = tm.pack_input_word((-1, 2), (127, -128))
        self.assertEqual(word, 0x807F02FF)
        self.assertEqual(tm.unpack_input_word(word), ((-1, 2), (127, -128)))
        self.assertEqual(tm.input_buffer_address(9, 5), 0x25)

    def test_spectrum_words(self):
        bins = [(k, -k) for k in range(64)]
        words = tm.spectrum_words(bins)
        self.assertEqual(tm.unpack_spectrum_word(words[0]), ((0, 0), (32, -32)))
        self.assertEqual(tm.unpack_spectrum_word(words[3]), ((3, -3), (61, -61)))
        self.assertEqual(tm.spectra_location(13, 7), (1, 0x27))
        self.assertEqual(tm.mirror_address(3, 31), 63)
        for k in range(64):
            word, part = tm.bin_location(k)
            self.assertEqual(tm.word_bins(word)[part], k)

    def test_dispersion_word(self):
        word = tm.pack_dispersion_word((-1024, 1023), (5, -6), 3)
        self.assertEqual(word >> 44, 3)
        self.assertLess(word, 1 << 46)
        self.assertEqual(tm.unpack_dispersion_word(word),
                         ((-1024, 1023), (5, -6), 3))
        words = [tm.pack_dispersion_word((w, 0), (-w, 1), w % 4)
                 for w in range(32)]
        coefficients, shifts = tm.dispersion_by_bin(words)
        self.assertEqual(coefficients[32], (0, 1))
        self.assertEqual(coefficients[63], (-1, 1))
        self.assertEqual(shifts[63], 1)

    def test_coefficient_word(self):
        word = tm.pack_coefficient_word((1, -1), (-32768, 32767))
        self.assertEqual(word, 0x7FFF8000FFFF0001)
        self.assertEqual(tm.unpack_coefficient_word(word),
                         ((1, -1), (-32768, 32767)))


if __name__ == "__main__":
    unittest.main()
