"""Bit-exact reference model of the jpp_slice predictor datapath.

Every operation takes the exact result of its inputs and rounds it once, to
nearest with ties to even, into a floating value with a mantissa of the width
the hardware carries at that point. We keep values as integers scaled by a
power of two, so no Python float ever enters the datapath. These functions are
importable on their own to make unit-level vectors for the adders and
multipliers.
"""

from collections import namedtuple
from fractions import Fraction

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

EXPONENT_BITS = 12
EXPONENT_MIN = -(1 << (EXPONENT_BITS - 1))
EXPONENT_MAX = (1 << (EXPONENT_BITS - 1)) - 1

REVISIONS = ("base", "final")

# value = (-1)^sign * mantissa * 2^(exponent - (width - 1)), width = mantissa bits
Float = namedtuple("Float", "zero sign exponent mantissa")
ZERO = Float(1, 0, 0, 0)

Coefficients = namedtuple("Coefficients", "c1 c2 c3 c4 c5 g3 g4 g5")
LaneTerms = namedtuple(
    "LaneTerms", "t1 t2 t3 t4 t5 u1 u2 u3 u4 v1 v2 v3 j1 j2")
LaneSums = namedtuple("LaneSums", "position velocity acceleration jerk")
LaneOutputs = namedtuple("LaneOutputs", "position velocity acceleration jerk")

POSITION_NAN = 0x8000000000000000
FP32_NAN = 0x7FC00000
FP32_INFINITY = 0x7F800000

# field offsets inside one 256-bit third
POSITION_LSB = 0
VELOCITY_LSB = 64
ACCELERATION_LSB = 96
JERK_LSB = 128
SNAP_LSB = 160
CRACKLE_LSB = 192
EXTRA_LSB = 224
THIRD_BITS = 256
RECORD_BITS = 3 * THIRD_BITS

# field offsets inside the 512-bit predicted record
PRED_POSITION_LSB = 0
PRED_VELOCITY_LSB = 192
PRED_ACCELERATION_LSB = 288
PRED_MASS_LSB = 384
PRED_JERK_LSB = 416
PRED_BITS = 512


# rounding

def _checked(sign, exponent, mantissa):
    # The hardware exponent is 12 bits and must never wrap, so we stop here
    # rather than model a wrap.
    if not EXPONENT_MIN <= exponent <= EXPONENT_MAX:
        raise OverflowError(
            "exponent %d outside the %d-bit range" % (exponent, EXPONENT_BITS))
    return Float(0, sign, exponent, mantissa)


def _round_quotient(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    twice = 2 * remainder
    if twice > denominator or (twice == denominator and quotient & 1):
        quotient += 1
    return quotient


def rne(x, width):
    """Round an exact int or Fraction to a Float with a width-bit mantissa."""
    x = Fraction(x)
    if x == 0:
        return ZERO
    sign = 1 if x < 0 else 0
    numerator = abs(x.numerator)
    denominator = x.denominator

    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        below = numerator < denominator << exponent
    else:
        below = numerator << -exponent < denominator
    if below:
        exponent -= 1

    shift = width - 1 - exponent
    if shift >= 0:
        mantissa = _round_quotient(numerator << shift, denominator)
    else:
        mantissa = _round_quotient(numerator, denominator << -shift)
    if mantissa == 1 << width:
        mantissa >>= 1
        exponent += 1
    return _checked(sign, exponent, mantissa)


def round_scaled(integer, scale, width):
    """Round integer * 2^scale to a Float, the fast path of rne."""
    if integer == 0:
        return ZERO
    sign = 1 if integer < 0 else 0
    magnitude = abs(integer)
    length = magnitude.bit_length()
    exponent = length - 1 + scale

    drop = length - width
    if drop <= 0:
        return _checked(sign, exponent, magnitude << -drop)

    mantissa = magnitude >> drop
    remainder = magnitude & ((1 << drop) - 1)
    half = 1 << (drop - 1)
    if remainder > half or (remainder == half and mantissa & 1):
        mantissa += 1
    if mantissa == 1 << width:
        mantissa >>= 1
        exponent += 1
    return _checked(sign, exponent, mantissa)


def scaled(f):
    """Return (integer, scale) with f = integer * 2^scale exactly."""
    if f.zero:
        return 0, 0
    integer = -f.mantissa if f.sign else f.mantissa
    return integer, f.exponent - (f.mantissa.bit_length() - 1)


def value(f):
    integer, scale = scaled(f)
    return Fraction(integer) * Fraction(2) ** scale


def width_of(f):
    return f.mantissa.bit_length()


def halve(f):
    if f.zero:
        return f
    return _checked(f.sign, f.exponent - 1, f.mantissa)


# arithmetic units

def multiply(x, y, width):
    if x.zero or y.zero:
        return ZERO
    x_integer, x_scale = scaled(x)
    y_integer, y_scale = scaled(y)
    return round_scaled(x_integer * y_integer, x_scale + y_scale, width)


def add(x, y, width=32):
    if x.zero:
        return round_scaled(*scaled(y), width)
    if y.zero:
        return round_scaled(*scaled(x), width)
    x_integer, x_scale = scaled(x)
    y_integer, y_scale = scaled(y)
    scale = min(x_scale, y_scale)
    total = (x_integer << (x_scale - scale)) + (y_integer << (y_scale - scale))
    return round_scaled(total, scale, width)


def round_to_integer(f):
    """Nearest integer to f, ties to even (rni)."""
    integer, scale = scaled(f)
    if scale >= 0:
        return integer << scale
    whole = integer >> -scale
    remainder = integer - (whole << -scale)
    half = 1 << (-scale - 1)
    if remainder > half or (remainder == half and whole & 1):
        whole += 1
    return whole


# FP32 interface

def decode32(bits):
    """Return (Float with 24-bit mantissa, non-finite flag)."""
    bits &= MASK32
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if biased == 0:
        return ZERO, False
    if biased == 0xFF:
        return ZERO, True
    return _checked(bits >> 31, biased - 127, (1 << 23) | fraction), False


def pack32(f):
    if f.zero:
        return 0
    r = round_scaled(*scaled(f), 24)
    if r.exponent > 127:
        return (r.sign << 31) | FP32_INFINITY
    if r.exponent < -126:
        return 0
    return (r.sign << 31) | ((r.exponent + 127) << 23) | (r.mantissa & 0x7FFFFF)


def fp32(sign, exponent, mantissa=1 << 23):
    """FP32 bits of (-1)^sign * mantissa * 2^(exponent - 23), normal only."""
    if not (1 << 23) <= mantissa < (1 << 24) or not -126 <= exponent <= 127:
        raise ValueError("not a normal FP32 value")
    return (sign << 31) | ((exponent + 127) << 23) | (mantissa & 0x7FFFFF)


def encode_float(f, width):
    """Hardware word {zero, sign, exponent[11:0], mantissa[width-1:0]}."""
    if not f.zero and width_of(f) != width:
        raise ValueError("mantissa is not %d bits wide" % width)
    exponent = f.exponent & ((1 << EXPONENT_BITS) - 1)
    return (((f.zero << 1 | f.sign) << EXPONENT_BITS | exponent) << width
            | f.mantissa)


# step coefficients

K3 = rne(Fraction(1, 3), 32)
K6 = halve(K3)
K10 = rne(Fraction(1, 10), 32)


def to_signed(bits, width):
    bits &= (1 << width) - 1
    return bits - (1 << width) if bits >> (width - 1) else bits


def time_difference(t_sys, t_j):
    return to_signed(t_sys - t_j, 64)


def coefficients(d, tb):
    if not -(1 << 63) <= d < (1 << 63):
        raise ValueError("d is not a signed 64-bit value")
    if not -128 <= tb <= 127:
        raise ValueError("time base is not a signed 8-bit value")
    if d == 0:
        return Coefficients(*([ZERO] * 8))

    c1 = round_scaled(d, tb, 32)

    c2 = halve(multiply(c1, c1, 28))
    g3 = multiply(c1, K3, 24)

    c3 = multiply(c2, g3, 24)
    g4 = multiply(c2, K6, 20)
    g5 = multiply(c2, K10, 16)

    c4 = multiply(c2, g4, 20)
    c5 = multiply(c3, g5, 16)
    return Coefficients(c1, c2, c3, c4, c5, g3, g4, g5)


# one lane (one dimension)

def lane_terms(v, a, j, s, c, k):
    return LaneTerms(
        t1=multiply(v, k.c1, 32), t2=multiply(a, k.c2, 28),
        t3=multiply(j, k.c3, 24), t4=multiply(s, k.c4, 20),
        t5=multiply(c, k.c5, 16),
        u1=multiply(a, k.c1, 32), u2=multiply(j, k.c2, 28),
        u3=multiply(s, k.c3, 24), u4=multiply(c, k.c4, 20),
        v1=multiply(j, k.c1, 32), v2=multiply(s, k.c2, 28),
        v3=multiply(c, k.c3, 24),
        j1=multiply(s, k.c1, 32), j2=multiply(c, k.c2, 28))


def lane_sums(terms, v, a, j):
    t = terms

    # adder level 1
    t23 = add(t.t2, t.t3)
    t45 = add(t.t4, t.t5)
    u12 = add(t.u1, t.u2)
    u34 = add(t.u3, t.u4)
    v23 = add(t.v2, t.v3)
    j12 = add(t.j1, t.j2)

    # adder level 2
    t2345 = add(t23, t45)
    u1234 = add(u12, u34)
    v123 = add(t.v1, v23)
    jerk = add(j, j12)

    # adder level 3
    position = add(t.t1, t2345)
    velocity = add(v, u1234)
    acceleration = add(a, v123)
    return LaneSums(position, velocity, acceleration, jerk)


def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def predict_lane(third, k):
    """Predict one dimension from its 256-bit third, jerk always computed."""
    position = field(third, POSITION_LSB, 64)
    v, v_bad = decode32(field(third, VELOCITY_LSB, 32))
    a, a_bad = decode32(field(third, ACCELERATION_LSB, 32))
    j, j_bad = decode32(field(third, JERK_LSB, 32))
    s, s_bad = decode32(field(third, SNAP_LSB, 32))
    c, c_bad = decode32(field(third, CRACKLE_LSB, 32))

    sums = lane_sums(lane_terms(v, a, j, s, c, k), v, a, j)

    position_out = (position + round_to_integer(sums.position)) & MASK64
    velocity_out = pack32(sums.velocity)
    acceleration_out = pack32(sums.acceleration)
    jerk_out = pack32(sums.jerk)

    # The flags replace the results whatever d is, d = 0 included. In the
    # base revision the jerk word stays zero even for a non-finite input.
    if j_bad or s_bad or c_bad:
        jerk_out = FP32_NAN
    if a_bad or j_bad or s_bad or c_bad:
        acceleration_out = FP32_NAN
    if v_bad or a_bad or j_bad or s_bad or c_bad:
        velocity_out = FP32_NAN
        position_out = POSITION_NAN
    return LaneOutputs(position_out, velocity_out, acceleration_out, jerk_out)


# whole records

def pack_third(position, velocity, acceleration, jerk, snap, crackle, extra):
    return ((position & MASK64) << POSITION_LSB
            | (velocity & MASK32) << VELOCITY_LSB
            | (acceleration & MASK32) << ACCELERATION_LSB
            | (jerk & MASK32) << JERK_LSB
            | (snap & MASK32) << SNAP_LSB
            | (crackle & MASK32) << CRACKLE_LSB
            | (extra & MASK32) << EXTRA_LSB)


def pack_record(thirds):
    record = 0
    for t, third in enumerate(thirds):
        record |= third << (THIRD_BITS * t)
    return record


def thirds_of(record):
    return [field(record, THIRD_BITS * t, THIRD_BITS) for t in range(3)]


def particle_time(record):
    thirds = thirds_of(record)
    return field(thirds[1], EXTRA_LSB, 32) | field(thirds[2], EXTRA_LSB, 32) << 32


def predict(record, t_sys, tb, revision):
    if revision not in REVISIONS:
        raise ValueError("revision must be one of %s" % (REVISIONS,))
    if not 0 <= record < 1 << RECORD_BITS:
        raise ValueError("record is not a 768-bit value")

    thirds = thirds_of(record)
    d = time_difference(t_sys, particle_time(record))
    k = coefficients(d, tb)
    lanes = [predict_lane(third, k) for third in thirds]

    pred = 0
    for t, lane in enumerate(lanes):
        pred |= lane.position << (PRED_POSITION_LSB + 64 * t)
        pred |= lane.velocity << (PRED_VELOCITY_LSB + 32 * t)
        pred |= lane.acceleration << (PRED_ACCELERATION_LSB + 32 * t)
        if revision == "final":
            pred |= lane.jerk << (PRED_JERK_LSB + 32 * t)
    pred |= field(thirds[0], EXTRA_LSB, 32) << PRED_MASS_LSB
    return pred
