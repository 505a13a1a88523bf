#!/usr/bin/env python3
# ----------------------------------------------------------------------
# unit_vectors.py    Stimulus and expected values for the unit testbenches
# ----------------------------------------------------------------------

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                "..", "..", "model"))

import tssb_model as tm

LOW = -32768
HIGH = 32767
EXTREMES = (LOW, LOW + 1, -16384, -1, 0, 1, 16383, HIGH - 1, HIGH)


# ======================================================================
# Values
# ======================================================================

def word(fields):
    """Pack (value, width) pairs into one integer, first field highest."""
    result = 0
    for value, width in fields:
        result = result << width | tm.to_unsigned(value, width)
    return result


def write_hex(path, words, width):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        for value in words:
            handle.write(f"{value:0{digits}x}\n")


def random_part(rng, style):
    if style == "full":
        return rng.randint(LOW, HIGH)
    if style == "extreme":
        return rng.choice(EXTREMES)
    if style == "small":
        return rng.randint(-64, 64)
    return rng.randint(-4096, 4096)


def random_pair(rng, style):
    return (random_part(rng, style), random_part(rng, style))


# ======================================================================
# Transform blocks
# ======================================================================

def tone(rng, amplitude):
    k = rng.randrange(tm.POINTS)
    phase = rng.random() * 2 * math.pi
    values = []
    for t in range(tm.POINTS):
        z = amplitude * cmath.exp(1j * (2 * math.pi * k * t / tm.POINTS + phase))
        values.append((max(LOW, min(HIGH, round(z.real))),
                       max(LOW, min(HIGH, round(z.imag)))))
    return values


def transform_block(rng, index):
    kind = index % 9
    if kind == 0:
        return [random_pair(rng, "full") for _ in range(tm.POINTS)]
    if kind == 1:
        return [random_pair(rng, "extreme") for _ in range(tm.POINTS)]
    if kind == 2:
        return [(64 * rng.randint(-128, 127), 64 * rng.randint(-128, 127))
                for _ in range(tm.POINTS)]
    if kind == 3:
        errors = [(rng.randint(-320, 319), rng.randint(-320, 319))
                  for _ in range(tm.SYMBOLS)]
        return tm.error_grid(errors)
    if kind == 4:
        value = (rng.choice(EXTREMES), rng.choice(EXTREMES))
        return [value] * tm.POINTS
    if kind == 5:
        block = [(0, 0)] * tm.POINTS
        for _ in range(rng.randint(1, 3)):
            block[rng.randrange(tm.POINTS)] = (rng.choice((LOW, HIGH)),
                                               rng.choice((LOW, HIGH)))
        return block
    if kind == 6:
        return tone(rng, rng.choice((16000, 32767, 46000)))
    if kind == 7:
        return [random_pair(rng, "small") for _ in range(tm.POINTS)]
    return [random_pair(rng, "medium") for _ in range(tm.POINTS)]


def transform_vectors(folder, inverse, channels, blocks, rng):
    """Blocks back to back, two channels interleaved value by value."""
    transform = tm.fft_inverse if inverse else tm.fft_forward
    inputs = []
    outputs = []
    for pair in range(blocks // channels):
        ins = [transform_block(rng, pair * channels + c) for c in range(channels)]
        outs = [transform(block) for block in ins]
        for position in range(tm.POINTS):
            for channel in range(channels):
                inputs.append(word([(v, 16) for v in ins[channel][position]]))
                outputs.append(word([(v, 16) for v in outs[channel][position]]))
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "input.hex"), inputs, 32)
    write_hex(os.path.join(folder, "expected.hex"), outputs, 32)
    write_hex(os.path.join(folder, "count.hex"), [len(inputs)], 32)


# ======================================================================
# Combiner
# ======================================================================

def combiner_vectors(folder, count, rng):
    styles = ("full", "extreme", "medium", "small")
    inputs = []
    outputs = []
    for index in range(count):
        style = styles[index % len(styles)]
        own = random_pair(rng, style)
        mirror = random_pair(rng, style)
        other = random_pair(rng, style)
        c1 = random_pair(rng, style)
        c2 = random_pair(rng, style)
        if style == "extreme":
            dispersion = (rng.choice((-1024, -1023, -1, 0, 1, 1023)),
                          rng.choice((-1024, -1023, -1, 0, 1, 1023)))
        else:
            dispersion = (rng.randint(-1024, 1023), rng.randint(-1024, 1023))
        shift = rng.randrange(4)
        valid = rng.random() < 0.85
        y = tm.combine_bin(own, mirror, other, dispersion, shift, c1, c2, valid)
        inputs.append(word([(own[0], 16), (own[1], 16),
                            (mirror[0], 16), (mirror[1], 16),
                            (other[0], 16), (other[1], 16),
                            (c1[0], 16), (c1[1], 16),
                            (c2[0], 16), (c2[1], 16),
                            (dispersion[0], 11), (dispersion[1], 11),
                            (shift, 2), (int(valid), 1)]))
        outputs.append(word([(y[0], 16), (y[1], 16)]))
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "input.hex"), inputs, 185)
    write_hex(os.path.join(folder, "expected.hex"), outputs, 32)
    write_hex(os.path.join(folder, "count.hex"), [count], 32)


# ======================================================================
# Update engine
# ======================================================================

def update_vectors(folder, count, rng):
    styles = ("full", "extreme", "medium", "small")
    inputs = []
    outputs = []
    for index in range(count):
        style = styles[index % len(styles)]
        error = random_pair(rng, style)
        mirror = random_pair(rng, style)
        other = random_pair(rng, style)
        c1 = random_pair(rng, style)
        c2 = random_pair(rng, style)
        step = rng.randrange(16)
        new_c1, new_c2 = tm.update_bin(c1, c2, error, mirror, other, step)
        inputs.append(word([(error[0], 16), (error[1], 16),
                            (mirror[0], 16), (mirror[1], 16),
                            (other[0], 16), (other[1], 16),
                            (c1[0], 16), (c1[1], 16),
                            (c2[0], 16), (c2[1], 16),
                            (step, 4)]))
        outputs.append(word([(new_c1[0], 16), (new_c1[1], 16),
                             (new_c2[0], 16), (new_c2[1], 16)]))
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "input.hex"), inputs, 164)
    write_hex(os.path.join(folder, "expected.hex"), outputs, 64)
    write_hex(os.path.join(folder, "count.hex"), [count], 32)


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=360)
    parser.add_argument("--bins", type=int, default=20000)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    tm.saturation_hits.clear()
    for inverse in (0, 1):
        for channels in (1, 2):
            name = f"fft64_{'inverse' if inverse else 'forward'}_{channels}"
            transform_vectors(os.path.join(arguments.out, name), inverse,
                              channels, arguments.blocks, rng)
    combiner_vectors(os.path.join(arguments.out, "combiner"), arguments.bins, rng)
    update_vectors(os.path.join(arguments.out, "update_engine"), arguments.bins, rng)

    for point, hits in sorted(tm.saturation_hits.items()):
        print(f"saturations {point:22s} {hits}")


if __name__ == "__main__":
    main()
