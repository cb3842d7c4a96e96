# IEEE binary32 arithmetic on integers

import struct

MASK32 = 0xFFFFFFFF
SIGN = 0x80000000
CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000


def is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def is_infinity(bits):
    return (bits & 0x7FFFFFFF) == 0x7F800000


def is_zero(bits):
    return (bits & 0x7FFFFFFF) == 0


def canonical(bits):
    return CANONICAL_NAN if is_nan(bits) else bits


def _unpack(bits):
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x007FFFFF
    if exponent == 0:
        return fraction, -149
    return fraction | 0x00800000, exponent - 150


def round_to_binary32(negative, magnitude, scale):
    """Round negative * magnitude * 2**scale to nearest even."""
    sign = SIGN if negative else 0
    if magnitude == 0:
        return sign

    # choose the quantum, 2**-149 for subnormals
    leading = magnitude.bit_length() - 1 + scale
    quantum = max(leading, -126) - 23
    shift = quantum - scale

    # round the significand
    if shift > 0:
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
    else:
        significand = magnitude << -shift
    if significand == 1 << 24:
        significand >>= 1
        quantum += 1

    # pack the fields
    if significand < 1 << 23:
        return sign | significand
    biased = quantum + 150
    if biased >= 255:
        return sign | POSITIVE_INFINITY
    return sign | (biased << 23) | (significand - (1 << 23))


def add(a, b):
    a &= MASK32
    b &= MASK32

    # handle NaN, infinity and zero
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_infinity(a) and is_infinity(b):
        return a if a == b else CANONICAL_NAN
    if is_infinity(a):
        return a
    if is_infinity(b):
        return b
    if is_zero(a) and is_zero(b):
        return a & b & SIGN
    if is_zero(a):
        return b
    if is_zero(b):
        return a

    # sum exactly on a common scale
    magnitude_a, scale_a = _unpack(a)
    magnitude_b, scale_b = _unpack(b)
    if a & SIGN:
        magnitude_a = -magnitude_a
    if b & SIGN:
        magnitude_b = -magnitude_b
    scale = min(scale_a, scale_b)
    total = (magnitude_a << (scale_a - scale)) + (magnitude_b << (scale_b - scale))

    # Return +0 for an exact zero of opposite signs, as round to nearest even requires.
    if total == 0:
        return 0
    return round_to_binary32(total < 0, abs(total), scale)


def order_key(bits):
    """Total order of non-NaN values with -0 below +0."""
    if bits & SIGN:
        return -(bits & 0x7FFFFFFF) - 1
    return bits


def minimum_number(a, b):
    if is_nan(a) and is_nan(b):
        return CANONICAL_NAN
    if is_nan(a):
        return b
    if is_nan(b):
        return a
    return b if order_key(b) < order_key(a) else a


def maximum_number(a, b):
    if is_nan(a) and is_nan(b):
        return CANONICAL_NAN
    if is_nan(a):
        return b
    if is_nan(b):
        return a
    return b if order_key(b) > order_key(a) else a


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & MASK32))[0]
