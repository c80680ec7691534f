# ============================================================================
# test_fp32.py : directed and exhaustive checks of the FP32 functions
# ============================================================================

import random
from fractions import Fraction

import numpy as np

from cps_model.fp32 import (CANONICAL_NAN, SEED_TABLE, fmul, from_float,
                            negate, recip, recip_steps, sum3, to_float)

ONE = 0x3F800000
TWO = 0x40000000
PLUS_INF = 0x7F800000
MINUS_INF = 0xFF800000
QUIET_NAN = 0x7FC00001
DENORMAL = 0x00000123
MAX_NORMAL = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


def exact_value(bits):
    sign = -1 if bits >> 31 else 1
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    sig = (bits & 0x7FFFFF) | 0x800000
    return sign * Fraction(sig) * Fraction(2) ** (exponent - 150)


def round_exact(value):
    # correctly rounded FP32 of an exact rational, normal range only
    if value == 0:
        return 0
    sign = int(value < 0)
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    sig = int(scaled)
    rest = scaled - sig
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and sig & 1):
        sig += 1
    if sig >> 24:
        sig >>= 1
        exponent += 1
    return (sign << 31) | ((exponent + 127) << 23) | (sig & 0x7FFFFF)


def random_normal(rng, low=100, high=154):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


# ----------------------------------------------------------------------------
# Multiply
# ----------------------------------------------------------------------------

def test_fmul_specials():
    assert fmul(PLUS_INF, ONE) == CANONICAL_NAN
    assert fmul(ONE, QUIET_NAN) == CANONICAL_NAN
    assert fmul(PLUS_INF, 0) == CANONICAL_NAN
    assert fmul(0x7F812345, 0) == CANONICAL_NAN


def test_fmul_zeros_and_flush():
    assert fmul(0, ONE) == 0
    assert fmul(0x80000000, ONE) == 0x80000000
    assert fmul(DENORMAL, ONE) == 0
    assert fmul(DENORMAL | 0x80000000, ONE) == 0x80000000
    assert fmul(negate(ONE), 0) == 0x80000000


def test_fmul_range():
    assert fmul(MAX_NORMAL, TWO) == PLUS_INF
    assert fmul(negate(MAX_NORMAL), TWO) == MINUS_INF
    assert fmul(MIN_NORMAL, 0x3F000000) == 0
    assert fmul(negate(MIN_NORMAL), 0x3F000000) == 0x80000000
    assert fmul(MIN_NORMAL, ONE) == MIN_NORMAL
    # 0x007FFFFF * (1 + 2^-23) rounds up into the normal range
    assert fmul(0x00FFFFFF, 0x3F000001) == MIN_NORMAL


def test_fmul_matches_ieee():
    rng = random.Random(1)
    for _ in range(20000):
        a = random_normal(rng)
        b = random_normal(rng)
        expected = np.float32(to_float(a)) * np.float32(to_float(b))
        assert fmul(a, b) == int(np.float32(expected).view(np.uint32)), (hex(a), hex(b))


def test_fmul_ties_to_even():
    # (1 + 2^-12)^2 = 1 + 2^-11 + 2^-24: exactly half an ulp above 1 + 2^-11
    x = ONE | (1 << 11)
    assert fmul(x, x) == ONE | (1 << 12)
    # (1 + 3 * 2^-12)(1 + 2^-12) = 1 + 2^-10 + 1.5 ulp, a tie that rounds up to even
    assert fmul(ONE | (3 << 11), x) == ONE | (1 << 13) | 2
    # (1 + 2^-12)(1 + 2^-11) = 1 + 1.5 * 2^-11 + 2^-23 exactly, no rounding
    assert fmul(x, ONE | (1 << 12)) == ONE | (3 << 11) | 1


# ----------------------------------------------------------------------------
# Three-term sum
# ----------------------------------------------------------------------------

def test_sum3_specials():
    assert sum3(PLUS_INF, 1, ONE, 1, ONE, 12, 0) == CANONICAL_NAN
    assert sum3(ONE, 0, QUIET_NAN, 0, 0, 12, 0) == CANONICAL_NAN
    assert sum3(ONE, 1, ONE, 1, MINUS_INF, 7, 4) == CANONICAL_NAN


def test_sum3_zero_results():
    assert sum3(0, 5, 0x80000000, 5, 0x80000000, 12, 0) == 0
    assert sum3(ONE, 0, ONE, 0, 0, 12, 0) == 0
    assert sum3(ONE, 2, negate(TWO), 1, 0, 12, 0) == 0
    assert sum3(DENORMAL, 7, 0, 1, DENORMAL, 7, 4) == 0


def test_sum3_small_values():
    assert sum3(ONE, 3, TWO, 5, ONE, 12, 0) == from_float(14.0)
    assert sum3(ONE, 8, ONE, 24, from_float(0.5), 7, 4) == from_float(2.5)
    assert sum3(from_float(1.5), 3, from_float(-2.0), 5, from_float(0.25), 12, 0) == from_float(-5.25)
    assert sum3(from_float(0.75), 4, negate(from_float(0.75)), 4, 0, 3, 0) == 0


def test_sum3_exact_when_nothing_drops():
    # with close exponents no bit leaves the window, so the result is correctly rounded
    rng = random.Random(2)
    for n, s in ((12, 0), (7, 4), (3, 0)):
        for _ in range(4000):
            e = rng.randint(110, 140)
            a1 = random_normal(rng, e - 2, e + 2)
            a2 = random_normal(rng, e - 2, e + 2)
            c = random_normal(rng, e + n - s - 2, e + n - s)
            k1 = rng.randint(1 << (n - 1), (1 << n) - 1)
            k2 = rng.randint(1 << (n - 1), (1 << n) - 1)
            exact = (exact_value(a1) * k1 + exact_value(a2) * k2) / Fraction(2) ** s + exact_value(c)
            assert sum3(a1, k1, a2, k2, c, n, s) == round_exact(exact), (hex(a1), k1, hex(a2), k2, hex(c))


def test_sum3_dropped_bits():
    # 1 + 2^-33 loses the small term in the window, so no sticky bit remains
    tiny = from_float(2.0 ** -33)
    assert sum3(tiny, 1, 0, 0, ONE, 3, 0) == ONE
    # 1 + 2^-24 + 2^-35 is a tie once 2^-35 leaves the window, so it rounds to even
    half_ulp = from_float(2.0 ** -24)
    assert sum3(half_ulp, 1, from_float(2.0 ** -35), 1, ONE, 3, 0) == ONE
    # 2^-34 is the last bit of the window and breaks the tie
    assert sum3(half_ulp, 1, from_float(2.0 ** -34), 1, ONE, 3, 0) == ONE + 1


def test_sum3_range():
    assert sum3(MAX_NORMAL, 4095, MAX_NORMAL, 4095, 0, 12, 0) == PLUS_INF
    assert sum3(negate(MAX_NORMAL), 4095, 0, 0, 0, 12, 0) == MINUS_INF
    assert sum3(MIN_NORMAL, 1, 0, 0, 0, 7, 4) == 0
    assert sum3(negate(MIN_NORMAL), 1, 0, 0, 0, 7, 4) == 0x80000000


# ----------------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------------

def test_seed_table():
    assert SEED_TABLE[0] == 510
    assert SEED_TABLE[127] == 257
    for k, seed in enumerate(SEED_TABLE):
        assert abs(Fraction(131072, 257 + 2 * k) - seed) < Fraction(1, 2)


def test_recip_specials():
    assert recip(PLUS_INF) == CANONICAL_NAN
    assert recip(QUIET_NAN) == CANONICAL_NAN
    assert recip(0) == PLUS_INF
    assert recip(0x80000000) == MINUS_INF
    assert recip(DENORMAL) == PLUS_INF
    assert recip(0x80000001) == MINUS_INF


def test_recip_directed():
    assert recip(ONE) == ONE
    assert recip(TWO) == from_float(0.5)
    assert recip(negate(from_float(0.25))) == negate(from_float(4.0))
    assert recip(from_float(2.0 ** 126)) == MIN_NORMAL
    assert recip(from_float(2.0 ** 127)) == 0
    assert recip(from_float(-(2.0 ** 127))) == 0x80000000
    assert recip(MIN_NORMAL) == from_float(2.0 ** 126)
    assert recip(from_float(3.0)) == from_float(1.0 / 3.0)


def recip_array(sig):
    seed = np.array(SEED_TABLE, dtype=np.int64)[(sig >> 16) & 0x7F]
    m1 = sig >> 8
    d1 = (1 << 24) - m1 * seed
    y1 = (seed << 9) + ((seed * d1) >> 15)
    d2 = (1 << 41) - sig * y1
    y2 = (y1 << 12) + ((y1 * d2) >> 29)
    return d1, y1, d2, y2


def test_recip_exhaustive():
    sig = np.arange(1 << 23, 1 << 24, dtype=np.int64)
    d1, y1, d2, y2 = recip_array(sig)

    # stated widths
    assert d1.min() >= -(1 << 17) and d1.max() < (1 << 17)
    assert y1.min() >= 0 and y1.max() < (1 << 18)
    assert d2.min() >= -(1 << 26) and d2.max() < (1 << 26)
    assert y2.min() >= 0 and y2.max() < (1 << 31)

    # round as the block does
    high = y2 >= (1 << 30)
    shift = np.where(high, 7, 6)
    kept = y2 >> shift
    guard = (y2 >> (shift - 1)) & 1
    sticky = (y2 & ((np.int64(1) << (shift - 1)) - 1)) != 0
    kept = kept + (guard & (sticky | (kept & 1)))
    result = np.ldexp(kept.astype(np.float64), -np.where(high, 23, 24))

    exact = np.float64(1 << 23) / sig.astype(np.float64)
    ulp = np.where(exact >= 1.0, 2.0 ** -23, 2.0 ** -24)
    error = np.abs(result - exact) / ulp
    worst = float(error.max())
    print("reciprocal: worst error %.4f ulp over 2^23 significands" % worst)
    assert worst <= 1.0
    assert worst < 0.54

    # scalar function against the array steps
    rng = np.random.default_rng(3)
    picks = np.concatenate([np.arange(0, 1 << 23, 1 << 16), np.arange(0, 1 << 23, 1 << 16) - 1,
                            rng.integers(0, 1 << 23, 3000)])
    picks = picks[picks >= 0]
    for index in picks:
        m = int(sig[index])
        assert recip_steps(m) == int(y2[index])
        bits = (127 << 23) | (m & 0x7FFFFF)
        expected = float(result[index])
        assert to_float(recip(bits)) == expected


if __name__ == "__main__":
    import sys
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print("FAIL %s %s" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
