import filecmp
import math
import pathlib
import random
import subprocess
import sys
from decimal import Decimal, getcontext
from fractions import Fraction

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from abe_model import Block, Chunk, Job, input_beats, run_job, unpack
from abe_numerics import (
    BF16_NAN,
    EXP2_TABLE,
    FP32_NAN,
    FP32_NEG_INF,
    FP32_POS_INF,
    add32,
    bf16,
    dot_accumulate,
    exp2_fp32,
    float_from_fp32,
    fp32_from_float,
    mul32,
    mulbf,
    round_exact,
    sub32,
    tail,
    tree_sum,
    update_element,
)

ROOT = pathlib.Path(__file__).resolve().parent.parent

ONE = 0x3F800000
TWO = 0x40000000
HALF = 0x3F000000
MIN_NORMAL = 0x00800000
MAX_FINITE = 0x7F7FFFFF
NEG_ZERO = 0x80000000
SUBNORMAL = 0x00000001
NEG_SUBNORMAL = 0x807FFFFF
QUIET_NAN = 0xFFC12345
SIGNALING_NAN = 0x7F800001


# exact reference through fractions

def value32(bits):
    sign, exponent, fraction = bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF
    assert exponent != 0xFF
    magnitude = Fraction(0) if exponent == 0 else Fraction(fraction | 1 << 23) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign else magnitude


def value16(bits):
    return value32(bits << 16)


def reference_round(value, sign_of_zero=0):
    """Round a Fraction to FP32 with an unbounded exponent, then flush or overflow."""
    if value == 0:
        return sign_of_zero << 31
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    significand = round(magnitude / Fraction(2) ** (exponent - 23))
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    biased = exponent + 127
    if biased >= 255:
        return (sign << 31) | FP32_POS_INF
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (significand - (1 << 23))


def random_fp32(rng, low=1, high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def random_bf16(rng, low=1, high=254):
    return (rng.getrandbits(1) << 15) | (rng.randint(low, high) << 7) | rng.getrandbits(7)


# rounding an exact value

def test_round_exact_matches_fractions():
    rng = random.Random(11)
    for _ in range(20000):
        n = rng.getrandbits(rng.randint(1, 70)) | 1
        k = rng.randint(-220, 140)
        sign = rng.getrandbits(1)
        value = Fraction(n) * Fraction(2) ** k
        assert round_exact(sign, n, k) == reference_round(-value if sign else value), (sign, n, k)


@pytest.mark.parametrize("n, k, expected", [
    ((1 << 24) + 1, -24, ONE),                      # tie, even kept
    ((1 << 24) + 3, -24, 0x3F800002),               # tie, odd rounds up
    ((1 << 25) + 3, -25, 0x3F800001),               # above half
    ((1 << 25) - 1, -24, TWO),                      # carry out of 24 bits
    (1, -126, MIN_NORMAL),
    (1, -127, 0),                                   # below 2^-126
    ((1 << 25) - 1, -151, MIN_NORMAL),              # rounds up to 2^-126, kept
    ((1 << 24) - 1, -151, 0),                       # 2^-127 - 2^-151 flushes
    ((1 << 24) - 1, 104, MAX_FINITE),
    ((1 << 25) - 1, 103, FP32_POS_INF),             # rounds up to 2^128
])
def test_round_exact_cases(n, k, expected):
    assert round_exact(0, n, k) == expected
    assert round_exact(1, n, k) == expected | 1 << 31


# mul32

def test_mul32_matches_float_in_normal_range():
    # a product of two 24-bit significands is exact in a double, so one rounding remains
    rng = random.Random(12)
    for _ in range(20000):
        a = random_fp32(rng, 64, 190)
        b = random_fp32(rng, 64, 190)
        expected = fp32_from_float(float_from_fp32(a) * float_from_fp32(b))
        assert mul32(a, b) == expected, (hex(a), hex(b))


def test_mul32_matches_fractions_over_full_range():
    rng = random.Random(13)
    for _ in range(20000):
        a = random_fp32(rng)
        b = random_fp32(rng)
        sign = (a ^ b) >> 31
        assert mul32(a, b) == reference_round(value32(a) * value32(b), sign), (hex(a), hex(b))


@pytest.mark.parametrize("a, b, expected", [
    (QUIET_NAN, ONE, FP32_NAN),
    (ONE, SIGNALING_NAN, FP32_NAN),
    (FP32_POS_INF, 0, FP32_NAN),
    (NEG_ZERO, FP32_NEG_INF, FP32_NAN),
    (FP32_POS_INF, SUBNORMAL, FP32_NAN),            # subnormal is read as zero
    (FP32_POS_INF, 0xBF800000, FP32_NEG_INF),
    (FP32_NEG_INF, FP32_NEG_INF, FP32_POS_INF),
    (0, 0xBF800000, NEG_ZERO),
    (NEG_ZERO, NEG_ZERO, 0),
    (SUBNORMAL, 0x7F000000, 0),
    (NEG_SUBNORMAL, ONE, NEG_ZERO),
    (0x5F800000, 0x5F800000, FP32_POS_INF),         # 2^64 * 2^64
    (0x1F800000, 0xA0000000, NEG_ZERO),             # -2^-128 flushes
    (0x1F800000, 0x20800000, MIN_NORMAL),           # 2^-64 * 2^-62
])
def test_mul32_special_values(a, b, expected):
    assert mul32(a, b) == expected
    assert mul32(b, a) == expected


# add32 and sub32

def test_add32_matches_float_when_exact():
    # exponents within 28 keep the sum of two significands in 53 bits
    rng = random.Random(14)
    checked = 0
    while checked < 20000:
        a = random_fp32(rng, 30, 220)
        exp_b = ((a >> 23) & 0xFF) + rng.randint(-28, 28)
        b = (rng.getrandbits(1) << 31) | (exp_b << 23) | rng.getrandbits(23)
        exact = float_from_fp32(a) + float_from_fp32(b)
        if exact != 0 and abs(exact) < 2.0 ** -126:
            continue
        assert add32(a, b) == fp32_from_float(exact), (hex(a), hex(b))
        checked += 1


def test_add32_matches_fractions_over_full_range():
    rng = random.Random(15)
    for _ in range(20000):
        a = random_fp32(rng)
        near = min(254, max(1, ((a >> 23) & 0xFF) + rng.randint(-30, 30)))
        b = random_fp32(rng, near, near) if rng.getrandbits(1) else random_fp32(rng)
        assert add32(a, b) == reference_round(value32(a) + value32(b)), (hex(a), hex(b))


def test_add32_cancellation_and_flush():
    rng = random.Random(16)
    for _ in range(2000):
        a = random_fp32(rng)
        assert add32(a, a ^ 1 << 31) == 0
        assert sub32(a, a) == 0
    assert add32(0x00C00000, 0x80800000) == 0                 # 2^-127 flushes
    assert add32(0x80C00000, 0x00800000) == NEG_ZERO


@pytest.mark.parametrize("a, b, expected", [
    (QUIET_NAN, ONE, FP32_NAN),
    (FP32_POS_INF, SIGNALING_NAN, FP32_NAN),
    (FP32_POS_INF, FP32_NEG_INF, FP32_NAN),
    (FP32_POS_INF, FP32_POS_INF, FP32_POS_INF),
    (FP32_NEG_INF, MAX_FINITE, FP32_NEG_INF),
    (0, 0, 0),
    (0, NEG_ZERO, 0),
    (NEG_ZERO, NEG_ZERO, NEG_ZERO),
    (NEG_SUBNORMAL, NEG_ZERO, NEG_ZERO),           # both read as -0
    (SUBNORMAL, NEG_ZERO, 0),
    (NEG_ZERO, 0xBF800000, 0xBF800000),
    (SUBNORMAL, ONE, ONE),
    (0xC0400000, 0x40400000, 0),                   # -3 + 3
    (MAX_FINITE, 0x73000000, FP32_POS_INF),        # half an ulp at the top, tie to even rounds up
    (MAX_FINITE, 0x72800000, MAX_FINITE),
    (ONE, 0x33800000, ONE),                        # 1 + 2^-24, tie to even
    (0x3F800001, 0x33800000, 0x3F800002),
])
def test_add32_special_values(a, b, expected):
    assert add32(a, b) == expected
    assert add32(b, a) == expected


def test_sub32_flips_the_sign():
    assert sub32(ONE, ONE) == 0
    assert sub32(NEG_ZERO, 0) == NEG_ZERO
    assert sub32(0, 0) == 0
    assert sub32(FP32_POS_INF, FP32_POS_INF) == FP32_NAN
    assert sub32(FP32_POS_INF, FP32_NEG_INF) == FP32_POS_INF
    assert sub32(ONE, TWO) == 0xBF800000
    assert sub32(QUIET_NAN, ONE) == FP32_NAN


# mulbf and bf16

def test_mulbf_matches_float_and_fractions():
    rng = random.Random(17)
    for _ in range(20000):
        a = random_bf16(rng)
        b = random_bf16(rng)
        exact = value16(a) * value16(b)
        expected = reference_round(exact, (a ^ b) >> 15)
        assert mulbf(a, b) == expected
        if 2.0 ** -126 <= abs(exact) < 2.0 ** 128:
            assert mulbf(a, b) == fp32_from_float(float(exact))


@pytest.mark.parametrize("a, b, expected", [
    (0x7FC1, 0x3F80, FP32_NAN),
    (0xFF81, 0x0000, FP32_NAN),
    (0x7F80, 0x8000, FP32_NAN),
    (0x7F80, 0x0001, FP32_NAN),                    # subnormal is read as zero
    (0x7F80, 0xBF80, FP32_NEG_INF),
    (0x8000, 0x3F80, NEG_ZERO),
    (0x8000, 0xBF80, 0),
    (0x807F, 0x7F00, NEG_ZERO),
    (0x7F00, 0x4000, FP32_POS_INF),                # 2^127 * 2
    (0x7F7F, 0x7F7F, FP32_POS_INF),
    (0x2000, 0x1F80, 0),                           # 2^-63 * 2^-64 flushes
    (0x2000, 0x2000, MIN_NORMAL),                  # 2^-63 * 2^-63
    (0x3FC0, 0x3FC0, 0x40100000),                  # 1.5 * 1.5
])
def test_mulbf_special_values(a, b, expected):
    assert mulbf(a, b) == expected
    assert mulbf(b, a) == expected


def test_bf16_matches_fractions():
    rng = random.Random(18)
    for _ in range(20000):
        x = random_fp32(rng)
        value = value32(x)
        exponent = ((x >> 23) & 0xFF) - 127
        unit = Fraction(2) ** (exponent - 7)
        rounded = round(value / unit) * unit
        sign = x >> 31
        if abs(rounded) >= Fraction(2) ** 128:
            expected = (sign << 15) | 0x7F80
        else:
            expected = reference_round(rounded) >> 16
        assert bf16(x) == expected, hex(x)


@pytest.mark.parametrize("x, expected", [
    (QUIET_NAN, BF16_NAN),
    (SIGNALING_NAN, BF16_NAN),
    (FP32_POS_INF, 0x7F80),
    (FP32_NEG_INF, 0xFF80),
    (0, 0x0000),
    (NEG_ZERO, 0x8000),
    (ONE, 0x3F80),
    (0x3F808000, 0x3F80),                          # tie, even kept
    (0x3F818000, 0x3F82),                          # tie, odd rounds up
    (0x3F808001, 0x3F81),
    (0xBF80FFFF, 0xBF81),
    (0x7F7F7FFF, 0x7F7F),
    (0x7F7F8000, 0x7F80),                          # rounds to infinity
    (0xFF7FFFFF, 0xFF80),
])
def test_bf16_special_values(x, expected):
    assert bf16(x) == expected


# exp2

def test_exp2_table_against_decimal():
    getcontext().prec = 60
    assert len(EXP2_TABLE) == 65
    for i, entry in enumerate(EXP2_TABLE):
        exact = Decimal(2) ** (Decimal(i) / 64) * (1 << 23)
        assert abs(Decimal(entry) - exact) < Decimal("0.5"), i
    assert EXP2_TABLE[0] == 0x800000 and EXP2_TABLE[64] == 0x1000000
    assert all(b > a for a, b in zip(EXP2_TABLE, EXP2_TABLE[1:]))


def test_exp2_error_bound():
    # interpolation error (ln2 / 64)^2 / 8, plus truncation and table rounding
    bound = (math.log(2) / 64) ** 2 / 8 + 2.0 ** -23 + 2.0 ** -24
    rng = random.Random(19)
    for _ in range(50000):
        x = fp32_from_float(rng.uniform(-125.5, 127.9))
        ratio = float_from_fp32(exp2_fp32(x)) / 2.0 ** float_from_fp32(x)
        assert abs(ratio - 1) <= bound, hex(x)


def test_exp2_monotonic():
    rng = random.Random(20)
    points = sorted(float_from_fp32(fp32_from_float(rng.uniform(-130, 130))) for _ in range(20000))
    # every FP32 value around interval and exponent boundaries
    for centre in (-1.0, 1.0 / 64, 63.0 / 64, 1.0, -1.0 / 64, -126.0, -127.0, 127.0, 128.0, -128.0):
        bits = fp32_from_float(centre)
        points.extend(float_from_fp32(bits + step) for step in range(-40, 41))
    points.sort()
    results = [float_from_fp32(exp2_fp32(fp32_from_float(x))) for x in points]
    assert all(b >= a for a, b in zip(results, results[1:]))


@pytest.mark.parametrize("x, expected", [
    (QUIET_NAN, FP32_NAN),
    (FP32_POS_INF, FP32_POS_INF),
    (FP32_NEG_INF, 0),
    (0, ONE),
    (NEG_ZERO, ONE),
    (SUBNORMAL, ONE),
    (ONE, TWO),
    (0xBF800000, HALF),
    (0x3F000000, 0x3FB504F3),                      # 2^0.5, m = T[32] exactly
    (0x43000000, FP32_POS_INF),                    # 128
    (0x42FFFFFF, 0x7F7FFFA7),                      # just below 128
    (0xC3000000, 0),                               # -128
    (0xC2FFFFFF, 0),                               # n = -128
    (0xC2FE0000, 0),                               # -127, n + 127 = 0
    (0xC2FC0000, MIN_NORMAL),                      # -126
    (0xC2FC0001, 0),                               # just below -126
    (0xB4000000, 0x3F7FFFFE),                      # -2^-23, i = 63 and r at its top, slope above 2^17
    (0xB0800000, 0x3F7FFFFE),                      # -2^-30, F = -1 by the floor
    (0x4B000000, FP32_POS_INF),                    # 2^23
    (0xCB000000, 0),
])
def test_exp2_special_values(x, expected):
    assert exp2_fp32(x) == expected


def test_exp2_integers():
    for n in range(-126, 128):
        assert exp2_fp32(fp32_from_float(float(n))) == (n + 127) << 23


# dot accumulator

def bf16_of(x):
    return bf16(fp32_from_float(x))


def test_dot_integers_are_exact():
    # products of integers below 256 are integers, and no alignment drops a bit
    rng = random.Random(21)
    for _ in range(300):
        row = [rng.randint(-255, 255) for _ in range(64)]
        key = [rng.randint(-255, 255) for _ in range(64)]
        expected = reference_round(Fraction(sum(a * b for a, b in zip(row, key))))
        for lanes in (1, 2, 4):
            assert dot_accumulate([bf16_of(a) for a in row], [bf16_of(b) for b in key], lanes) == expected


def test_dot_error_bound():
    # every floor shift loses less than one unit of the final window, 128 of them at two lanes
    rng = random.Random(22)
    for _ in range(300):
        row = [random_bf16(rng, 100, 150) for _ in range(64)]
        key = [random_bf16(rng, 100, 150) for _ in range(64)]
        exact = sum(value16(a) * value16(b) for a, b in zip(row, key))
        trace = []
        result = dot_accumulate(row, key, 2, trace)
        unit = Fraction(2) ** (trace[-1][3] - 285)
        if result == 0:
            assert abs(exact) <= 128 * unit
            continue
        exponent = ((result >> 23) & 0xFF) - 127
        assert abs(value32(result) - exact) <= 128 * unit + Fraction(2) ** (exponent - 24)


def test_dot_order_changes_truncation():
    # the two 2^-64 terms are truncated once when they share a cycle and twice when they do not
    row = [0x3F80, 0x3380, 0x2F80, 0x2F80] + [0] * 60
    key = [0x3F80] * 4 + [0] * 60
    assert dot_accumulate(row, key, 1) == ONE
    assert dot_accumulate(row, key, 2) == 0x3F800001
    assert dot_accumulate(row, key, 4) == ONE


@pytest.mark.parametrize("row_values, expected, trace_a", [
    # in the lane sum, -2^-40 beside 1.0 becomes -1
    ([0x3F80, 0x3400, 0x2F80, 0x2F80, 0x3F80, 0xAB80], TWO,
     [(1 << 31) + (1 << 8), (1 << 31) + (1 << 8) + 1, (1 << 32) + (1 << 8)]),
    # in the shift of G, a cycle holding only -2^-40 becomes -1
    ([0x3F80, 0x3380, 0x2F80, 0x2F80, 0xAB80, 0x0000], ONE,
     [(1 << 31) + (1 << 7), (1 << 31) + (1 << 7) + 1, (1 << 31) + (1 << 7)]),
    # in the shift of A, an earlier -2^-40 becomes -1
    ([0xAB80, 0x0000, 0x3F80, 0x3380, 0x2F80, 0x2F80], ONE,
     [-(1 << 31), (1 << 31) + (1 << 7) - 1, (1 << 31) + (1 << 7)]),
])
def test_dot_negative_terms_truncate_down(row_values, expected, trace_a):
    # each case ends on a rounding tie that a truncation toward zero would push up
    row = row_values + [0] * (64 - len(row_values))
    key = [0x3F80] * 6 + [0] * 58
    trace = []
    assert dot_accumulate(row, key, 2, trace) == expected
    assert [a for _, _, a, _ in trace[:3]] == trace_a


@pytest.mark.parametrize("row_values, key_values, expected", [
    ([0x7FC1], [0x3F80], FP32_NAN),
    ([0x7F80], [0x0000], FP32_NAN),
    ([0x7F80], [0x0001], FP32_NAN),
    ([0x7F80, 0x7F80], [0x3F80, 0xBF80], FP32_NAN),
    ([0x7F80, 0x3F80], [0xBF80, 0x7F00], FP32_NEG_INF),
    ([0xFF80, 0xFF80], [0xBF80, 0xBF80], FP32_POS_INF),
    ([0x3F80, 0x3F80], [0x3F80, 0xBF80], 0),
    ([0x8000, 0x3F80], [0x3F80, 0x8000], 0),
    ([0x0001, 0x3F80], [0x7F00, 0x3F80], ONE),
    ([0x7F00, 0x7F00], [0x4000, 0x4000], FP32_POS_INF),
    ([0x1F80], [0x1F80], 0),
    ([0x9F80, 0x2000], [0x1F80, 0x2000], 0),          # 0.75 * 2^-126 flushes
    ([0x2000, 0x2000], [0x2000, 0x2000], 0x01000000),
])
def test_dot_special_values(row_values, key_values, expected):
    row = row_values + [0] * (64 - len(row_values))
    key = key_values + [0] * (64 - len(key_values))
    for lanes in (1, 2, 4):
        assert dot_accumulate(row, key, lanes) == expected


# tail and update

def test_tail_worked_example():
    step = tail(fp32_from_float(8.0), fp32_from_float(3.0), ONE, ONE, fp32_from_float(0.125))
    assert step.scaled == ONE
    assert step.x == 0
    assert step.p == ONE
    assert step.diff == TWO
    assert step.ds == TWO
    assert step.p16 == 0x3F80
    assert step.ds16 == 0x4000


def test_tail_special_values():
    assert tail(FP32_POS_INF, ONE, ONE, ONE, ONE).p == FP32_POS_INF
    assert tail(FP32_NEG_INF, ONE, ONE, 0, ONE).ds == 0
    assert tail(FP32_NEG_INF, ONE, ONE, TWO, ONE).ds == NEG_ZERO
    assert tail(FP32_NAN, ONE, ONE, ONE, ONE).ds16 == BF16_NAN
    assert tail(ONE, ONE, FP32_POS_INF, ONE, ONE).p == 0
    assert tail(FP32_POS_INF, ONE, FP32_POS_INF, ONE, ONE).p == FP32_NAN
    assert tail(0, ONE, ONE, ONE, ONE).ds == 0
    assert tail(0, fp32_from_float(7.0), 0xC2FE0000, ONE, ONE).p16 == 0x7F00


def test_update_first_product_goes_through_the_adder():
    dq, dk, dv = update_element(0, 0x3F80, 0x3F80, 0x8000, 0x8000, 0x8000)
    assert (dq, dk, dv) == (0, NEG_ZERO, NEG_ZERO)
    dq, _, _ = update_element(dq, 0xBF80, 0x3F80, 0x0000, 0, 0)
    assert dq == 0
    dq, _, _ = update_element(0x00800000, 0xBFC0, 0x3F80, 0x0080, 0, 0)
    assert dq == NEG_ZERO


# tree adder

def test_tree_integers_are_exact():
    rng = random.Random(23)
    for _ in range(2000):
        values = [rng.randint(-(1 << 20), 1 << 20) for _ in range(8)]
        assert tree_sum([fp32_from_float(float(v)) for v in values]) == reference_round(Fraction(sum(values)))


def test_tree_error_bound():
    rng = random.Random(24)
    for _ in range(5000):
        values = [random_fp32(rng, 100, 140) for _ in range(8)]
        exact = sum(value32(v) for v in values)
        top = max((v >> 23) & 0xFF for v in values)
        unit = Fraction(2) ** (top - 154)
        result = tree_sum(values)
        error = abs(value32(result) - exact)
        if result:
            exponent = ((result >> 23) & 0xFF) - 127
            assert error <= 8 * unit + Fraction(2) ** (exponent - 24)
        else:
            assert error <= 8 * unit


@pytest.mark.parametrize("values, expected", [
    ([QUIET_NAN] + [ONE] * 7, FP32_NAN),
    ([FP32_POS_INF, FP32_NEG_INF] + [0] * 6, FP32_NAN),
    ([FP32_POS_INF, MAX_FINITE | 1 << 31] + [0] * 6, FP32_POS_INF),
    ([FP32_NEG_INF] * 8, FP32_NEG_INF),
    ([NEG_ZERO] * 8, 0),
    ([ONE, 0xBF800000] + [NEG_ZERO] * 6, 0),
    ([SUBNORMAL] * 8, 0),
    ([MAX_FINITE, MAX_FINITE] + [0] * 6, FP32_POS_INF),
    ([0x00800000, 0x80C00000] + [0] * 6, NEG_ZERO),
    ([0x00C00000, 0x80800000] + [0] * 6, 0),
    ([ONE] * 8, 0x41000000),
    ([0x4B800000, ONE] + [0] * 6, 0x4B800000),     # 2^24 + 1, tie to even
    ([0x4B800000, ONE, ONE] + [0] * 5, 0x4B800001),
    # -0.0625 aligns to -1, which undoes the 0.125 above the tie, so the exact 2^24 + 2 is missed
    ([0x4B800000, ONE, 0x3E000000, 0xBD800000] + [0] * 4, 0x4B800000),
])
def test_tree_special_values(values, expected):
    assert tree_sum(values) == expected
    assert tree_sum(values[::-1]) == expected


# job model

def test_input_framing_positions():
    k = [[(j << 8 | e) & 0x7FFF for e in range(64)] for j in range(32)]
    v = [[(j << 8 | e | 0x40) & 0x7FFF for e in range(64)] for j in range(32)]
    q = [[(r << 8 | e | 0x2000) for e in range(64)] for r in range(8)]
    do = [[(r << 8 | e | 0x3000) for e in range(64)] for r in range(8)]
    block = Block(q=q, do=do, lse=[0x10000000 + r for r in range(8)], d=[0x20000000 + r for r in range(8)])
    beats = input_beats(Job(scale=ONE, chunks=[Chunk(k=k, v=v, blocks=[block])]))
    assert len(beats) == 256 + 66
    assert unpack(beats[8 * 5 + 3], 16, 16) == k[5][24:32] + v[5][24:32]
    assert unpack(beats[256 + 8 * 2 + 1], 16, 16) == q[2][16:32]
    assert unpack(beats[256 + 8 * 2 + 4 + 3], 16, 16) == do[2][48:64]
    assert unpack(beats[256 + 64], 32, 8) == [0x10000000, 0x20000000, 0x10000001, 0x20000001,
                                              0x10000002, 0x20000002, 0x10000003, 0x20000003]
    assert unpack(beats[256 + 65], 32, 2) == [0x10000004, 0x20000004]


def test_output_framing_and_accumulation():
    # one nonzero product per row and key, so every output can be worked out by hand
    rng = random.Random(25)
    k = [[0] * 64 for _ in range(32)]
    v = [[0] * 64 for _ in range(32)]
    blocks = []
    for _ in range(2):
        q = [[0] * 64 for _ in range(8)]
        do = [[0] * 64 for _ in range(8)]
        blocks.append(Block(q=q, do=do, lse=[0] * 8, d=[fp32_from_float(-1.0)] * 8))
    for e in range(64):
        blocks[0].q[e % 8][e] = 0x3F80
        blocks[1].q[e % 8][e] = 0x4000
        blocks[0].do[e % 8][e] = 0x3F80
        blocks[1].do[e % 8][e] = 0x3F80
    for j in range(32):
        k[j][rng.randrange(64)] = 0x3F80
    job = Job(scale=0, chunks=[Chunk(k=k, v=v, blocks=blocks)])
    result = run_job(job)
    assert len(result.output) == 2 * 64 + 512

    # P = 1 and dS = 1 everywhere, so dV = 2 and dK = 1 + 2 = 3 on every element
    drain = result.output[128:]
    for j in range(32):
        assert all(x == fp32_from_float(3.0) for b in range(8) for x in unpack(drain[16 * j + b], 32, 8))
        assert all(x == TWO for b in range(8) for x in unpack(drain[16 * j + 8 + b], 32, 8))

    # dQ[r][e] counts the keys with k[e] = 1
    for index in range(2):
        for r in range(8):
            for b in range(8):
                beat = unpack(result.output[64 * index + 8 * r + b], 32, 8)
                counts = [sum(k[j][8 * b + i] == 0x3F80 for j in range(32)) for i in range(8)]
                assert beat == [fp32_from_float(float(c)) for c in counts]


# generated cases

def test_cases_are_regenerated_identically(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    committed = ROOT / "tests" / "cases"
    names = sorted(p.name for p in tmp_path.iterdir())
    assert names == sorted(p.name for p in committed.iterdir() if p.is_dir())
    for name in names:
        for file in ("cfg.hex", "in.hex", "out.hex"):
            assert filecmp.cmp(tmp_path / name / file, committed / name / file, shallow=False), (name, file)
