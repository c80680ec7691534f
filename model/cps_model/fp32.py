# ============================================================================
# fp32.py : FP32 multiply, three-term sum and reciprocal
# ============================================================================

import struct

CANONICAL_NAN = 0x7FC00000
MASK32 = 0xFFFFFFFF


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & MASK32))[0]


def fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def is_special(bits):
    return ((bits >> 23) & 0xFF) == 0xFF


def is_zero(bits):
    return ((bits >> 23) & 0xFF) == 0


def significand(bits):
    return (bits & 0x7FFFFF) | 0x800000


def negate(bits):
    return (bits ^ 0x80000000) & MASK32


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | (fraction & 0x7FFFFF)


def zero(sign):
    return sign << 31


def infinity(sign):
    return pack(sign, 0xFF, 0)


def round_pack(sign, exponent, sig, guard, sticky):
    # sig holds 24 bits with its leading one at bit 23
    if guard and (sticky or (sig & 1)):
        sig += 1
        if sig >> 24:
            sig >>= 1
            exponent += 1

    if exponent < 1:
        return zero(sign)
    if exponent > 254:
        return infinity(sign)
    return pack(sign, exponent, sig)


# ----------------------------------------------------------------------------
# Multiply
# ----------------------------------------------------------------------------

def fmul(x, y):
    x_s, x_e, _ = fields(x)
    y_s, y_e, _ = fields(y)
    sign = x_s ^ y_s

    if x_e == 0xFF or y_e == 0xFF:
        return CANONICAL_NAN
    if x_e == 0 or y_e == 0:
        return zero(sign)

    product = significand(x) * significand(y)
    if product >> 47:
        sig = product >> 24
        guard = (product >> 23) & 1
        sticky = int((product & ((1 << 23) - 1)) != 0)
        exponent = x_e + y_e - 126
    else:
        sig = product >> 23
        guard = (product >> 22) & 1
        sticky = int((product & ((1 << 22) - 1)) != 0)
        exponent = x_e + y_e - 127

    return round_pack(sign, exponent, sig, guard, sticky)


# ----------------------------------------------------------------------------
# Three-term sum
# ----------------------------------------------------------------------------

GUARD_BITS = 8


def sum3(a1, k1, a2, k2, c, n, s):
    if is_special(a1) or is_special(a2) or is_special(c):
        return CANONICAL_NAN

    # terms as (sign, magnitude, top exponent)
    terms = []
    for a, k in ((a1, k1), (a2, k2)):
        if is_zero(a) or k == 0:
            continue
        sign, exponent, _ = fields(a)
        terms.append((sign, significand(a) * k, exponent - 127 + n - s))
    if not is_zero(c):
        sign, exponent, _ = fields(c)
        terms.append((sign, significand(c) << n, exponent - 127))

    if not terms:
        return 0
    top = max(term[2] for term in terms)

    # align, dropping shifted-out bits
    total = 0
    for sign, magnitude, exponent in terms:
        shift = top - exponent
        if shift >= 24 + n + GUARD_BITS:
            continue
        aligned = (magnitude << GUARD_BITS) >> shift
        total += -aligned if sign else aligned

    if total == 0:
        return 0
    sign = int(total < 0)
    magnitude = abs(total)

    # normalize
    p = magnitude.bit_length() - 1
    if p >= 24:
        sig = magnitude >> (p - 23)
        guard = (magnitude >> (p - 24)) & 1
        sticky = int((magnitude & ((1 << (p - 24)) - 1)) != 0)
    else:
        sig = magnitude << (23 - p)
        guard = 0
        sticky = 0

    exponent = top - 23 - n - GUARD_BITS + p + 127
    return round_pack(sign, exponent, sig, guard, sticky)


# ----------------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------------

SEED_TABLE = tuple((2 * 131072 + (257 + 2 * k)) // (2 * (257 + 2 * k))
                   for k in range(128))


def recip_steps(sig):
    """Integer steps on a 24-bit significand; returns y2 (1/m, 30 fraction bits)."""
    seed = SEED_TABLE[(sig >> 16) & 0x7F]

    m1 = sig >> 8
    d1 = (1 << 24) - m1 * seed
    y1 = (seed << 9) + ((seed * d1) >> 15)

    d2 = (1 << 41) - sig * y1
    return (y1 << 12) + ((y1 * d2) >> 29)


def recip(x):
    sign, exponent, _ = fields(x)
    if exponent == 0xFF:
        return CANONICAL_NAN
    if exponent == 0:
        return infinity(sign)

    y2 = recip_steps(significand(x))
    if y2 >> 30:
        sig = (y2 >> 7) & 0xFFFFFF
        guard = (y2 >> 6) & 1
        sticky = int((y2 & 0x3F) != 0)
        result_exponent = 254 - exponent
    else:
        sig = (y2 >> 6) & 0xFFFFFF
        guard = (y2 >> 5) & 1
        sticky = int((y2 & 0x1F) != 0)
        result_exponent = 253 - exponent

    return round_pack(sign, result_exponent, sig, guard, sticky)
