"""Binary32 arithmetic of the fit tile.

The FMA is exact in Python integers and rounds once. A double-precision
product rounds twice and can differ in the last bit. Comparisons do not flush
subnormal operands, the FMA and the reciprocal seed do.
"""

import struct
from fractions import Fraction
from math import floor

QNAN = 0x7FC00000
PINF = 0x7F800000
NINF = 0xFF800000
ONE = 0x3F800000
TWO = 0x40000000
HALF = 0x3F000000
SIGN = 0x80000000
ABS = 0x7FFFFFFF


def exponent(x):
    return (x >> 23) & 0xFF


def mantissa(x):
    return x & 0x7FFFFF


def is_nan(x):
    return exponent(x) == 0xFF and mantissa(x) != 0


def is_inf(x):
    return (x & ABS) == PINF


def is_zero(x):
    return (x & ABS) == 0


def is_finite(x):
    return exponent(x) != 0xFF


def flush(x):
    if exponent(x) == 0:
        return x & SIGN
    return x


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(x):
    return struct.unpack("<f", struct.pack("<I", x & 0xFFFFFFFF))[0]


def to_fraction(x):
    """Exact value of a finite encoding (subnormals kept)."""
    e = exponent(x)
    m = mantissa(x)
    if e == 0xFF:
        raise ValueError("not finite: %08x" % x)
    if e == 0:
        value = Fraction(m, 1 << 149)
    else:
        value = Fraction(m | 0x800000) * Fraction(2) ** (e - 150)
    return -value if x & SIGN else value


def round_to_binary32(sign, magnitude, scale):
    """Round sign * magnitude * 2^scale (magnitude > 0) to 24 bits, nearest even.

    The exponent is unbounded while rounding; the result then overflows to
    infinity at 2^128 and flushes to a zero of the same sign below 2^-126.
    """
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
        scale += shift
    else:
        kept = magnitude << (24 - length)
        scale -= 24 - length

    # kept * 2^scale with kept in [2^23, 2^24): biased exponent is scale + 150
    biased = scale + 150
    if biased >= 0xFF:
        return (sign << 31) | PINF
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def fma(a, b, c, neg_prod=False, neg_addend=False):
    a = flush(a)
    b = flush(b)
    c = flush(c)

    # special operands
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN
    sign_p = ((a ^ b) >> 31) ^ int(bool(neg_prod))
    sign_c = (c >> 31) ^ int(bool(neg_addend))
    if (is_inf(a) and is_zero(b)) or (is_inf(b) and is_zero(a)):
        return QNAN
    prod_inf = is_inf(a) or is_inf(b)
    if prod_inf and is_inf(c) and sign_p != sign_c:
        return QNAN
    if prod_inf:
        return (sign_p << 31) | PINF
    if is_inf(c):
        return (sign_c << 31) | PINF

    # exact product and addend as signed integers
    prod = 0
    prod_scale = 0
    if not (is_zero(a) or is_zero(b)):
        prod = (mantissa(a) | 0x800000) * (mantissa(b) | 0x800000)
        prod_scale = exponent(a) + exponent(b) - 300
        if sign_p:
            prod = -prod
    addend = 0
    addend_scale = 0
    if not is_zero(c):
        addend = mantissa(c) | 0x800000
        addend_scale = exponent(c) - 150
        if sign_c:
            addend = -addend

    # exact sum
    if prod == 0 and addend == 0:
        return SIGN if (sign_p and sign_c) else 0
    if prod == 0:
        total, scale = addend, addend_scale
    elif addend == 0:
        total, scale = prod, prod_scale
    else:
        scale = min(prod_scale, addend_scale)
        total = (prod << (prod_scale - scale)) + (addend << (addend_scale - scale))
    if total == 0:
        return 0

    return round_to_binary32(1 if total < 0 else 0, abs(total), scale)


def fma_double(a, b, c):
    """Reference only: a*b+c rounded to double, then to single (rounds twice)."""
    exact = to_fraction(flush(a)) * to_fraction(flush(b)) + to_fraction(flush(c))
    return from_float(float(exact))


def rcp_table_entry(index):
    value = 256 * (Fraction(512, 257 + 2 * index) - 1) + Fraction(1, 2)
    return min(255, floor(value))


RCP_TABLE = tuple(rcp_table_entry(i) for i in range(128))


def rcp_seed(a):
    a = flush(a)
    sign = a & SIGN
    if is_nan(a):
        return QNAN
    if is_zero(a):
        return sign | PINF
    if is_inf(a):
        return sign
    biased = 253 - exponent(a)
    if biased <= 0:
        return sign
    return sign | (biased << 23) | (RCP_TABLE[(a >> 16) & 0x7F] << 15)


def order_key(x):
    if x & SIGN:
        return -(x & ABS)
    return x & ABS


def cmple(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return order_key(a) <= order_key(b)
