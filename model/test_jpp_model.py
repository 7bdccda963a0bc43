import random
import unittest
from fractions import Fraction

import jpp_model as m
from jpp_model import Float, ZERO, fp32

ONE = fp32(0, 0)
T_SYS = 0x0123456789ABCDEF


def third(position=0, velocity=0, acceleration=0, jerk=0, snap=0, crackle=0,
          extra=0):
    return m.pack_third(position, velocity, acceleration, jerk, snap, crackle,
                        extra)


def record(x, y=None, z=None, mass=0, t_j=T_SYS):
    y = third() if y is None else y
    z = third() if z is None else z
    x |= (mass & m.MASK32) << m.EXTRA_LSB
    y |= (t_j & m.MASK32) << m.EXTRA_LSB
    z |= (t_j >> 32 & m.MASK32) << m.EXTRA_LSB
    return m.pack_record([x, y, z])


def outputs(pred, t):
    return (m.field(pred, m.PRED_POSITION_LSB + 64 * t, 64),
            m.field(pred, m.PRED_VELOCITY_LSB + 32 * t, 32),
            m.field(pred, m.PRED_ACCELERATION_LSB + 32 * t, 32),
            m.field(pred, m.PRED_JERK_LSB + 32 * t, 32))


def run(rec, d=1, tb=0, revision="final"):
    t_j = m.particle_time(rec)
    return m.predict(rec, (t_j + d) & m.MASK64, tb, revision)


class Rounding(unittest.TestCase):

    def test_exact_values_keep_their_bits(self):
        self.assertEqual(m.rne(1, 32), Float(0, 0, 0, 1 << 31))
        self.assertEqual(m.rne(-6, 4), Float(0, 1, 2, 0b1100))
        self.assertEqual(m.rne(Fraction(3, 8), 2), Float(0, 0, -2, 0b11))
        self.assertEqual(m.rne(0, 24), ZERO)

    def test_ties_round_to_even(self):
        # 9 = 1001b and 11 = 1011b sit halfway between 3-bit neighbours
        self.assertEqual(m.rne(9, 3), Float(0, 0, 3, 0b100))
        self.assertEqual(m.rne(11, 3), Float(0, 0, 3, 0b110))
        self.assertEqual(m.rne(-9, 3), Float(0, 1, 3, 0b100))
        self.assertEqual(m.rne(Fraction(9, 64), 3), Float(0, 0, -3, 0b100))

    def test_carry_out_of_the_mantissa(self):
        self.assertEqual(m.rne(15, 3), Float(0, 0, 4, 0b100))
        self.assertEqual(m.rne((1 << 33) - 1, 32), Float(0, 0, 33, 1 << 31))

    def test_just_off_the_tie(self):
        self.assertEqual(m.rne(Fraction(9 * 1024 + 1, 1024), 3),
                         Float(0, 0, 3, 0b101))

    def test_constants(self):
        self.assertEqual(m.K3, Float(0, 0, -2, 0xAAAAAAAB))
        self.assertEqual(m.K6, Float(0, 0, -3, 0xAAAAAAAB))
        self.assertEqual(m.K10, Float(0, 0, -4, 0xCCCCCCCD))

    def test_fast_paths_agree_with_rne(self):
        generator = random.Random(7)
        for _ in range(2000):
            x = m.rne(generator.getrandbits(40) - (1 << 39), 24)
            x = Float(0, x.sign, x.exponent + generator.randint(-80, 80),
                      x.mantissa) if not x.zero else x
            y = m.rne(Fraction(generator.getrandbits(30) - (1 << 29),
                               1 << generator.randint(0, 90)), 28)
            width = generator.choice([16, 20, 24, 28, 32])
            self.assertEqual(m.multiply(x, y, width),
                             m.rne(m.value(x) * m.value(y), width))
            self.assertEqual(m.add(x, y, width),
                             m.rne(m.value(x) + m.value(y), width))

    def test_exponent_outside_twelve_bits_is_refused(self):
        with self.assertRaises(OverflowError):
            m.rne(Fraction(1, 1 << 2049), 8)

    def test_round_to_integer(self):
        cases = {Fraction(1, 2): 0, Fraction(3, 2): 2, Fraction(5, 2): 2,
                 Fraction(-1, 2): 0, Fraction(-3, 2): -2,
                 Fraction(7, 4): 2, Fraction(-5, 4): -1, 12: 12}
        for x, expected in cases.items():
            self.assertEqual(m.round_to_integer(m.rne(x, 32)), expected, x)

    def test_hardware_word(self):
        self.assertEqual(m.encode_float(m.rne(Fraction(-3, 4), 4), 4),
                         0b0_1_111111111111_1100)
        self.assertEqual(m.encode_float(ZERO, 32), 1 << 45)


class Fp32(unittest.TestCase):

    def test_decode(self):
        self.assertEqual(m.decode32(0x3FC00000), (Float(0, 0, 0, 0xC00000), False))
        self.assertEqual(m.decode32(0x80000000), (ZERO, False))
        self.assertEqual(m.decode32(0x00000001), (ZERO, False))
        self.assertEqual(m.decode32(0x807FFFFF), (ZERO, False))
        self.assertEqual(m.decode32(0xFF800000), (ZERO, True))
        self.assertEqual(m.decode32(0x7F800001), (ZERO, True))

    def test_pack_rounds_a_second_time(self):
        # 1 + 2^-24 is a tie at 24 bits, 1 + 3 * 2^-24 rounds up to even
        self.assertEqual(m.pack32(m.rne(1 + Fraction(1, 1 << 24), 32)), 0x3F800000)
        self.assertEqual(m.pack32(m.rne(1 + Fraction(3, 1 << 24), 32)), 0x3F800002)
        self.assertEqual(m.pack32(m.rne(-2, 32)), 0xC0000000)

    def test_pack_overflow_and_flush(self):
        largest = m.value(m.decode32(0x7F7FFFFF)[0])
        half_ulp = Fraction(2) ** 103
        self.assertEqual(m.pack32(m.rne(largest, 32)), 0x7F7FFFFF)
        self.assertEqual(m.pack32(m.rne(largest + half_ulp, 32)), 0x7F800000)
        self.assertEqual(m.pack32(m.rne(-largest - half_ulp, 32)), 0xFF800000)
        self.assertEqual(m.pack32(m.rne(Fraction(2) ** 128, 32)), 0x7F800000)

        smallest = Fraction(2) ** -126
        self.assertEqual(m.pack32(m.rne(smallest, 32)), 0x00800000)
        self.assertEqual(m.pack32(m.rne(-smallest / 2, 32)), 0x00000000)
        self.assertEqual(
            m.pack32(m.rne(smallest - smallest / (1 << 25), 32)), 0x00800000)
        self.assertEqual(
            m.pack32(m.rne(smallest - smallest / (1 << 23), 32)), 0x00000000)


class StepCoefficients(unittest.TestCase):

    def test_zero_difference(self):
        self.assertEqual(m.coefficients(0, 5), m.Coefficients(*([ZERO] * 8)))

    def test_one_time_unit(self):
        k = m.coefficients(1, 0)
        self.assertEqual(k.c1, Float(0, 0, 0, 1 << 31))
        self.assertEqual(k.c2, Float(0, 0, -1, 1 << 27))
        self.assertEqual(k.g3, Float(0, 0, -2, 0xAAAAAB))
        self.assertEqual(k.c3, Float(0, 0, -3, 0xAAAAAB))
        self.assertEqual(k.g4, Float(0, 0, -4, 0xAAAAB))
        self.assertEqual(k.c4, Float(0, 0, -5, 0xAAAAB))
        self.assertEqual(k.g5, Float(0, 0, -5, 0xCCCD))
        # (1/6 rounded) * (1/20 rounded) lands just above 1/120
        self.assertEqual(k.c5, Float(0, 0, -7, 0x8889))

    def test_time_base_scales_c1(self):
        self.assertEqual(m.coefficients(4096, -12).c1, Float(0, 0, 0, 1 << 31))
        self.assertEqual(m.coefficients(-3, -1).c1, Float(0, 1, 0, 3 << 30))

    def test_c2_rounds_to_28_bits(self):
        # (2^32 - 1)^2 / 2 rounds up to 2^63
        k = m.coefficients((1 << 32) - 1, 0)
        self.assertEqual(k.c1, Float(0, 0, 31, (1 << 32) - 1))
        self.assertEqual(k.c2, Float(0, 0, 63, 1 << 27))

    def test_difference_wraps_at_two_to_the_63(self):
        self.assertEqual(m.time_difference(1 << 63, 0), -(1 << 63))
        self.assertEqual(m.time_difference((1 << 63) - 1, 0), (1 << 63) - 1)
        self.assertEqual(m.time_difference(0, (1 << 63) + 1), (1 << 63) - 1)
        self.assertEqual(m.time_difference(5, 6), -1)
        self.assertEqual(m.coefficients(-(1 << 63), -63).c1,
                         Float(0, 1, 0, 1 << 31))


class Prediction(unittest.TestCase):

    def test_zero_difference_gives_the_record_back(self):
        x = third(0x0123456789ABCDEF, 0x3F800000, 0xC1200000, 0x00800000,
                  0x7F7FFFFF, 0x80800000)
        y = third(0xFFFFFFFFFFFFFFFF, 0x80000000, 0x00000001, 0x807FFFFF, 0, 0)
        z = third(0x8000000000000000, 0x7F800000, 0x3F800000, 0x7FC00001, 0, 0)
        rec = record(x, y, z, mass=0x40490FDB)
        pred = run(rec, d=0, tb=17)
        self.assertEqual(outputs(pred, 0),
                         (0x0123456789ABCDEF, 0x3F800000, 0xC1200000, 0x00800000))
        self.assertEqual(outputs(pred, 1), (0xFFFFFFFFFFFFFFFF, 0, 0, 0))
        self.assertEqual(outputs(pred, 2),
                         (m.POSITION_NAN, m.FP32_NAN, m.FP32_NAN, m.FP32_NAN))
        self.assertEqual(m.field(pred, m.PRED_MASS_LSB, 32), 0x40490FDB)

    def test_unit_velocity_for_one_time_unit_moves_one_step(self):
        rec = record(third(1000, velocity=ONE))
        self.assertEqual(outputs(run(rec, d=1, tb=0), 0)[:2], (1001, ONE))
        self.assertEqual(outputs(run(rec, d=1 << 20, tb=-20), 0)[:2], (1001, ONE))

    def test_negative_difference(self):
        rec = record(third(0, velocity=ONE, acceleration=fp32(0, 1)))
        position, velocity, acceleration, _ = outputs(run(rec, d=-1, tb=0), 0)
        # 0 - 1 + 2/2 = 0 and 1 - 2 = -1
        self.assertEqual((position, velocity, acceleration), (0, 0xBF800000, 0x40000000))
        rec = record(third(0, velocity=ONE))
        self.assertEqual(outputs(run(rec, d=-2, tb=-1), 0)[0], m.MASK64)

    def test_position_tie_rounds_to_even(self):
        half = fp32(0, -1)
        three_halves = fp32(0, 0, 3 << 22)
        rec = record(third(10, velocity=half), third(10, velocity=three_halves),
                     third(10, velocity=half | 1 << 31))
        pred = run(rec)
        self.assertEqual([outputs(pred, t)[0] for t in range(3)], [10, 12, 10])

    def test_sum_tie_rounds_to_even_before_packing(self):
        # 2^32 + 257 rounds to 2^32 + 256 at 32 bits, then ties down to 2^32
        rec = record(third(velocity=fp32(0, 32), acceleration=fp32(0, 8, 257 << 15)))
        self.assertEqual(outputs(run(rec), 0)[1], 0x4F800000)
        # position gets 2^32 + 1, a tie at 32 bits, so moves by 2^32
        rec = record(third(velocity=fp32(0, 32), acceleration=fp32(0, 1)))
        self.assertEqual(outputs(run(rec), 0)[0], 1 << 32)

    def test_position_wraps(self):
        rec = record(third(0x7FFFFFFFFFFFFFFF, velocity=ONE),
                     third(0xFFFFFFFFFFFFFFFF, velocity=fp32(0, 1)),
                     third(0, velocity=fp32(0, 64, 3 << 22)))
        pred = run(rec)
        self.assertEqual([outputs(pred, t)[0] for t in range(3)],
                         [0x8000000000000000, 1, 0x8000000000000000])

    def test_velocity_overflow_and_flush(self):
        rec = record(third(velocity=0x7F400000, acceleration=0x7F000000),
                     third(velocity=0x00800000, acceleration=0x80800000),
                     third(velocity=0x00800000, acceleration=0x00800000))
        pred = run(rec, d=1, tb=-1)
        self.assertEqual(outputs(pred, 0)[1:3], (0x7F800000, 0x7F000000))
        self.assertEqual(outputs(pred, 1)[1], 0x00000000)
        self.assertEqual(outputs(pred, 2)[1], 0x00C00000)

    def test_exact_cancellation_gives_plus_zero(self):
        rec = record(third(velocity=0xBF800000, acceleration=ONE))
        self.assertEqual(outputs(run(rec), 0)[1], 0)

    def test_non_finite_flags(self):
        rec = record(third(5, velocity=ONE, acceleration=0x7F800000),
                     third(5, velocity=ONE, crackle=0xFFC00000),
                     third(5, velocity=0xFF800000, snap=ONE))
        pred = run(rec)
        self.assertEqual(outputs(pred, 0),
                         (m.POSITION_NAN, m.FP32_NAN, m.FP32_NAN, 0))
        self.assertEqual(outputs(pred, 1),
                         (m.POSITION_NAN, m.FP32_NAN, m.FP32_NAN, m.FP32_NAN))
        self.assertEqual(outputs(pred, 2),
                         (m.POSITION_NAN, m.FP32_NAN, 0x3F000000, ONE))

    def test_jerk_only_in_final_revision(self):
        rec = record(third(jerk=ONE, snap=ONE), third(jerk=0x7FC00000),
                     third(snap=0x7F800000))
        base = run(rec, revision="base")
        final = run(rec, revision="final")
        self.assertEqual(base >> m.PRED_JERK_LSB, 0)
        self.assertEqual(outputs(final, 0)[3], fp32(0, 1))
        self.assertEqual(outputs(final, 1)[3], m.FP32_NAN)
        self.assertEqual(outputs(final, 2)[3], m.FP32_NAN)
        self.assertEqual(base, final & ((1 << m.PRED_JERK_LSB) - 1))

    def test_mass_passes_bit_for_bit(self):
        for mass in (0x7FC01234, 0xFF800001, 0x80000000, 0x00000001, 0x3F800000):
            rec = record(third(velocity=0x7F800000), mass=mass)
            self.assertEqual(m.field(run(rec), m.PRED_MASS_LSB, 32), mass)

    def test_extreme_time_base_stays_in_range(self):
        big = third(velocity=0x7F7FFFFF, acceleration=0x7F7FFFFF, jerk=0x7F7FFFFF,
                    snap=0x7F7FFFFF, crackle=0x7F7FFFFF)
        small = third(velocity=0x00800000, acceleration=0x00800000,
                      jerk=0x00800000, snap=0x00800000, crackle=0x00800000)
        rec = record(big, small, big)
        pred = run(rec, d=-(1 << 63), tb=127)
        self.assertEqual(outputs(pred, 0)[1:], (0x7F800000, 0xFF800000, 0x7F800000))
        pred = run(rec, d=1, tb=-128)
        self.assertEqual(outputs(pred, 1), (0, 0x00800000, 0x00800000, 0x00800000))

    def test_bad_arguments(self):
        with self.assertRaises(ValueError):
            m.predict(0, 0, 0, "middle")
        with self.assertRaises(ValueError):
            m.coefficients(1, 128)
        with self.assertRaises(ValueError):
            m.predict(1 << 768, 0, 0, "base")


if __name__ == "__main__":
    unittest.main()
