#!/usr/bin/env python3
"""Reference model and vector writer for the combining node and the carry unit."""

import argparse
import os
import sys

import numpy as np

FORMAT_U32 = 0
FORMAT_S32 = 1
FORMAT_F32 = 2

FUNCTION_ADD = 0
FUNCTION_MIN = 1
FUNCTION_MAX = 2
FUNCTION_AND = 3
FUNCTION_OR = 4
FUNCTION_XOR = 5

FORMAT_NAMES = {FORMAT_U32: "u32", FORMAT_S32: "s32", FORMAT_F32: "f32"}
FUNCTION_NAMES = {FUNCTION_ADD: "add", FUNCTION_MIN: "min", FUNCTION_MAX: "max",
                  FUNCTION_AND: "and", FUNCTION_OR: "or", FUNCTION_XOR: "xor"}

CANONICAL_NAN = np.uint32(0x7FC00000)

# Case groups, written into each record for the failure report
GROUP_RANDOM = 0
GROUP_SPECIAL = 1
GROUP_FLAGS = 2

# Words of one record
RECORD_WORDS = 8

F32_SPECIALS = [
    0x00000000, 0x80000000,  # signed zeros
    0x00000001, 0x80000001,  # smallest subnormals
    0x007FFFFF, 0x807FFFFF,  # largest subnormals
    0x00400000, 0x80400000,
    0x00800000, 0x80800000,  # smallest normals
    0x00800001, 0x80800001,
    0x3F800000, 0xBF800000,  # one
    0x3F800001, 0xBF7FFFFF,
    0x33800000, 0xB3800000,  # half an ulp of one
    0x4B000000, 0xCB000000,
    0x7F7FFFFF, 0xFF7FFFFF,  # largest finite
    0x7F7FFFFE, 0x7F000000,
    0x7F800000, 0xFF800000,  # infinities
    0x7FC00000, 0xFFC00000,  # quiet NaNs
    0x7F800001, 0xFF800001,  # signalling NaNs
    0x7FFFFFFF, 0x7FC00001,
]

INT_SPECIALS = [
    0x00000000, 0x00000001, 0x00000002, 0x7FFFFFFE, 0x7FFFFFFF,
    0x80000000, 0x80000001, 0xFFFFFFFE, 0xFFFFFFFF, 0x0000FFFF,
    0xFFFF0000, 0x55555555, 0xAAAAAAAA, 0x7FC00000, 0x7F800001,
]


def check_platform():
    """Stop if float32 arithmetic here is not IEEE with subnormals and RNE."""
    tiny = np.array([1], dtype=np.uint32).view(np.float32)
    twice = (tiny + tiny).view(np.uint32)[0]
    one = np.array([0x3F800000], dtype=np.uint32).view(np.float32)
    half_ulp = np.array([0x33800000], dtype=np.uint32).view(np.float32)
    tie_even = (one + half_ulp).view(np.uint32)[0]
    odd = np.array([0x3F800001], dtype=np.uint32).view(np.float32)
    tie_up = (odd + half_ulp).view(np.uint32)[0]
    if twice != 2 or tie_even != 0x3F800000 or tie_up != 0x3F800002:
        sys.exit("node_reference: float32 add here flushes subnormals or does not round to nearest even")


# Cases worked by hand: format, function, left (s, e, v), right (s, e, v), result (s, e, v)
HAND_CASES = [
    (FORMAT_F32, FUNCTION_ADD, (0, 0, 0x00000000), (0, 0, 0x80000000), (0, 0, 0x00000000)),
    (FORMAT_F32, FUNCTION_ADD, (0, 0, 0x80000000), (0, 0, 0x80000000), (0, 0, 0x80000000)),
    (FORMAT_F32, FUNCTION_ADD, (0, 0, 0x3F800000), (0, 0, 0xBF800000), (0, 0, 0x00000000)),
    (FORMAT_F32, FUNCTION_ADD, (0, 0, 0x7F800000), (0, 0, 0xFF800000), (0, 0, 0x7FC00000)),
    (FORMAT_F32, FUNCTION_ADD, (0, 0, 0x7F7FFFFF), (0, 0, 0x7F7FFFFF), (0, 0, 0x7F800000)),
    (FORMAT_F32, FUNCTION_ADD, (0, 0, 0x3F800000), (0, 0, 0x33800000), (0, 0, 0x3F800000)),
    (FORMAT_F32, FUNCTION_ADD, (0, 0, 0x00000001), (0, 0, 0x00000001), (0, 0, 0x00000002)),
    (FORMAT_F32, FUNCTION_ADD, (0, 0, 0x00800000), (0, 0, 0x807FFFFF), (0, 0, 0x00000001)),
    (FORMAT_F32, FUNCTION_MIN, (0, 0, 0x00000000), (0, 0, 0x80000000), (0, 0, 0x80000000)),
    (FORMAT_F32, FUNCTION_MAX, (0, 0, 0x80000000), (0, 0, 0x00000000), (0, 0, 0x00000000)),
    (FORMAT_F32, FUNCTION_MIN, (0, 0, 0x7F800001), (0, 0, 0x3F800000), (0, 0, 0x3F800000)),
    (FORMAT_F32, FUNCTION_MAX, (0, 0, 0xFFC00000), (0, 0, 0x7F800001), (0, 0, 0x7FC00000)),
    (FORMAT_F32, FUNCTION_ADD, (0, 0, 0xFFFFFFFF), (0, 1, 0x00000001), (0, 0, 0x7FC00000)),
    (FORMAT_F32, FUNCTION_OR, (0, 0, 0x7F800000), (0, 0, 0x00000001), (0, 0, 0x7F800001)),
    (FORMAT_S32, FUNCTION_MIN, (0, 1, 0x00000005), (0, 1, 0x00000006), (0, 1, 0x7FFFFFFF)),
    (FORMAT_U32, FUNCTION_ADD, (0, 0, 0x00000005), (1, 1, 0x00000006), (1, 1, 0x00000000)),
    (FORMAT_U32, FUNCTION_ADD, (1, 0, 0x00000005), (0, 1, 0x00000006), (1, 0, 0x00000005)),
    (FORMAT_S32, FUNCTION_MAX, (0, 0, 0xFFFFFFFF), (0, 0, 0x00000001), (0, 0, 0x00000001)),
    (FORMAT_U32, FUNCTION_MAX, (0, 0, 0xFFFFFFFF), (0, 0, 0x00000001), (0, 0, 0xFFFFFFFF)),
    (FORMAT_U32, FUNCTION_ADD, (0, 0, 0xFFFFFFFF), (0, 0, 0x00000002), (0, 0, 0x00000001)),
    (FORMAT_U32, FUNCTION_AND, (0, 1, 0x00000001), (0, 1, 0x00000002), (0, 1, 0xFFFFFFFF)),
]


def check_reference():
    """Stop if the model disagrees with a case worked by hand."""
    for format_code, function_code, left, right, expected in HAND_CASES:
        columns = [np.array([x], dtype=np.uint32) for x in (format_code, function_code) + left + right]
        got = tuple(int(part[0]) for part in combine(*columns))
        if got != expected:
            sys.exit(f"node_reference: model gives {got} for {FORMAT_NAMES[format_code]} "
                     f"{FUNCTION_NAMES[function_code]} {left} {right}, hand result {expected}")


def identity(format_code, function_code):
    value = np.zeros(format_code.shape, dtype=np.uint32)
    is_min = function_code == FUNCTION_MIN
    is_max = function_code == FUNCTION_MAX
    value = np.where(is_min & (format_code == FORMAT_U32), np.uint32(0xFFFFFFFF), value)
    value = np.where(is_min & (format_code == FORMAT_S32), np.uint32(0x7FFFFFFF), value)
    value = np.where(is_min & (format_code == FORMAT_F32), np.uint32(0x7F800000), value)
    value = np.where(is_max & (format_code == FORMAT_S32), np.uint32(0x80000000), value)
    value = np.where(is_max & (format_code == FORMAT_F32), np.uint32(0xFF800000), value)
    value = np.where(function_code == FUNCTION_AND, np.uint32(0xFFFFFFFF), value)
    return value.astype(np.uint32)


def is_nan(value):
    return ((value & 0x7F800000) == 0x7F800000) & ((value & 0x007FFFFF) != 0)


def float_key(value):
    """Unsigned key in the order of f32 values, with -0 below +0."""
    negative = (value >> 31) == 1
    return np.where(negative, ~value, value | np.uint32(0x80000000)).astype(np.uint32)


def operate(format_code, function_code, left, right):
    """a.v OP b.v for operands already screened for NaNs."""
    with np.errstate(over="ignore", invalid="ignore"):
        float_sum = (left.view(np.float32) + right.view(np.float32)).view(np.uint32)
    float_sum = np.where(is_nan(float_sum), CANONICAL_NAN, float_sum)

    left_nan = is_nan(left)
    right_nan = is_nan(right)
    left_below = float_key(left) < float_key(right)
    float_min = np.where(left_below, left, right)
    float_max = np.where(left_below, right, left)
    float_min = np.where(left_nan, right, np.where(right_nan, left, float_min))
    float_max = np.where(left_nan, right, np.where(right_nan, left, float_max))

    signed_left = left.view(np.int32)
    signed_right = right.view(np.int32)
    signed_min = np.minimum(signed_left, signed_right).view(np.uint32)
    signed_max = np.maximum(signed_left, signed_right).view(np.uint32)

    is_float = format_code == FORMAT_F32
    is_signed = format_code == FORMAT_S32
    result = np.zeros(left.shape, dtype=np.uint32)
    integer_sum = ((left.astype(np.uint64) + right.astype(np.uint64)) & 0xFFFFFFFF).astype(np.uint32)
    add_result = np.where(is_float, float_sum, integer_sum)
    min_result = np.where(is_float, float_min, np.where(is_signed, signed_min, np.minimum(left, right)))
    max_result = np.where(is_float, float_max, np.where(is_signed, signed_max, np.maximum(left, right)))
    result = np.where(function_code == FUNCTION_ADD, add_result, result)
    result = np.where(function_code == FUNCTION_MIN, min_result, result)
    result = np.where(function_code == FUNCTION_MAX, max_result, result)
    result = np.where(function_code == FUNCTION_AND, left & right, result)
    result = np.where(function_code == FUNCTION_OR, left | right, result)
    result = np.where(function_code == FUNCTION_XOR, left ^ right, result)
    return result.astype(np.uint32)


def combine(format_code, function_code, left_segment, left_empty, left_value,
            right_segment, right_empty, right_value):
    """The segmented operator: returns (segment, empty, value)."""
    float_arith = (format_code == FORMAT_F32) & (function_code <= FUNCTION_MAX)
    left_clean = np.where(float_arith & is_nan(left_value), CANONICAL_NAN, left_value).astype(np.uint32)
    right_clean = np.where(float_arith & is_nan(right_value), CANONICAL_NAN, right_value).astype(np.uint32)

    segment = left_segment | right_segment
    take_right = (right_segment == 1) | ((right_empty == 0) & (left_empty == 1))
    take_left = (right_segment == 0) & (right_empty == 1)
    empty = np.where(take_left, left_empty, np.where(right_segment == 1, right_empty, 0)).astype(np.uint32)

    value = operate(format_code, function_code, left_clean, right_clean)
    value = np.where(take_left, left_clean, np.where(take_right, right_clean, value))
    value = np.where(empty == 1, identity(format_code, function_code), value)
    return segment.astype(np.uint32), empty, value.astype(np.uint32)


def random_f32(rng, count, exponent_low=0, exponent_high=255):
    sign = rng.integers(0, 2, count, dtype=np.uint32) << 31
    exponent = rng.integers(exponent_low, exponent_high + 1, count, dtype=np.uint32) << 23
    fraction = rng.integers(0, 1 << 23, count, dtype=np.uint32)
    return (sign | exponent | fraction).astype(np.uint32)


def f32_pairs(rng, count):
    """Operand pairs that reach alignment, cancellation, rounding and the special cases."""
    kind = rng.integers(0, 8, count)
    left = rng.integers(0, 1 << 32, count, dtype=np.uint32)
    right = rng.integers(0, 1 << 32, count, dtype=np.uint32)

    # Close exponents, random signs
    base = random_f32(rng, count, 1, 254)
    distance = rng.integers(0, 31, count).astype(np.int64)
    near_exponent = np.clip(((base >> 23) & 0xFF).astype(np.int64) - distance, 0, 254).astype(np.uint32)
    near = (rng.integers(0, 2, count, dtype=np.uint32) << 31) | (near_exponent << 23) | rng.integers(0, 1 << 23, count, dtype=np.uint32)
    swap = rng.integers(0, 2, count) == 1
    pick = kind == 1
    left = np.where(pick, np.where(swap, near, base), left)
    right = np.where(pick, np.where(swap, base, near), right)

    # Cancellation: opposite signs, nearly equal magnitudes
    flip = base ^ np.uint32(0x80000000)
    width = rng.integers(1, 24, count, dtype=np.uint32)
    low_bits = rng.integers(0, 1 << 23, count, dtype=np.uint32) & ((np.uint32(1) << width) - np.uint32(1))
    exponent_step = (rng.integers(0, 3, count, dtype=np.uint32) == 0).astype(np.uint32) << 23
    cancel = (flip ^ low_bits) - np.where((flip & 0x7F800000) > 0x00800000, exponent_step, 0).astype(np.uint32)
    pick = kind == 2
    left = np.where(pick, base, left)
    right = np.where(pick, cancel.astype(np.uint32), right)

    # Subnormal operands and subnormal results
    pick = kind == 3
    left = np.where(pick, random_f32(rng, count, 0, 0), left)
    right = np.where(pick, random_f32(rng, count, 0, 2), right)

    # Special values on one or both sides
    specials = np.array(F32_SPECIALS, dtype=np.uint32)
    pick = kind == 4
    both = rng.integers(0, 2, count) == 1
    left = np.where(pick, specials[rng.integers(0, len(specials), count)], left)
    right = np.where(pick & both, specials[rng.integers(0, len(specials), count)], right)

    # Exact ties: the bits of the smaller operand below the larger one's lsb are 100..0
    tie_exponent = rng.integers(25, 255, count, dtype=np.uint32)
    shift = rng.integers(1, 24, count, dtype=np.uint32)
    tie_big = (rng.integers(0, 2, count, dtype=np.uint32) << 31) | (tie_exponent << 23) | rng.integers(0, 1 << 23, count, dtype=np.uint32)
    small_significand = rng.integers(0, 1 << 23, count, dtype=np.uint32) | np.uint32(1 << 23)
    mask = (np.uint32(1) << shift) - np.uint32(1)
    small_significand = (small_significand & ~mask) | (np.uint32(1) << (shift - np.uint32(1)))
    tie_small = (rng.integers(0, 2, count, dtype=np.uint32) << 31) | ((tie_exponent - shift) << 23) | (small_significand & np.uint32(0x7FFFFF))
    pick = kind == 5
    left = np.where(pick, tie_big, left)
    right = np.where(pick, tie_small, right)

    # Overflow: large operands of one sign
    large_sign = rng.integers(0, 2, count, dtype=np.uint32) << 31
    pick = kind == 6
    left = np.where(pick, large_sign | (random_f32(rng, count, 252, 254) & 0x7FFFFFFF), left)
    right = np.where(pick, large_sign | (random_f32(rng, count, 200, 254) & 0x7FFFFFFF), right)

    # Equal magnitudes, either sign
    pick = kind == 7
    right = np.where(pick, left ^ (rng.integers(0, 2, count, dtype=np.uint32) << 31), right)
    return left.astype(np.uint32), right.astype(np.uint32)


def int_pairs(rng, count):
    kind = rng.integers(0, 5, count)
    left = rng.integers(0, 1 << 32, count, dtype=np.uint32)
    right = rng.integers(0, 1 << 32, count, dtype=np.uint32)
    specials = np.array(INT_SPECIALS, dtype=np.uint32)
    pick = kind == 1
    left = np.where(pick, specials[rng.integers(0, len(specials), count)], left)
    right = np.where(pick, specials[rng.integers(0, len(specials), count)], right)
    pick = kind == 2
    left = np.where(pick, rng.integers(0, 16, count, dtype=np.uint32), left)
    right = np.where(pick, rng.integers(0, 16, count, dtype=np.uint32), right)
    pick = kind == 3
    right = np.where(pick, left, right)
    pick = kind == 4
    right = np.where(pick, left ^ np.uint32(0x80000000), right)
    return left.astype(np.uint32), right.astype(np.uint32)


def random_cases(rng, count):
    """Random cases for every format and function."""
    blocks = []
    for format_code in (FORMAT_U32, FORMAT_S32, FORMAT_F32):
        for function_code in FUNCTION_NAMES:
            if format_code == FORMAT_F32:
                left, right = f32_pairs(rng, count)
            else:
                left, right = int_pairs(rng, count)
            # Set each flag one time in eight
            flags = (rng.integers(0, 8, (4, count), dtype=np.uint32) == 0).astype(np.uint32)
            blocks.append((np.full(count, format_code, np.uint32), np.full(count, function_code, np.uint32),
                           flags[0], flags[1], left, flags[2], flags[3], right,
                           np.full(count, GROUP_RANDOM, np.uint32)))
    return blocks


def directed_cases():
    """Every pair of special values, and every segment and empty combination."""
    blocks = []
    for format_code in (FORMAT_U32, FORMAT_S32, FORMAT_F32):
        values = np.array(F32_SPECIALS if format_code == FORMAT_F32 else INT_SPECIALS, dtype=np.uint32)
        left, right = np.meshgrid(values, values, indexing="ij")
        left = left.ravel()
        right = right.ravel()
        count = left.size
        zeros = np.zeros(count, np.uint32)
        for function_code in FUNCTION_NAMES:
            blocks.append((np.full(count, format_code, np.uint32), np.full(count, function_code, np.uint32),
                           zeros, zeros, left, zeros, zeros, right, np.full(count, GROUP_SPECIAL, np.uint32)))
            for flags in range(16):
                bits = [(flags >> k) & 1 for k in range(4)]
                blocks.append((np.full(count, format_code, np.uint32), np.full(count, function_code, np.uint32),
                               np.full(count, bits[0], np.uint32), np.full(count, bits[1], np.uint32), left,
                               np.full(count, bits[2], np.uint32), np.full(count, bits[3], np.uint32), right,
                               np.full(count, GROUP_FLAGS, np.uint32)))
    return blocks


def records(blocks, carry, rng):
    columns = [np.concatenate(parts) for parts in zip(*blocks)]
    format_code, function_code, left_segment, left_empty, left_value, right_segment, right_empty, right_value, group = columns
    count = format_code.size
    order = rng.permutation(count)
    columns = [column[order] for column in columns]
    format_code, function_code, left_segment, left_empty, left_value, right_segment, right_empty, right_value, group = columns

    passing = np.zeros(count, np.uint32)
    if carry:
        # The carry has no segment flag; one case in sixteen is a first-beat pass
        passing = (rng.integers(0, 16, count) == 0).astype(np.uint32)
        segment, empty, value = combine(format_code, function_code, np.zeros(count, np.uint32), left_empty,
                                        left_value, right_segment, right_empty, right_value)
        segment = np.where(passing == 1, right_segment, segment)
        empty = np.where(passing == 1, right_empty, empty)
        value = np.where(passing == 1, right_value, value)
    else:
        segment, empty, value = combine(format_code, function_code, left_segment, left_empty, left_value,
                                        right_segment, right_empty, right_value)

    table = np.zeros((count, RECORD_WORDS), dtype=np.uint32)
    table[:, 0] = format_code | (function_code << 8) | (passing << 16) | (group << 24)
    table[:, 1] = (left_segment << 1) | left_empty
    table[:, 2] = left_value
    table[:, 3] = (right_segment << 1) | right_empty
    table[:, 4] = right_value
    table[:, 5] = (segment << 1) | empty
    table[:, 6] = value
    return table


def summarize(table):
    """Count cases and combines of each function, and the IEEE cases of f32 add."""
    format_code = table[:, 0] & 0xFF
    function_code = (table[:, 0] >> 8) & 0xFF
    passing = (table[:, 0] >> 16) & 1
    left_flags = table[:, 1]
    right_flags = table[:, 3]
    operands_full = ((right_flags & 3) == 0) & ((left_flags & 1) == 0) & (passing == 0)
    for format_key, format_name in FORMAT_NAMES.items():
        counts = []
        for function_key, function_name in FUNCTION_NAMES.items():
            chosen = (format_code == format_key) & (function_code == function_key)
            counts.append(f"{function_name} {int(np.sum(chosen))}/{int(np.sum(chosen & operands_full))}")
        print(f"node_reference: {format_name} cases/combines: " + ", ".join(counts), flush=True)
    combined = (format_code == FORMAT_F32) & (function_code == FUNCTION_ADD) & operands_full
    left = table[combined, 2]
    right = table[combined, 4]
    result = table[combined, 6]
    with np.errstate(all="ignore"):
        left64 = left.view(np.float32).astype(np.float64)
        right64 = right.view(np.float32).astype(np.float64)
        exact = left64 + right64
        finite = np.isfinite(exact) & np.isfinite(left64) & np.isfinite(right64)
        nearest = result.view(np.float32).astype(np.float64)
        exponent_gap = np.abs(((left >> 23) & 0xFF).astype(np.int64) - ((right >> 23) & 0xFF).astype(np.int64))
        # A double holds the exact sum while the exponents lie within 29 of each other
        representable = finite & (exponent_gap <= 29) & np.isfinite(nearest)
        lower = np.nextafter(nearest.astype(np.float32), np.float32(-np.inf)).astype(np.float64)
        upper = np.nextafter(nearest.astype(np.float32), np.float32(np.inf)).astype(np.float64)
        tie = representable & ((exact - lower == nearest - exact) | (upper - exact == exact - nearest)) & (exact != nearest)
    classes = {
        "signed zero operands": np.sum(((left & 0x7FFFFFFF) == 0) | ((right & 0x7FFFFFFF) == 0)),
        "exact zero results": np.sum((result & 0x7FFFFFFF) == 0),
        "infinite operands": np.sum(((left & 0x7FFFFFFF) == 0x7F800000) | ((right & 0x7FFFFFFF) == 0x7F800000)),
        "NaN operands": np.sum(is_nan(left) | is_nan(right)),
        "NaN results": np.sum(result == CANONICAL_NAN),
        "subnormal operands": np.sum((((left >> 23) & 0xFF) == 0) & ((left & 0x7FFFFF) != 0) | (((right >> 23) & 0xFF) == 0) & ((right & 0x7FFFFF) != 0)),
        "subnormal results": np.sum((((result >> 23) & 0xFF) == 0) & ((result & 0x7FFFFF) != 0)),
        "rounding ties": np.sum(tie),
        "overflows to infinity": np.sum(np.isinf(nearest) & np.isfinite(left64) & np.isfinite(right64)),
    }
    print(f"node_reference: {left.size} f32 add combines:", ", ".join(f"{name} {int(count)}" for name, count in classes.items()), flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit", choices=("node", "carry"), required=True)
    parser.add_argument("--cases", type=int, default=300000, help="random cases per format and function")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    check_platform()
    check_reference()
    rng = np.random.default_rng(arguments.seed)
    print(f"node_reference: {arguments.unit}, seed {arguments.seed}, {arguments.cases} random cases per format and function", flush=True)
    blocks = random_cases(rng, arguments.cases) + directed_cases()
    table = records(blocks, arguments.unit == "carry", rng)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    summarize(table)
    table.tofile(arguments.output)
    print(f"node_reference: wrote {table.shape[0]} cases to {arguments.output}", flush=True)


if __name__ == "__main__":
    main()
