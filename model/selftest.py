#!/usr/bin/env python3
# Reference model self-test

import argparse
import math
import os
import random
import sys

import f32
import rsu_model as rsu
import vectors
from rsu_model import (FORMAT_F32, FORMAT_S32, FORMAT_U32, FUNCTION_ADD, FUNCTION_AND,
                       FUNCTION_MAX, FUNCTION_MIN, FUNCTION_OR, FUNCTION_XOR, KIND_EXCLUSIVE,
                       KIND_FLUSH, KIND_INCLUSIVE, KIND_REDUCE, Model, Warp, descriptor)

BUILD = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "model")

ONE = 0x3F800000
TWO24 = 0x4B800000
CNAN = 0x7FC00000
PINF = 0x7F800000
NINF = 0xFF800000
NZERO = 0x80000000

F32_ADD_CASES = [
    # signed zeros
    (0x00000000, 0x00000000, 0x00000000),
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x12345678, 0x80000000, 0x12345678),
    (0x80000000, 0x92345678, 0x92345678),
    (0x00000000, 0x80000001, 0x80000001),
    # cancellation to +0
    (0x3F800000, 0xBF800000, 0x00000000),
    (0xBF800000, 0x3F800000, 0x00000000),
    (0x80000001, 0x00000001, 0x00000000),
    (0x00800000, 0x80800000, 0x00000000),
    (0xFF7FFFFF, 0x7F7FFFFF, 0x00000000),
    # ordinary sums
    (0x3F800000, 0x3F800000, 0x40000000),
    (0x40400000, 0xBF800000, 0x40000000),
    (0x3F800001, 0xBF800000, 0x34000000),
    (0x4B800001, 0xCB800000, 0x40000000),
    (0xC0A00000, 0x40400000, 0xC0000000),
    # infinities
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0xFF800000, 0xFF800000, 0xFF800000),
    (0x7F800000, 0xFF800000, 0x7FC00000),
    (0xFF800000, 0x7F800000, 0x7FC00000),
    (0xFF800000, 0x3F800000, 0xFF800000),
    (0x7F7FFFFF, 0x7F800000, 0x7F800000),
    (0x00000001, 0xFF800000, 0xFF800000),
    # NaNs with payloads and signs
    (0x7F800001, 0x3F800000, 0x7FC00000),
    (0x3F800000, 0x7FA00000, 0x7FC00000),
    (0xFFC12345, 0x7F800000, 0x7FC00000),
    (0x7FC00001, 0xFFFFFFFF, 0x7FC00000),
    (0x7FC00000, 0x00000000, 0x7FC00000),
    (0xFF800001, 0xFF800000, 0x7FC00000),
    # subnormal inputs and results
    (0x00000001, 0x00000001, 0x00000002),
    (0x007FFFFF, 0x00000001, 0x00800000),
    (0x00400000, 0x00400000, 0x00800000),
    (0x00800000, 0x80000001, 0x007FFFFF),
    (0x80800000, 0x00000001, 0x807FFFFF),
    (0x00800001, 0x80800000, 0x00000001),
    (0x00000003, 0x3F800000, 0x3F800000),
    (0x3F800000, 0x80000001, 0x3F800000),
    (0x01000000, 0x80800001, 0x007FFFFF),
    # rounding ties to even
    (0x3F800000, 0x33800000, 0x3F800000),
    (0x3F800001, 0x33800000, 0x3F800002),
    (0x3F800000, 0x33800001, 0x3F800001),
    (0x3F800000, 0xB3000000, 0x3F800000),
    (0x3F800000, 0xB3000001, 0x3F7FFFFF),
    (0x4B800000, 0x3F800000, 0x4B800000),
    (0x4B800000, 0x40400000, 0x4B800002),
    (0x4B800001, 0x3F800000, 0x4B800002),
    (0xCB800000, 0xBF800000, 0xCB800000),
    # overflow to infinity
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    (0x7F7FFFFF, 0x73000000, 0x7F800000),
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    (0x7F000000, 0x7F000000, 0x7F800000),
]

F32_MIN_CASES = [
    (0x00000000, 0x80000000, 0x80000000),
    (0x80000000, 0x00000000, 0x80000000),
    (0x3F800000, 0x40000000, 0x3F800000),
    (0xBF800000, 0xC0000000, 0xC0000000),
    (0x00000001, 0x00000002, 0x00000001),
    (0x80000001, 0x80000002, 0x80000002),
    (0x80000001, 0x00000000, 0x80000001),
    (0x7FC00000, 0x3F800000, 0x3F800000),
    (0x3F800000, 0x7F800001, 0x3F800000),
    (0xFFC12345, 0xBF800000, 0xBF800000),
    (0x7FC00001, 0xFFC00000, 0x7FC00000),
    (0xFF800000, 0xFFC00000, 0xFF800000),
    (0xFF800000, 0x7F7FFFFF, 0xFF800000),
    (0x7F800000, 0x7F7FFFFF, 0x7F7FFFFF),
    (0x7F800000, 0x7F800000, 0x7F800000),
]

F32_MAX_CASES = [
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x3F800000, 0x40000000, 0x40000000),
    (0xBF800000, 0xC0000000, 0xBF800000),
    (0x00000001, 0x00000002, 0x00000002),
    (0x80000001, 0x80000002, 0x80000001),
    (0x80000001, 0x80000000, 0x80000000),
    (0x7FC00000, 0xBF800000, 0xBF800000),
    (0x7F800000, 0x7F800001, 0x7F800000),
    (0xFF800001, 0xFFC00000, 0x7FC00000),
    (0xFF800000, 0x7FC00000, 0xFF800000),
    (0x7F800000, 0x7F7FFFFF, 0x7F800000),
    (0xFF800000, 0xFF7FFFFF, 0xFF7FFFFF),
]

IDENTITIES = {
    (FORMAT_U32, FUNCTION_ADD): 0x00000000,
    (FORMAT_U32, FUNCTION_MIN): 0xFFFFFFFF,
    (FORMAT_U32, FUNCTION_MAX): 0x00000000,
    (FORMAT_S32, FUNCTION_ADD): 0x00000000,
    (FORMAT_S32, FUNCTION_MIN): 0x7FFFFFFF,
    (FORMAT_S32, FUNCTION_MAX): 0x80000000,
    (FORMAT_F32, FUNCTION_ADD): 0x00000000,
    (FORMAT_F32, FUNCTION_MIN): 0x7F800000,
    (FORMAT_F32, FUNCTION_MAX): 0xFF800000,
}
for _format in (FORMAT_U32, FORMAT_S32, FORMAT_F32):
    IDENTITIES[(_format, FUNCTION_AND)] = 0xFFFFFFFF
    IDENTITIES[(_format, FUNCTION_OR)] = 0x00000000
    IDENTITIES[(_format, FUNCTION_XOR)] = 0x00000000

U32_ADD = rsu.Operator(FORMAT_U32, FUNCTION_ADD)
F32_ADD = rsu.Operator(FORMAT_F32, FUNCTION_ADD)
F32_OR = rsu.Operator(FORMAT_F32, FUNCTION_OR)
S32_MIN = rsu.Operator(FORMAT_S32, FUNCTION_MIN)

# (operator, left, right, expected), elements as (s, e, v)
OPERATOR_CASES = [
    (U32_ADD, (0, 0, 5), (0, 0, 7), (0, 0, 12)),
    (U32_ADD, (0, 0, 5), (1, 0, 7), (1, 0, 7)),
    (U32_ADD, (1, 0, 5), (0, 0, 7), (1, 0, 12)),
    (U32_ADD, (1, 0, 5), (1, 0, 7), (1, 0, 7)),
    (U32_ADD, (0, 0, 5), (0, 1, 9), (0, 0, 5)),
    (U32_ADD, (0, 1, 9), (0, 0, 7), (0, 0, 7)),
    (U32_ADD, (0, 1, 9), (0, 1, 9), (0, 1, 0)),
    (U32_ADD, (0, 0, 5), (1, 1, 9), (1, 1, 0)),
    (U32_ADD, (1, 0, 5), (0, 1, 9), (1, 0, 5)),
    (U32_ADD, (1, 1, 9), (0, 0, 7), (1, 0, 7)),
    (U32_ADD, (0, 0, 0xFFFFFFFF), (0, 0, 2), (0, 0, 1)),
    (S32_MIN, (0, 1, 3), (0, 1, 3), (0, 1, 0x7FFFFFFF)),
    (S32_MIN, (0, 0, 0xFFFFFFFF), (0, 0, 1), (0, 0, 0xFFFFFFFF)),
    (F32_ADD, (0, 0, 0x7FC12345), (0, 1, 0), (0, 0, CNAN)),
    (F32_ADD, (0, 1, 0), (1, 0, 0xFF800001), (1, 0, CNAN)),
    (F32_ADD, (0, 0, 0x7F800001), (0, 0, ONE), (0, 0, CNAN)),
    (F32_ADD, (1, 0, ONE), (0, 1, 0x7F800001), (1, 0, ONE)),
    (F32_OR, (0, 0, 0x7FC00001), (0, 1, 0), (0, 0, 0x7FC00001)),
    (F32_OR, (0, 0, 0x7F800000), (0, 0, 0x00000001), (0, 0, 0x7F800001)),
]


class Checker:
    def __init__(self):
        self.count = 0
        self.failures = []

    def equal(self, name, actual, expected):
        self.count += 1
        if actual != expected:
            self.failures.append(f"{name}: got {_show(actual)}, expected {_show(expected)}")
            return False
        return True

    def report(self, group, start_count, start_failures):
        checks = self.count - start_count
        failed = len(self.failures) - start_failures
        status = "pass" if failed == 0 else f"{failed} FAILED"
        print(f"selftest: {group:<44} {checks:6d} checks, {status}")


def _show(value):
    if isinstance(value, int):
        return f"0x{value:08x}"
    if isinstance(value, list) and value and isinstance(value[0], int):
        return "[" + " ".join(f"{v:08x}" for v in value) + "]"
    return repr(value)


# Host reference for binary32

def host_add(a, b):
    total = f32.to_float(a) + f32.to_float(b)
    if math.isnan(total):
        return f32.CANONICAL_NAN
    try:
        return f32.from_float(total)
    except OverflowError:
        return f32.NEGATIVE_INFINITY if total < 0 else f32.POSITIVE_INFINITY


def host_min_max(a, b, want_max):
    x = f32.to_float(a)
    y = f32.to_float(b)
    if math.isnan(x) and math.isnan(y):
        return f32.CANONICAL_NAN
    if math.isnan(x):
        return b
    if math.isnan(y):
        return a
    if x == y:
        negative_a = math.copysign(1.0, x) < 0
        negative_b = math.copysign(1.0, y) < 0
        if negative_a == negative_b:
            return a
        return (a if not negative_a else b) if want_max else (a if negative_a else b)
    if want_max:
        return a if x > y else b
    return a if x < y else b


def random_f32(rng):
    style = rng.randrange(6)
    sign = rng.getrandbits(1) << 31
    if style == 0:
        return rng.getrandbits(32)
    if style == 1:
        return sign | rng.getrandbits(23)
    if style == 2:
        return sign | rng.randrange(1, 4) << 23 | rng.getrandbits(23)
    if style == 3:
        return sign | rng.randrange(120, 135) << 23 | rng.getrandbits(23)
    if style == 4:
        return sign | rng.randrange(250, 255) << 23 | rng.getrandbits(23)
    return rng.choice([0, NZERO, PINF, NINF, CNAN, 0x7F800001, 0x00000001, 0x807FFFFF, ONE])


# Serial reference of a pass, valid for associative functions

def serial_apply(format, function, a, b):
    if function == FUNCTION_ADD:
        return f32.add(a, b) if format == FORMAT_F32 else (a + b) & 0xFFFFFFFF
    if function in (FUNCTION_MIN, FUNCTION_MAX):
        if format == FORMAT_F32:
            return (f32.minimum_number if function == FUNCTION_MIN else f32.maximum_number)(a, b)
        key = (lambda v: v - (1 << 32) if v >> 31 else v) if format == FORMAT_S32 else (lambda v: v)
        pick = min if function == FUNCTION_MIN else max
        return pick(a, b, key=key)
    if function == FUNCTION_AND:
        return a & b
    if function == FUNCTION_OR:
        return a | b
    return a ^ b


class SerialModel:
    """Lane-by-lane model with its own contexts, totals and scratchpad."""

    def __init__(self):
        self.contexts = [None] * 4
        self.totals = [0] * 32
        self.entries = {}

    def step(self, warp):
        word = warp.descriptor
        kind = word & 3
        format = (word >> 2) & 3
        function = (word >> 4) & 7
        chain = (word >> 7) & 3
        first = (word >> 9) & 1
        fill = (word >> 10) & 1
        spill = (word >> 11) & 1
        total = (word >> 12) & 1
        entry = (word >> 13) & 0xFF
        if kind == KIND_FLUSH:
            self.entries[entry] = list(self.totals)
            return None
        if format == 3 or function > 5:
            format, function = FORMAT_U32, FUNCTION_ADD
        floating = format == FORMAT_F32 and function <= FUNCTION_MAX
        unit = IDENTITIES[(format, function)]
        data = self.entries[entry] if fill else warp.data

        # running value, None while empty
        running = None if first else self.contexts[chain]
        if floating and running is not None:
            running = f32.canonical(running)
        out = []
        for lane in range(32):
            if warp.segment >> lane & 1:
                running = None
            before = unit if running is None else running
            if warp.active >> lane & 1:
                value = f32.canonical(data[lane]) if floating else data[lane]
                running = value if running is None else serial_apply(format, function, running, value)
            inclusive = unit if running is None else running
            if kind == KIND_EXCLUSIVE:
                out.append(unit if warp.segment >> lane & 1 else before)
            else:
                out.append(inclusive)
        self.contexts[chain] = running
        if total:
            self.totals[entry & 31] = unit if running is None else running
        if spill:
            self.entries[entry] = out
            return None
        return out


def random_mask(rng):
    style = rng.randrange(5)
    if style == 0:
        return 0xFFFFFFFF
    if style == 1:
        return 0
    if style == 2:
        return rng.getrandbits(32)
    if style == 3:
        return rng.getrandbits(32) & rng.getrandbits(32) & rng.getrandbits(32)
    return rng.getrandbits(32) | rng.getrandbits(32) | rng.getrandbits(32)


def random_serial_warp(rng, written):
    format = rng.choice([FORMAT_U32, FORMAT_S32, FORMAT_F32, 3])
    function = rng.randrange(8)
    exact = format == FORMAT_F32 and function == FUNCTION_ADD
    kind = rng.choice([KIND_REDUCE, KIND_INCLUSIVE, KIND_EXCLUSIVE, KIND_INCLUSIVE])
    if rng.random() < 0.06:
        kind = KIND_FLUSH
    # chain 3 carries only the exact f32 add passes
    chain = 3 if exact else rng.randrange(3)
    first = int(rng.random() < 0.3)
    fill = int(bool(written) and rng.random() < 0.25)
    spill = int(rng.random() < 0.25)
    total = int(rng.random() < 0.3)
    entry = rng.choice(sorted(written)) if fill else rng.randrange(8)
    if exact:
        # small integers, zeros and infinities keep f32 add exact and associative
        pool = [0, NZERO, PINF, NINF, 0x7FC00001, 0xFF800001] + [f32.from_float(float(v))
                                                                 for v in range(-64, 65)]
        data = [rng.choice(pool) for _ in range(32)]
        fill = 0
    elif format == FORMAT_F32:
        data = [random_f32(rng) for _ in range(32)]
    else:
        data = [rng.getrandbits(32) for _ in range(32)]
    segment = random_mask(rng) & random_mask(rng)
    desc = descriptor(kind, format, function, chain, first, fill, spill, total, entry)
    return Warp(0, desc, random_mask(rng), segment, data)


# Hand-worked warps

def hand_worked(check, lanes_per_tile):
    n = lanes_per_tile
    ones = [1] * 32

    def run(model, kind, data, active=0xFFFFFFFF, segment=0, **fields):
        format = fields.pop("format", FORMAT_U32)
        function = fields.pop("function", FUNCTION_ADD)
        warp = Warp(0, descriptor(kind, format, function, **fields), active, segment, data)
        return model.step(warp)

    # inactive segment start at lane 4
    model = Model(n)
    outcome = run(model, KIND_INCLUSIVE, ones, active=~(1 << 4) & 0xFFFFFFFF, segment=0x11)
    check.equal(f"n={n} inactive segment start", outcome.result_data,
                [1, 2, 3, 4, 0] + list(range(1, 28)))
    check.equal(f"n={n} inactive segment start mask", outcome.result_mask, 0xFFFFFFEF)

    # inactive segment starts at a tile boundary and in beat 1
    outcome = run(model, KIND_INCLUSIVE, ones, active=0xFFFFFFFF & ~(1 << 2) & ~(1 << 19),
                  segment=(1 << 2) | (1 << 19))
    check.equal(f"n={n} inactive starts lanes 2 and 19", outcome.result_data,
                [1, 2, 0] + list(range(1, 17)) + [0] + list(range(1, 13)))

    # reduce with segment at the beat boundary
    outcome = run(model, KIND_REDUCE, ones, segment=1 << 16)
    check.equal(f"n={n} reduce data", outcome.result_data, list(range(1, 17)) * 2)
    check.equal(f"n={n} reduce mask", outcome.result_mask, 0x80008000)

    # exclusive with segment at the beat boundary
    outcome = run(model, KIND_EXCLUSIVE, ones, segment=1 << 16)
    check.equal(f"n={n} exclusive data", outcome.result_data, list(range(0, 16)) * 2)

    # all inactive warps
    for format, function in sorted(IDENTITIES):
        outcome = run(model, KIND_INCLUSIVE, [0x7F800001] * 32, active=0, segment=0x00010001,
                      format=format, function=function)
        check.equal(f"n={n} all inactive {rsu.FORMAT_NAMES[format]} {rsu.FUNCTION_NAMES[function]}",
                    outcome.result_data, [IDENTITIES[(format, function)]] * 32)

    # chain of u32 add passes
    model = Model(n)
    check.equal(f"n={n} chain pass 1", run(model, KIND_INCLUSIVE, ones, chain=2).result_data,
                list(range(1, 33)))
    check.equal(f"n={n} chain pass 2", run(model, KIND_INCLUSIVE, ones, chain=2, first=0).result_data,
                list(range(33, 65)))
    check.equal(f"n={n} chain pass 3 exclusive",
                run(model, KIND_EXCLUSIVE, ones, chain=2, first=0).result_data, list(range(64, 96)))
    check.equal(f"n={n} chain pass 4 segment at 10",
                run(model, KIND_REDUCE, ones, segment=1 << 10, chain=2, first=0).result_data,
                list(range(97, 107)) + list(range(1, 23)))
    check.equal(f"n={n} chain pass 5 all inactive",
                run(model, KIND_INCLUSIVE, ones, active=0, chain=2, first=0).result_data, [22] * 32)
    check.equal(f"n={n} chain pass 6", run(model, KIND_INCLUSIVE, ones, chain=2, first=0).result_data,
                list(range(23, 55)))

    # f32 pass then u32 pass on the same chain
    model = Model(n)
    run(model, KIND_REDUCE, [ONE] * 32, format=FORMAT_F32, chain=1)
    check.equal(f"n={n} f32 then u32 chain",
                run(model, KIND_INCLUSIVE, [0] * 31 + [1], chain=1, first=0).result_data,
                [0x42000000] * 31 + [0x42000001])

    # totals recipe with an empty pass total
    model = Model(n)
    negative_zero = [NZERO] * 32
    for lane, active in enumerate([0xFFFFFFFF, 0, 0x0000FFFF]):
        run(model, KIND_REDUCE, negative_zero, active=active, format=FORMAT_F32, total=1, entry=lane)
    run(model, KIND_FLUSH, [0] * 32, entry=9)
    cleared = run(model, KIND_REDUCE, [0] * 32, active=0x5, format=FORMAT_F32, fill=1, entry=9)
    uncleared = run(model, KIND_REDUCE, [0] * 32, active=0x7, format=FORMAT_F32, fill=1, entry=9)
    check.equal(f"n={n} totals recipe, empty lane cleared", cleared.result_data[31], NZERO)
    check.equal(f"n={n} totals recipe, empty lane active", uncleared.result_data[31], 0)

    # core reset empties contexts and totals
    model = Model(n)
    run(model, KIND_INCLUSIVE, ones, total=1, entry=3)
    warp = Warp(rsu.CONTROL_RESET, descriptor(KIND_INCLUSIVE, first=0), 0xFFFFFFFF, 0, ones)
    check.equal(f"n={n} chain after reset", model.step(warp).result_data, list(range(1, 33)))
    run(model, KIND_FLUSH, ones, entry=4)
    check.equal(f"n={n} totals after reset", model.scratchpad.read(4), [0] * 32)


def hand_worked_f32_order(check):
    data = [TWO24, ONE, ONE, ONE] + [0] * 28
    warp = Warp(0, descriptor(KIND_INCLUSIVE, FORMAT_F32), 0xFFFFFFFF, 0, data)
    expected = {
        2: [TWO24] * 3 + [TWO24 + 1] * 29,
        1: [TWO24] * 3 + [TWO24 + 2, TWO24 + 1, TWO24 + 2, TWO24 + 1] + [TWO24 + 2] * 25,
    }
    for n in (2, 1):
        check.equal(f"n={n} f32 add network order", Model(n).step(warp).result_data, expected[n])

    # beat total from L4 lane 15, which differs here from the L3 tile prefix
    for n, lanes in ((2, (0, 8, 14)), (1, (0, 4, 7))):
        data = [0] * 32
        data[lanes[0]] = TWO24
        data[lanes[1]] = ONE
        data[lanes[2]] = ONE
        warp = Warp(0, descriptor(KIND_INCLUSIVE, FORMAT_F32), 0xFFFFFFFF, 0, data)
        check.equal(f"n={n} f32 add beat total", Model(n).step(warp).result_data, [TWO24] * 32)


def main():
    parser = argparse.ArgumentParser(description="Self-test of the Colugo-RSU model.")
    parser.add_argument("--inject-error", action="store_true",
                        help="corrupt one expected value to show that the test fails")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--random-warps", type=int, default=1500)
    args = parser.parse_args()

    check = Checker()
    add_cases = list(F32_ADD_CASES)
    if args.inject_error:
        a, b, expected = add_cases[0]
        add_cases[0] = (a, b, expected ^ 1)
        print("selftest: injecting an error into the first f32 add case")

    # check typed-in binary32 cases
    mark = (check.count, len(check.failures))
    for a, b, expected in add_cases:
        check.equal(f"f32 add {a:08x} {b:08x}", f32.add(a, b), expected)
        check.equal(f"f32 add {b:08x} {a:08x}", f32.add(b, a), expected)
    check.report("f32 add typed-in cases", *mark)

    mark = (check.count, len(check.failures))
    for a, b, expected in F32_MIN_CASES:
        check.equal(f"f32 min {a:08x} {b:08x}", f32.minimum_number(f32.canonical(a), f32.canonical(b)),
                    expected)
    for a, b, expected in F32_MAX_CASES:
        check.equal(f"f32 max {a:08x} {b:08x}", f32.maximum_number(f32.canonical(a), f32.canonical(b)),
                    expected)
    check.report("f32 min and max typed-in cases", *mark)

    # compare binary32 with the host
    rng = random.Random(args.seed)
    mark = (check.count, len(check.failures))
    for _ in range(60000):
        a = random_f32(rng)
        b = random_f32(rng)
        check.equal(f"f32 add {a:08x} {b:08x} against host", f32.add(a, b), host_add(a, b))
        ca, cb = f32.canonical(a), f32.canonical(b)
        check.equal(f"f32 min {a:08x} {b:08x} against host", f32.minimum_number(ca, cb),
                    host_min_max(ca, cb, False))
        check.equal(f"f32 max {a:08x} {b:08x} against host", f32.maximum_number(ca, cb),
                    host_min_max(ca, cb, True))
    check.report("f32 add, min, max against host binary32", *mark)

    # check the operator and identities
    mark = (check.count, len(check.failures))
    for operator, left, right, expected in OPERATOR_CASES:
        check.equal(f"combine {operator} {left} {right}", rsu.combine(operator, left, right), expected)
    for (format, function), value in IDENTITIES.items():
        check.equal(f"identity {format} {function}", rsu.identity(format, function), value)
    for format in (FORMAT_U32, FORMAT_S32, FORMAT_F32, 3):
        for function in range(8):
            desc = rsu.Descriptor.decode(descriptor(KIND_INCLUSIVE, format, function))
            expected = (FORMAT_U32, FUNCTION_ADD) if format == 3 or function > 5 else (format, function)
            check.equal(f"executed operation {format} {function}", desc.executed_operation(), expected)
    check.report("combining operator, identities, reserved codes", *mark)

    # check the bank map
    mark = (check.count, len(check.failures))
    for n in (1, 2):
        places = {(rsu.bank_of_lane(lane, n), rsu.slot_of_lane(lane, n)) for lane in range(32)}
        check.equal(f"n={n} bank map is one word per bank", len(places), 32)
        pad = rsu.Scratchpad(n)
        data = [0xA0000000 | lane << 8 | 0x5A for lane in range(32)]
        pad.write(17, data)
        check.equal(f"n={n} spill and fill round trip", pad.read(17), data)
    check.equal("n=2 lane 17 place", (rsu.bank_of_lane(17, 2), rsu.slot_of_lane(17, 2)), (0, 3))
    check.equal("n=2 lane 5 place", (rsu.bank_of_lane(5, 2), rsu.slot_of_lane(5, 2)), (2, 1))
    check.equal("n=1 lane 17 place", (rsu.bank_of_lane(17, 1), rsu.slot_of_lane(17, 1)), (1, 2))
    check.equal("n=1 lane 5 place", (rsu.bank_of_lane(5, 1), rsu.slot_of_lane(5, 1)), (5, 0))
    pad = rsu.Scratchpad(2)
    pad.write(3, list(range(32)))
    check.equal("n=2 bank 7 row 3 word", pad.bank_word(7, 3), 14 | 15 << 32 | 30 << 64 | 31 << 96)
    check.report("scratchpad bank map", *mark)

    # run the hand-worked warps
    mark = (check.count, len(check.failures))
    for n in (2, 1):
        hand_worked(check, n)
    hand_worked_f32_order(check)
    check.report("hand-worked warps", *mark)

    # compare the network with the serial reference
    for n in (2, 1):
        mark = (check.count, len(check.failures))
        rng = random.Random(args.seed + n)
        model = Model(n)
        serial = SerialModel()
        written = set()
        for index in range(args.random_warps):
            warp = random_serial_warp(rng, written)
            outcome = model.step(warp)
            expected = serial.step(warp)
            desc = outcome.descriptor
            if desc.kind == KIND_FLUSH or desc.spill:
                written.add(desc.entry)
            check.equal(f"n={n} random warp {index} ({desc.describe()})", outcome.result_data, expected)
        for entry in sorted(written):
            check.equal(f"n={n} random entry {entry}", model.scratchpad.read(entry), serial.entries[entry])
        check.report(f"n={n} network against serial reference", *mark)

    # write and read back vector files
    mark = (check.count, len(check.failures))
    os.makedirs(BUILD, exist_ok=True)
    rng = random.Random(args.seed)
    warps = [random_serial_warp(rng, set()) for _ in range(20)]
    warps[3].control = rsu.CONTROL_RESET | 5
    results = rsu.results_of(Model(2).run(warps))
    warps_path = os.path.join(BUILD, "selftest.warps.hex")
    results_path = os.path.join(BUILD, "selftest.results.hex")
    vectors.write_warps(warps_path, warps, ["selftest round trip"])
    vectors.write_results(results_path, results, ["selftest round trip"])
    check.equal("warps file round trip", vectors.read_warps(warps_path), warps)
    check.equal("results file round trip", vectors.read_results(results_path),
                [(i, m, list(d)) for i, m, d in results])
    check.report("vector files", *mark)

    for line in check.failures[:30]:
        print(f"selftest: FAIL {line}")
    if check.failures:
        print(f"selftest: FAIL, {len(check.failures)} of {check.count} checks failed")
        return 1
    print(f"selftest: PASS, {check.count} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
