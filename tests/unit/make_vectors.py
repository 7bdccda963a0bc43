#!/usr/bin/env python3
"""Vectors for the arithmetic unit benches, computed with the reference model.

Each file holds one vector a line as hexadecimal words separated by blanks;
the bench of the same name reads them in that order.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import jpp_model as m  # noqa: E402
from jpp_model import Float, ZERO  # noqa: E402

COEFFICIENT_WIDTHS = (32, 28, 24, 20, 16)

# multiplier shapes of the design: a width, b width, result width, exponent adjust
MULTIPLIERS = (
    (32, 32, 28, -1),
    (32, 32, 24, 0),
    (28, 24, 24, 0),
    (28, 32, 20, 0),
    (28, 32, 16, 0),
    (28, 20, 20, 0),
    (24, 16, 16, 0),
    (32, 24, 32, 0),
    (28, 24, 28, 0),
    (24, 24, 24, 0),
    (24, 20, 20, 0),
)


def hexword(value, bits):
    return "%0*x" % ((bits + 3) // 4, value & ((1 << bits) - 1))


def float_bits(width):
    return 2 + m.EXPONENT_BITS + width


def encode(f, width):
    return hexword(m.encode_float(f, width), float_bits(width))


def random_float(rng, width, low, high, significant=None):
    significant = width if significant is None else significant
    mantissa = (1 << (significant - 1)) | rng.getrandbits(significant - 1)
    mantissa <<= width - significant
    return Float(0, rng.getrandbits(1), rng.randint(low, high), mantissa)


def dirty_zero(rng, width):
    """A zero flag over leftover fields, as a decoded FP32 zero or NaN gives."""
    return Float(1, rng.getrandbits(1), rng.randint(-200, 200), rng.getrandbits(width))


def gap(rng):
    """Cycles from one record to the next: mostly back to back, sometimes idle."""
    return rng.choice((3, 3, 3, 3, 3, 4, 5, 6, 7, 9, 12, 20, 41))


# adder

def adder_pairs(rng, count):
    pairs = []
    top = 1 << 31
    ones = (1 << 32) - 1

    # zero operands and results
    one = Float(0, 0, 0, top)
    pairs += [(ZERO, ZERO), (one, ZERO), (ZERO, one),
              (one, Float(0, 1, 0, top)), (Float(0, 1, 5, ones), Float(0, 0, 5, ones))]
    for _ in range(10):
        x = random_float(rng, 32, -1000, 1000)
        pairs += [(dirty_zero(rng, 32), x), (x, dirty_zero(rng, 32)),
                  (dirty_zero(rng, 32), dirty_zero(rng, 32))]

    # ties at the rounding place, both signs, both parities
    for distance in (32, 33, 34):
        for lsb in (0, 1):
            for signs in ((0, 0), (0, 1), (1, 0)):
                x = Float(0, signs[0], 7, top | lsb | rng.getrandbits(31) & ~1)
                half = Float(0, signs[1], 7 - distance, top)
                pairs += [(x, half), (half, x)]

    # carries out of the rounding
    pairs += [(Float(0, 0, 0, ones), Float(0, 0, -32, top)),
              (Float(0, 0, 0, ones), Float(0, 0, -33, top | 1)),
              (Float(0, 1, 3, ones), Float(0, 1, -30, ones))]

    # distances at and beyond the width
    for distance in (30, 31, 32, 33, 34, 35, 36, 37, 40, 63, 64, 100, 1000, 2000):
        for sign in (0, 1):
            x = random_float(rng, 32, -1000 + distance, 1000)
            y = random_float(rng, 32, x.exponent - distance, x.exponent - distance)
            y = Float(0, sign, y.exponent, y.mantissa)
            pairs += [(x, y), (y, x)]

    # cancellation with exponents equal or one apart
    for _ in range(count // 8):
        x = random_float(rng, 32, -1000, 1000)
        flips = rng.getrandbits(rng.randint(1, 32))
        y = Float(0, 1 - x.sign, x.exponent, (x.mantissa ^ flips) | top)
        pairs.append((x, y))
        y = Float(0, 1 - x.sign, x.exponent - 1, ((x.mantissa << 1) ^ flips) & ones | top)
        pairs.append((y, x) if rng.getrandbits(1) else (x, y))
        pairs.append((x, Float(0, 1 - x.sign, x.exponent, x.mantissa)))

    # random, with the narrower mantissas of the lane
    while len(pairs) < count:
        x = random_float(rng, 32, -1000, 1000, rng.choice((16, 20, 24, 28, 32)))
        distance = rng.choice((0, 1, 2, rng.randint(0, 40), rng.randint(0, 200)))
        e = max(m.EXPONENT_MIN + 2, x.exponent - distance)
        y = random_float(rng, 32, e, e, rng.choice((16, 20, 24, 28, 32)))
        pairs.append((x, y) if rng.getrandbits(1) else (y, x))
    return pairs


def write_adder(folder, rng, count):
    with open(os.path.join(folder, "fp_add.vec"), "w") as out:
        for x, y in adder_pairs(rng, count):
            total = m.add(x, y, 32)
            out.write("%s %s %s\n" % (encode(x, 32), encode(y, 32), encode(total, 32)))


# multipliers

def multiplier_pairs(rng, a_width, b_width, out_width, count):
    pairs = []
    for a_zero, b_zero in ((1, 0), (0, 1), (1, 1)) * 4:
        a = dirty_zero(rng, a_width) if a_zero else random_float(rng, a_width, -400, 400)
        b = dirty_zero(rng, b_width) if b_zero else random_float(rng, b_width, -400, 400)
        pairs.append((a, b))

    # the largest and smallest mantissas
    for a_mantissa in ((1 << a_width) - 1, 1 << (a_width - 1)):
        for b_mantissa in ((1 << b_width) - 1, 1 << (b_width - 1)):
            pairs.append((Float(0, 0, 3, a_mantissa), Float(0, 1, -5, b_mantissa)))

    # b a power of two or 1.5, a ending in a tie at any rounding place
    for _ in range(count // 8):
        place = rng.choice((rng.randint(1, a_width - 1), max(1, a_width - out_width)))
        a = random_float(rng, a_width, -400, 400)
        a_mantissa = (a.mantissa >> place << place) | (1 << (place - 1))
        b_mantissa = rng.choice((1 << (b_width - 1), 3 << (b_width - 2)))
        pairs.append((Float(0, a.sign, a.exponent, a_mantissa),
                      Float(0, rng.getrandbits(1), rng.randint(-400, 400), b_mantissa)))

    while len(pairs) < count:
        pairs.append((random_float(rng, a_width, -500, 500), random_float(rng, b_width, -500, 500)))
    return pairs


def write_multipliers(folder, rng, count):
    for a_width, b_width, out_width, adjust in MULTIPLIERS:
        name = "fp_mul_%d_%d_%d_%d.vec" % (a_width, b_width, out_width, -adjust)
        with open(os.path.join(folder, name), "w") as out:
            for a, b in multiplier_pairs(rng, a_width, b_width, out_width, count):
                p = m.multiply(a, b, out_width)
                if adjust and not p.zero:
                    p = Float(0, p.sign, p.exponent + adjust, p.mantissa)
                out.write("%s %s %s\n" % (encode(a, a_width), encode(b, b_width), encode(p, out_width)))


# step unit

def encode_coefficients(k):
    word = 0
    for f, width in reversed(list(zip((k.c1, k.c2, k.c3, k.c4, k.c5), COEFFICIENT_WIDTHS))):
        word = word << float_bits(width) | m.encode_float(f, width)
    return word


COEFFICIENT_BITS = sum(float_bits(w) for w in COEFFICIENT_WIDTHS)


def random_difference(rng):
    length = rng.randint(0, 64)
    d = rng.getrandbits(length)
    if rng.getrandbits(1):
        d = -d
    return max(-(1 << 63), min((1 << 63) - 1, d))


def step_cases(rng, count):
    edges = [0, -1, 1, (1 << 63) - 1, -(1 << 63), (1 << 32) + 1, (1 << 32) + 3,
             -((1 << 32) + 1), (1 << 33) - 1, (1 << 63) - (1 << 30)]
    cases = [(d, tb) for d in edges for tb in (-128, 0, 127)]
    while len(cases) < count:
        cases.append((random_difference(rng), rng.randint(-128, 127)))
    return cases


def write_step(folder, rng, count):
    with open(os.path.join(folder, "step_unit.vec"), "w") as out:
        for d, tb in step_cases(rng, count):
            t_j = rng.getrandbits(64)
            t_sys = (t_j + d) & m.MASK64
            k = m.coefficients(m.time_difference(t_sys, t_j), tb)
            out.write("%s %s %s %x %s\n" % (hexword(t_sys, 64), hexword(t_j, 64), hexword(tb, 8),
                                           gap(rng), hexword(encode_coefficients(k), COEFFICIENT_BITS)))


# Taylor lane

def fp32_of(rng, exponent):
    """A normal FP32 near 2^exponent, or a special value if out of range."""
    if exponent > 127:
        return m.FP32_INFINITY | rng.getrandbits(1) << 31
    if exponent < -126:
        return rng.getrandbits(23) | rng.getrandbits(1) << 31
    return m.fp32(rng.getrandbits(1), exponent, (1 << 23) | rng.getrandbits(23))


def special_fp32(rng):
    return rng.choice((
        0x00000000, 0x80000000,                        # zeros
        0x00000001 | rng.getrandbits(23),              # subnormal
        0x7F800000, 0xFF800000,                        # infinities
        0x7FC00000 | rng.getrandbits(22),              # NaN
        0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000,
    ))


def random_third(rng, k, style, extra):
    e1 = 0 if k.c1.zero else k.c1.exponent
    if style == "scaled":
        # terms of one sum at similar sizes, so that they carry and cancel
        base = rng.randint(-120, 127)
        exponents = [base - order * e1 + rng.randint(-3, 3) for order in range(5)]
        words = [fp32_of(rng, e) for e in exponents]
    elif style == "tiny":
        # sums that fall below the FP32 range and flush to zero
        exponents = [-126 - order * e1 - rng.randint(0, 40) for order in range(5)]
        words = [fp32_of(rng, e) if -126 <= e <= 127 else special_fp32(rng) & 0x807FFFFF for e in exponents]
        words[0] = rng.choice((0, 0x80000000, rng.getrandbits(23)))
    elif style == "wide":
        words = [fp32_of(rng, rng.randint(-126, 127)) for _ in range(5)]
    else:
        words = [special_fp32(rng) if rng.random() < 0.4 else fp32_of(rng, rng.randint(-60, 60))
                 for _ in range(5)]

    position = rng.getrandbits(64)
    if rng.random() < 0.3:
        position = ((1 << 63) + rng.randint(-1 << 20, 1 << 20)) & m.MASK64
    elif rng.random() < 0.2:
        position = rng.randint(-1 << 20, 1 << 20) & m.MASK64
    return m.pack_third(position, *words, extra)


def random_coefficients(rng):
    """Coefficients of a real time step, or now and then any floats."""
    if rng.random() < 0.2:
        fs = [ZERO if rng.random() < 0.1 else random_float(rng, w, -300, 300)
              for w in COEFFICIENT_WIDTHS]
        return m.Coefficients(*fs, ZERO, ZERO, ZERO)
    if rng.random() < 0.05:
        return m.coefficients(0, 0)
    return m.coefficients(random_difference(rng), rng.randint(-70, 20))


def lane_record(rng, k):
    style = rng.choice(("scaled", "scaled", "scaled", "tiny", "wide", "special"))
    mass = rng.getrandbits(32)
    t_j = rng.getrandbits(64)
    extras = (mass, t_j & m.MASK32, t_j >> 32)
    return m.pack_record([random_third(rng, k, style, extra) for extra in extras])


def lane_results(record, k, revision):
    words = []
    for third in m.thirds_of(record):
        out = m.predict_lane(third, k)
        jerk = out.jerk if revision == "final" else 0
        words += [hexword(out.position, 64), hexword(out.velocity, 32),
                  hexword(out.acceleration, 32), hexword(jerk, 32)]
    return words


def write_lane(folder, rng, count, revision):
    with open(os.path.join(folder, "taylor_lane_%s.vec" % revision), "w") as out:
        for _ in range(count):
            k = random_coefficients(rng)
            record = lane_record(rng, k)
            mass = m.field(record, m.EXTRA_LSB, 32)
            words = [hexword(record, m.RECORD_BITS), hexword(encode_coefficients(k), COEFFICIENT_BITS),
                     "%x" % gap(rng)] + lane_results(record, k, revision) + [hexword(mass, 32)]
            out.write(" ".join(words) + "\n")


# step unit and lane together

def write_pair(folder, rng, count, revision):
    with open(os.path.join(folder, "arith_%s.vec" % revision), "w") as out:
        for _ in range(count):
            d = random_difference(rng) if rng.random() < 0.9 else rng.choice((0, -1, (1 << 63) - 1, -(1 << 63)))
            tb = rng.randint(-70, 20)
            k = m.coefficients(d, tb)
            record = lane_record(rng, k)
            t_sys = (m.particle_time(record) + d) & m.MASK64
            pred = m.predict(record, t_sys, tb, revision)
            out.write("%s %s %s %x %s\n" % (hexword(record, m.RECORD_BITS), hexword(t_sys, 64),
                                           hexword(tb, 8), gap(rng), hexword(pred, m.PRED_BITS)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=4000)
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    rng = random.Random(args.seed)
    write_adder(args.folder, rng, args.count * 5)
    write_multipliers(args.folder, rng, args.count)
    write_step(args.folder, rng, args.count)
    for revision in m.REVISIONS:
        write_lane(args.folder, rng, args.count, revision)
        write_pair(args.folder, rng, args.count // 4, revision)


if __name__ == "__main__":
    main()
