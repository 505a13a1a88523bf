# ----------------------------------------------------------------------
# test_model.py    Self-checks of the reference model
# ----------------------------------------------------------------------

import cmath
import math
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

def rnd_ref(value, shift):
    return math.floor(value / 2 ** shift + 0.5)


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
        samples[8] = (37, -101)
        samples[9] = (100, 600)
        samples[10] = (100, 600)
        samples[11] = (-700, 0)
        symbols, decisions, errors = tm.output_stage(samples)
        self.assertEqual(symbols[:3], [(37, -101), (231, 511), (-512, 0)])
        self.assertEqual(decisions[:3], [(64, -64), (192, 192), (-192, 64)])
        self.assertEqual(errors[:3], [(-27, -37), (39, 319), (-320, -64)])

    def test_interpolator_gain(self):
        symbols, _, _ = tm.output_stage([(100, -50)] * 64)
        self.assertEqual(symbols[:4], [(100, -50), (99, -50)] * 2)

    def test_interpolator_reach(self):
        reach = sorted({p for m in range(16) for p, _ in tm.odd_taps(m)})
        self.assertEqual(reach, list(range(6, 59)))
        samples = [(0, 0)] * 6 + [(400, -400)] * 53 + [(0, 0)] * 5
        self.assertEqual(tm.output_stage(samples)[0][31], (398, -398))

    def test_error_grid(self):
        errors = [(j, -j) for j in range(32)]
        grid = tm.error_grid(errors)
        self.assertEqual(grid[:6], [(0, 0)] * 6)
        self.assertEqual(grid[59:], [(0, 0)] * 5)
        self.assertEqual(grid[8], (-5, 5))
        self.assertEqual(grid[9], (18, -18))
        self.assertEqual(grid[11], (rnd_ref(1024 * 2 - 166 * 4, 5),
                                    rnd_ref(-1024 * 2 + 166 * 4, 5)))

    def test_error_grid_range(self):
        grid = tm.error_grid([(-320, 319), (319, -320)] * 16)
        self.assertEqual(min(re for re, _ in grid), -13550)
        self.assertEqual(max(im for _, im in grid), 13528)

    def test_error_transform_scale(self):
        errors = [(0, 0)] * 32
        errors[16] = (100, 0)
        bins = tm.to_natural(tm.error_transform(errors))
        self.assertEqual(bins, [(50 if k % 2 == 0 else -50, 0) for k in range(64)])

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



# ======================================================================
# Slice
# ======================================================================

BOTH = tm.RUN | tm.ENABLE["upper"] | tm.ENABLE["lower"]
UNIT_WORDS = [tm.pack_dispersion_word((1023, 0), (1023, 0), 0)] * tm.WORDS


def started_slice(coefficient_limit=3000, step=0x202, control=BOTH, seed=21):
    generator = random.Random(seed)
    coefficients = {s: [tm.pack_coefficient_word(
                            (generator.randint(-coefficient_limit, coefficient_limit),
                             generator.randint(-coefficient_limit, coefficient_limit)),
                            (generator.randint(-coefficient_limit, coefficient_limit),
                             generator.randint(-coefficient_limit, coefficient_limit)))
                        for _ in range(tm.POINTS)] for s in tm.SIDEBANDS}
    model = tm.Slice({s: UNIT_WORDS for s in tm.SIDEBANDS}, coefficients)
    model.apb_write(tm.STEP, step)
    model.apb_write(tm.CONTROL, control)
    return model, generator


def direct_symbols(model, block_spectra, coefficient_words, sideband, other_valid=True):
    """Symbols of one block from its spectra and a coefficient snapshot."""
    other = tm.OTHER[sideband]
    dispersion, shifts = tm.dispersion_by_bin(model.dispersion[sideband])
    pairs = [tm.unpack_coefficient_word(word) for word in coefficient_words]
    bins = tm.combine_block(block_spectra[sideband],
                            block_spectra.get(other, [(0, 0)] * 64),
                            dispersion, shifts, [c1 for c1, _ in pairs],
                            [c2 for _, c2 in pairs], other_valid)
    return tm.output_stage(tm.fft_inverse(tm.to_bit_reversed(bins)))[0]


class Adaptation(unittest.TestCase):

    def test_latency_of_six_blocks(self):
        model, generator = started_slice()
        blocks = [(random_block(generator, 60), random_block(generator, 60))
                  for _ in range(20)]
        for upper, lower in blocks:
            model.push_block(upper, lower)
        self.assertEqual(len(model.slots), 20)
        self.assertEqual([r.updated["upper"] for r in model.slots],
                         [False] * 7 + [True] * 13)

        # block j must use every update from blocks 0 .. j-6 and none later
        for j in range(17):
            spectra = {"upper": tm.to_natural(tm.input_transform(blocks[j][0])),
                       "lower": tm.to_natural(tm.input_transform(blocks[j][1]))}
            snapshot = model.slots[j + 1].coefficients["upper"]
            expected = direct_symbols(model, spectra, snapshot, "upper")
            emitted = [y for _, number, y in model.outputs["upper"] if number == j]
            self.assertEqual(emitted, expected)
            if j >= 6:
                later = model.slots[j + 2].coefficients["upper"]
                self.assertNotEqual(snapshot, later)

    def test_freeze_needs_three_clear_slots(self):
        model, generator = started_slice()
        for n in range(20):
            if n == 10:
                model.apb_write(tm.CONTROL, BOTH | tm.FREEZE["lower"])
            if n == 13:
                model.apb_write(tm.CONTROL, BOTH)
            model.push_block(random_block(generator, 60), random_block(generator, 60))
        lower = [r.updated["lower"] for r in model.slots]
        self.assertEqual(lower[7:], [True] * 3 + [False] * 5 + [True] * 5)
        self.assertTrue(all(r.updated["upper"] for r in model.slots[7:]))

    def test_freeze_between_slots_marks_last_slot(self):
        model, generator = started_slice()
        for n in range(20):
            if n == 12:
                model.apb_write(tm.CONTROL, BOTH | tm.FREEZE["upper"])
                self.assertEqual(model.status(), 0x2)
                model.apb_write(tm.CONTROL, BOTH)
            model.push_block(random_block(generator, 60), random_block(generator, 60))
        upper = [r.updated["upper"] for r in model.slots]
        self.assertEqual(upper[7:], [True] * 5 + [False] * 2 + [True] * 6)
        self.assertTrue(all(r.updated["lower"] for r in model.slots[7:]))
        self.assertFalse(model.slots[11].freeze["upper"])

    def test_lanes_do_not_matter(self):
        results = []
        for lanes in (1, 2):
            model, generator = started_slice()
            model.lanes = lanes
            for _ in range(12):
                model.push_block(random_block(generator, 60), random_block(generator, 60))
            results.append((model.outputs, model.coefficient_words("upper")))
        self.assertEqual(results[0], results[1])


class Tags(unittest.TestCase):

    def test_other_sideband_invalid(self):
        model, generator = started_slice(control=tm.RUN | tm.ENABLE["lower"])
        blocks = [random_block(generator, 60) for _ in range(10)]
        for lower in blocks:
            model.push_block(random_block(generator, 60), lower)
        self.assertEqual(model.outputs["upper"], [])
        self.assertEqual(len(model.outputs["lower"]), 7 * 32)
        self.assertFalse(any(r.updated["lower"] for r in model.slots))
        spectra = {"lower": tm.to_natural(tm.input_transform(blocks[4]))}
        expected = direct_symbols(model, spectra, model.coefficient_words("lower"),
                                  "lower", other_valid=False)
        self.assertEqual([y for _, n, y in model.outputs["lower"] if n == 4], expected)

    def test_setting_run_empties_the_pipeline(self):
        model, generator = started_slice()
        for _ in range(6):
            model.push_block(random_block(generator, 60), random_block(generator, 60))
        self.assertEqual(len(model.outputs["upper"]), 3 * 32)
        model.apb_write(tm.CONTROL, BOTH & ~tm.RUN)
        model.push_block(random_block(generator, 60), random_block(generator, 60))
        self.assertEqual(model.apb_read(tm.STATUS)[0] >> 4, 1)
        model.apb_write(tm.CONTROL, BOTH)
        for _ in range(3):
            model.push_block(random_block(generator, 60), random_block(generator, 60))
        numbers = sorted({n for _, n, _ in model.outputs["upper"]})
        self.assertEqual(numbers, [0, 1, 2, 6])
        self.assertEqual(model.apb_read(tm.BLOCK_COUNT), (10, False))

    def test_reset_keeps_memories(self):
        model, generator = started_slice()
        for _ in range(10):
            model.push_block(random_block(generator, 60), random_block(generator, 60))
        words = model.coefficient_words("upper")
        model.reset_dsp()
        self.assertEqual(model.apb_read(tm.CONTROL), (0x18, False))
        self.assertEqual(model.apb_read(tm.STATUS), (0x06, False))
        self.assertEqual(model.coefficient_words("upper"), words)
        self.assertEqual(model.apb_read(tm.coefficient_address("upper", 3, 1)),
                         (words[3] >> 32, False))


def block_stream(blocks, first=0, starts=None, skip=()):
    """Beats of whole blocks, each (start, block number, position)."""
    starts = starts or {}
    beats = []
    for block in range(first, first + blocks):
        for n in range(tm.POINTS):
            position = (block - first) * tm.POINTS + n
            if position not in skip:
                beats.append((starts.get(position, int(n == 0)), block, n))
    return beats


def committed_pairs(test, model):
    """Block numbers of each buffered block pair, None for an absent sideband."""
    pairs = []
    for samples, valid in model.buffer:
        numbers = []
        for s in tm.SIDEBANDS:
            if not valid[s]:
                numbers.append(None)
                continue
            first = {i for i, _ in samples[s]}
            test.assertEqual(len(first), 1, "block framed across two blocks")
            test.assertEqual([q for _, q in samples[s]], list(range(tm.POINTS)))
            numbers.append(first.pop())
        pairs.append(tuple(numbers))
    return pairs


class Framing(unittest.TestCase):

    def stream(self, blocks, first=0, starts=None, skip=()):
        return block_stream(blocks, first, starts, skip)

    def committed(self, model):
        return committed_pairs(self, model)

    def stopped_slice(self, control=tm.ENABLE["upper"] | tm.ENABLE["lower"]):
        model = tm.Slice()
        model.apb_write(tm.CONTROL, control)
        return model

    def test_aligned_faults(self):
        # the block begun by an early start on both is cut by the next start
        cases = [({64 + 30: 1}, {}, None, 1), ({}, {}, 64, 1), ({64: 0}, {64: 0}, None, 1),
                 ({}, {64: 0}, None, 1), ({64 + 40: 1}, {64 + 40: 1}, None, 2)]
        for upper_starts, lower_starts, skip, drops in cases:
            model = self.stopped_slice()
            skipped = () if skip is None else (skip + 20,)
            model.feed(self.stream(6, starts=upper_starts, skip=skipped),
                       self.stream(6, starts=lower_starts))
            self.assertEqual(model.drop_count, drops, (upper_starts, lower_starts, skip))
            pairs = self.committed(model)
            self.assertIn((0, 0), pairs)
            self.assertTrue(all(u == l for u, l in pairs), pairs)
            self.assertGreaterEqual(len(pairs), 4, pairs)

    def test_spurious_start_never_mispairs(self):
        for position in range(1, tm.POINTS):
            model = self.stopped_slice()
            model.feed(self.stream(6, starts={64 + position: 1}), self.stream(6))
            pairs = self.committed(model)
            self.assertTrue(all(u == l for u, l in pairs), (position, pairs))
            self.assertEqual(pairs[-3:], [(3, 3), (4, 4), (5, 5)])

    def test_slip_resumes_within_one_block(self):
        for lost in range(1, tm.HOLD_LIMIT + 1):
            for upper_loses in (False, True):
                model = self.stopped_slice()
                skip = tuple(range(64 + 10, 64 + 10 + lost))
                upper = self.stream(6, skip=skip if upper_loses else ())
                lower = self.stream(6, skip=() if upper_loses else skip)
                model.feed(upper, lower)
                self.assertEqual(model.drop_count, 1)
                self.assertEqual(self.committed(model), [(n, n) for n in (0, 2, 3, 4, 5)])

    def test_disable_in_mid_block_and_enable_later(self):
        model = self.stopped_slice()
        upper = self.stream(10)
        lower = self.stream(10)
        model.feed(upper[:64 + 30], lower[:64 + 30])
        model.apb_write(tm.CONTROL, tm.ENABLE["upper"])
        self.assertEqual(model.drop_count, 1)
        model.feed(upper[64 + 30:5 * 64 + 40], [])
        model.apb_write(tm.CONTROL, tm.ENABLE["upper"] | tm.ENABLE["lower"])
        self.assertEqual(model.drop_count, 2)
        model.feed(upper[5 * 64 + 40:], lower[64 + 30:6 * 64])
        pairs = self.committed(model)
        self.assertEqual(pairs[:4], [(0, 0), (2, None), (3, None), (4, None)])
        self.assertEqual(pairs[4:], [(6, 2), (7, 3), (8, 4), (9, 5)])

    def test_enable_change_inside_block(self):
        model, _ = started_slice()
        beats = self.stream(2)
        model.feed(beats[:10], beats[:10])
        model.apb_write(tm.CONTROL, tm.RUN | tm.ENABLE["upper"])
        model.feed(beats[10:], [])
        self.assertEqual(model.drop_count, 1)
        self.assertEqual(model.buffer, [])
        self.assertEqual(model.pipeline[0].valid, {"upper": True, "lower": False})

    def test_disabled_only_stalls(self):
        model, _ = started_slice(control=tm.RUN | tm.ENABLE["upper"])
        with self.assertRaises(tm.StreamStall):
            model.beat((0, 0, 0, 0), (1, 1, 0, 0))
        with self.assertRaises(tm.StreamStall):
            model.feed([], self.stream(1))


class BlockPairing(unittest.TestCase):

    def test_blocks_keep_the_sidebands_they_were_framed_with(self):
        # Lower joins in mid-block of the upper stream and leaves with blocks
        # still buffered; every slot takes one framed block of both.
        model = tm.Slice()
        model.apb_write(tm.CONTROL, tm.ENABLE["upper"])
        upper = block_stream(8)
        lower = block_stream(8)
        model.feed(upper[:3 * 64 + 32], [])
        model.apb_write(tm.CONTROL, tm.ENABLE["upper"] | tm.ENABLE["lower"])
        model.feed(upper[3 * 64 + 32:7 * 64], lower[3 * 64 + 32:7 * 64])
        model.apb_write(tm.CONTROL, tm.ENABLE["upper"])
        model.feed(upper[7 * 64:], [])
        pairs = committed_pairs(self, model)
        self.assertEqual(pairs, [(0, None), (1, None), (2, None), (4, 4), (5, 5), (6, 6),
                                 (7, None)])
        model.apb_write(tm.CONTROL, tm.RUN | tm.ENABLE["upper"])
        self.assertEqual([model.pipeline[t].valid["lower"] for t in range(7)],
                         [False, False, False, True, True, True, False])


class Registers(unittest.TestCase):

    def test_coefficient_access_rules(self):
        model, generator = started_slice()
        address = tm.coefficient_address("upper", 7, 0)
        self.assertEqual(model.apb_read(address), (0, True))
        model.push_block(random_block(generator), random_block(generator))
        model.apb_write(tm.CONTROL, BOTH | tm.FREEZE["upper"])
        self.assertEqual(model.status() & 0x6, 0x2)
        self.assertFalse(model.apb_write(address, 0x8001FFFF))
        self.assertEqual(model.apb_read(address), (0x8001FFFF, False))
        self.assertTrue(model.apb_write(address, 0, strobes=0x7))

    def test_dispersion_staging(self):
        model = tm.Slice()
        self.assertFalse(model.apb_write(tm.dispersion_address("upper", 2, 0), 0xDEADBEEF))
        self.assertEqual(model.dispersion["upper"][2], 0)
        self.assertFalse(model.apb_write(tm.dispersion_address("lower", 9, 1), 0xFFFFFFFF))
        self.assertEqual(model.dispersion["lower"][9], 0x3FFF_DEADBEEF)
        self.assertEqual(model.apb_read(tm.dispersion_address("lower", 9, 1)), (0x3FFF, False))
        model.apb_write(tm.CONTROL, tm.RUN)
        self.assertEqual(model.apb_read(tm.dispersion_address("lower", 9, 0)), (0, True))

    def test_map_and_strobes(self):
        model = tm.Slice()
        self.assertTrue(model.apb_write(tm.STATUS, 0))
        self.assertEqual(model.apb_read(0x014), (0, True))
        self.assertEqual(model.apb_read(0xA00), (0, True))
        model.apb_write(tm.STEP, 0xFFFFFFFF, strobes=0x2)
        self.assertEqual(model.apb_read(tm.STEP | 1), (0xF00, False))
        model.apb_write(tm.CONTROL, 0xFFFFFFFF, strobes=0xE)
        self.assertEqual(model.apb_read(tm.CONTROL), (0x18, False))


if __name__ == "__main__":
    unittest.main()
