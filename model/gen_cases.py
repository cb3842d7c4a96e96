#!/usr/bin/env python3
# Test vector generator

import argparse
import filecmp
import os
import random
import sys

import rsu_model as rsu
import vectors
from rsu_model import (FORMAT_F32, FORMAT_RESERVED, FORMAT_S32, FORMAT_U32, FUNCTION_ADD,
                       FUNCTION_AND, FUNCTION_MAX, FUNCTION_MIN, FUNCTION_OR, FUNCTION_XOR,
                       KIND_EXCLUSIVE, KIND_FLUSH, KIND_INCLUSIVE, KIND_REDUCE, descriptor)

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
FULL = 0xFFFFFFFF
NZERO = 0x80000000
ONE = 0x3F800000

SEEDS = {
    "ops": 101,
    "chains": 202,
    "scratchpad": 303,
    "mixed": 404,
    "reset": 505,
    "workload": 606,
}

INT_FORMATS = (FORMAT_U32, FORMAT_S32)
SCAN_KINDS = (KIND_REDUCE, KIND_INCLUSIVE, KIND_EXCLUSIVE)
F32_SPECIALS = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001,
    0x7FA00000, 0xFFC12345, 0x7FFFFFFF, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF,
    0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000, 0x33800000,
    0x4B800000, 0x73000000, 0x3F800001,
]
INT_SPECIALS = [0x00000000, 0x00000001, 0x7FFFFFFF, 0x80000000, 0x80000001, 0xFFFFFFFF, 0xFFFFFFFE]
NAN_PATTERNS = [0x7F800000, 0x00000001, 0x7FC00001, 0x7F800001, 0xFFC00000, 0xFFFFFFFF,
                0x7FBFFFFF, 0x80000000, 0x007FFFFF, 0xFF800000]


# Random operands

def random_f32(rng, unusual):
    if rng.random() >= unusual:
        return moderate_f32(rng)
    roll = rng.random()
    sign = rng.getrandbits(1) << 31
    if roll < 0.33:
        return sign | rng.randrange(1, 255) << 23 | rng.getrandbits(23)
    if roll < 0.6:
        return sign | rng.getrandbits(23)
    return rng.choice(F32_SPECIALS)


def moderate_f32(rng):
    return rng.getrandbits(1) << 31 | rng.randrange(118, 136) << 23 | rng.getrandbits(23)


def random_int(rng):
    roll = rng.random()
    if roll < 0.6:
        return rng.getrandbits(32)
    if roll < 0.85:
        return rng.randrange(-1000, 1000) & FULL
    return rng.choice(INT_SPECIALS)


def random_data(rng, format, unusual=0.01):
    """Random lanes, with unusual f32 values (specials, subnormals, wide exponents) at the given rate."""
    if format == FORMAT_F32:
        return [random_f32(rng, unusual) for _ in range(32)]
    return [random_int(rng) for _ in range(32)]


def random_active(rng):
    roll = rng.random()
    if roll < 0.35:
        return FULL
    if roll < 0.45:
        return 0
    if roll < 0.75:
        return rng.getrandbits(32)
    if roll < 0.88:
        return rng.getrandbits(32) | rng.getrandbits(32)
    return rng.getrandbits(32) & rng.getrandbits(32) & rng.getrandbits(32)


def random_segment(rng):
    roll = rng.random()
    if roll < 0.3:
        return 0
    if roll < 0.5:
        return 1 << rng.randrange(32)
    if roll < 0.8:
        return rng.getrandbits(32) & rng.getrandbits(32) & rng.getrandbits(32)
    if roll < 0.9:
        return 1 | 1 << 16
    return rng.getrandbits(32)


def random_operation(rng, floating=None):
    if floating is None:
        floating = rng.random() < 0.4
    if floating:
        return FORMAT_F32, rng.choice((FUNCTION_ADD, FUNCTION_ADD, FUNCTION_MIN, FUNCTION_MAX))
    format = rng.choice(INT_FORMATS + (FORMAT_F32,))
    if format == FORMAT_F32:
        return format, rng.choice((FUNCTION_AND, FUNCTION_OR, FUNCTION_XOR))
    return format, rng.randrange(6)


def uses_reserved_code(warp):
    desc = rsu.Descriptor.decode(warp.descriptor)
    if desc.kind == KIND_FLUSH:
        return False
    return desc.executed_operation() != (desc.format, desc.function)


# Case set

class CaseSet:
    def __init__(self, name, lanes_per_tile):
        self.name = name
        self.seed = SEEDS[name]
        self.rng = random.Random(self.seed)
        self.lanes_per_tile = lanes_per_tile
        self.unusual = 0.3 if name == "ops" else 0.01
        self.model = rsu.Model(lanes_per_tile)
        self.warps = []
        self.outcomes = []
        self.groups = []
        self.extra_header = []

    @property
    def next_index(self):
        return len(self.warps)

    def group(self, text):
        self.groups.append((self.next_index, text))

    def add(self, desc, active=FULL, segment=0, data=None, idle=0, drain=False, reset=False):
        if data is None:
            data = [self.rng.getrandbits(32) for _ in range(32)]
        control = idle & rsu.CONTROL_IDLE
        if drain:
            control |= rsu.CONTROL_DRAIN
        if reset:
            control |= rsu.CONTROL_RESET
        warp = rsu.Warp(control, desc, active & FULL, segment & FULL, [v & FULL for v in data])
        outcome = self.model.step(warp)
        self.warps.append(warp)
        self.outcomes.append(outcome)
        return outcome

    def scan(self, kind, format, function, chain=0, first=1, active=FULL, segment=0, data=None,
             fill=0, spill=0, total=0, entry=0, **control):
        if data is None:
            data = random_data(self.rng, format, self.unusual)
        desc = descriptor(kind, format, function, chain, first, fill, spill, total, entry)
        return self.add(desc, active, segment, data, **control)

    def random_scan(self, chain=None, first=1, floating=None, **fields):
        format, function = random_operation(self.rng, floating)
        kind = fields.pop("kind", self.rng.choice(SCAN_KINDS))
        if chain is None:
            chain = self.rng.randrange(4)
        fields.setdefault("active", random_active(self.rng))
        fields.setdefault("segment", random_segment(self.rng))
        return self.scan(kind, format, function, chain, first, **fields)

    def store(self, entry, values, chain=3, **control):
        """Spill values unchanged, since every lane starts a segment."""
        outcome = self.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_OR, chain, 1, FULL, FULL, values,
                            spill=1, entry=entry, **control)
        assert outcome.writes == [(entry, [v & FULL for v in values])]
        return outcome

    def readback(self, entry, chain=3, **control):
        outcome = self.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_OR, chain, 1, FULL, FULL,
                            fill=1, entry=entry, **control)
        assert outcome.result_data == self.model.scratchpad.read(entry)
        return outcome

    def flush(self, entry, desc_noise=0, **control):
        return self.add(descriptor(KIND_FLUSH, entry=entry) | desc_noise, FULL, 0, None, **control)

    def defined_entries(self):
        return [e for e in range(rsu.ENTRIES) if self.model.scratchpad.defined(e)]

    def readback_all(self, entries=None, chain=3):
        for entry in (self.defined_entries() if entries is None else entries):
            self.readback(entry, chain)

    def results(self):
        return rsu.results_of(self.outcomes)

    def header(self, what):
        regenerate = "python3 model/gen_cases.py --out tests/cases"
        if self.lanes_per_tile != 2:
            regenerate += f" --lanes-per-tile {self.lanes_per_tile}"
        return ["generated by model/gen_cases.py from the reference model, do not edit",
                f"regenerate: {regenerate}",
                f"set {self.name}, seed {self.seed}, LANES_PER_TILE {self.lanes_per_tile}"] + what

    def write(self, directory):
        results = self.results()
        resets = [index for index, warp in enumerate(self.warps) if warp.reset]
        if resets:
            self.extra_header.append("core reset markers before warps " + " ".join(map(str, resets)))
        reserved = [index for index, warp in enumerate(self.warps) if uses_reserved_code(warp)]
        if reserved:
            self.extra_header.append(f"{len(reserved)} warps carry a reserved format or function code, "
                                     f"the first is warp {reserved[0]}")
        warp_header = self.header([
            f"{len(self.warps)} warps of 36 words: control, operand_desc, operand_active, "
            "operand_segment, operand_data lanes 0 to 31",
            "control: bit 31 core reset before the warp, bit 30 drain before it, "
            "bits 15:0 idle cycles before it",
        ]) + self.extra_header + [""] + self.group_lines()
        result_header = self.header([
            f"{len(results)} result transfers of 34 words: warp index, result_mask, "
            "result_data lanes 0 to 31",
        ])
        vectors.write_warps(os.path.join(directory, f"{self.name}.warps.hex"), self.warps, warp_header)
        vectors.write_results(os.path.join(directory, f"{self.name}.results.hex"), results,
                              result_header)
        return results

    def group_lines(self):
        lines = []
        bounds = self.groups + [(self.next_index, None)]
        for (start, text), (end, _) in zip(bounds, bounds[1:]):
            if end > start:
                lines.append(f"warps {start}-{end - 1}: {text}")
        return lines


# Set ops

def inactive_segment_starts(cases):
    rng = cases.rng
    ones = [1] * 32
    patterns = [
        (0x11, 1 << 4),
        (1 | 1 << 20, 1 << 20),
        (1 << 2, 1 << 2),
        (1 << 1 | 1 << 3, 1 << 1),
        (1 << 16, 1 << 16),
        (1 << 15 | 1 << 16, 1 << 15 | 1 << 16),
        (1 << 14 | 1 << 17, 1 << 14 | 1 << 15 | 1 << 17),
        (1 << 3 | 1 << 4 | 1 << 9 | 1 << 16 | 1 << 17 | 1 << 30, 1 << 4 | 1 << 9 | 1 << 16 | 1 << 17 | 1 << 31),
        (1 << 31, 1 << 31),
        (1 << 0, 1 << 0),
    ]
    for segment, inactive in patterns:
        cases.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, active=~inactive, segment=segment, data=ones)
    for segment, inactive in patterns[:8]:
        for kind, format, function in ((KIND_REDUCE, FORMAT_U32, FUNCTION_ADD),
                                       (KIND_EXCLUSIVE, FORMAT_U32, FUNCTION_ADD),
                                       (KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD),
                                       (KIND_EXCLUSIVE, FORMAT_S32, FUNCTION_MAX),
                                       (KIND_INCLUSIVE, FORMAT_F32, FUNCTION_XOR)):
            cases.scan(kind, format, function, chain=rng.randrange(4), active=~inactive, segment=segment)


def cancellation_pair(bit):
    """Operands of an f32 add, the larger one negative, whose rounder sum holds this bit alone.

    Bits 0 and 1 never stand alone, because only operands at most one exponent apart cancel that far.
    """
    if bit == 2:
        return 0xC0000000, 0x3FFFFFFF
    if bit == 26:
        return 0x80800000, 0x00000000
    return 0xBF800000 | 1 << (bit - 3), ONE


def single_bit_cancellations(cases):
    # Start a segment at every even lane, so that each odd lane returns its tile's L0 sum as it is
    pairs = [(small, big) for big, small in map(cancellation_pair, range(2, 18))]
    pairs += [cancellation_pair(bit) for bit in range(11, 27)]
    for first in (0, 16):
        data = [value for pair in pairs[first:first + 16] for value in pair]
        cases.scan(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, segment=0x55555555, data=data)


def build_ops(cases):
    rng = cases.rng

    cases.group("inactive segment-start lanes in beat 0, beat 1 and at tile and beat boundaries "
                "(warp 0: u32 add inclusive, all ones, lane 4 inactive, segments at 0 and 4)")
    inactive_segment_starts(cases)

    cases.group("every kind, format and function code, reserved codes included")
    for kind in SCAN_KINDS:
        for format in range(4):
            for function in range(8):
                data_format = FORMAT_F32 if format == FORMAT_F32 else FORMAT_U32
                cases.scan(kind, format, function, chain=rng.randrange(4), active=random_active(rng),
                           segment=random_segment(rng),
                           data=random_data(rng, data_format, cases.unusual),
                           idle=rng.choice((0, 0, 0, 1, 2)))

    cases.group("f32 add, min and max on special values")
    for function in (FUNCTION_ADD, FUNCTION_MIN, FUNCTION_MAX):
        for kind in SCAN_KINDS:
            for _ in range(3):
                data = [rng.choice(F32_SPECIALS) for _ in range(32)]
                cases.scan(kind, FORMAT_F32, function, chain=rng.randrange(4), active=random_active(rng),
                           segment=random_segment(rng), data=data)
    two24 = 0x4B800000
    directed = [
        [NZERO] * 32,
        [NZERO] * 16 + [0] + [NZERO] * 15,
        [0x7F800000, 0xFF800000] + [ONE] * 30,
        [0x7F800001] + [ONE] * 31,
        [two24, ONE, ONE, ONE] + [0] * 28,
        [two24] + [ONE] * 31,
        [0x7F7FFFFF] * 32,
        [0xFF7FFFFF, 0x7F7FFFFF] * 16,
        [ONE, 0xBF800000] * 16,
        [0x00000001] * 32,
        [0x007FFFFF, 0x00000001, 0x80800000, 0x00000001] * 8,
        [0x3F800000, 0x33800000] * 16,
    ]
    for data in directed:
        for kind in (KIND_INCLUSIVE, KIND_EXCLUSIVE):
            cases.scan(kind, FORMAT_F32, FUNCTION_ADD, data=data)
    cases.scan(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, active=~1, data=[NZERO] * 32)
    cases.scan(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_MIN, data=[0, NZERO] * 16)
    cases.scan(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_MAX, data=[NZERO, 0] * 16)
    cases.scan(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_MIN, data=[0x7FC00001, 0xFFC00000] * 16)
    cases.scan(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_MAX, data=[0x7F800001] * 31 + [0xFF800000])

    cases.group("and, or and xor with f32 format on NaN patterns, then f32 add on the same data")
    for function in (FUNCTION_AND, FUNCTION_OR, FUNCTION_XOR):
        for kind in SCAN_KINDS:
            data = [rng.choice(NAN_PATTERNS) for _ in range(32)]
            cases.scan(kind, FORMAT_F32, function, active=random_active(rng), segment=random_segment(rng),
                       data=data)
    pair = [0x7F800000, 0x00000001] * 16
    for function in (FUNCTION_AND, FUNCTION_OR, FUNCTION_XOR, FUNCTION_ADD):
        cases.scan(KIND_INCLUSIVE, FORMAT_F32, function, data=pair)
        cases.scan(KIND_INCLUSIVE, FORMAT_F32, function, data=[0x7FC00001] * 32, segment=0x00000100)

    cases.group("random kinds, formats, functions, segments and masks")
    for _ in range(150):
        first = int(rng.random() < 0.8)
        cases.random_scan(first=first, idle=rng.choice((0, 0, 0, 0, 1, 3)))

    cases.group("all-inactive warps for every format and function")
    for format in range(4):
        for function in range(8):
            if format == FORMAT_RESERVED and function > 1:
                continue
            data = [rng.choice(F32_SPECIALS + INT_SPECIALS) for _ in range(32)]
            cases.scan(rng.choice(SCAN_KINDS), format, function, chain=rng.randrange(4), active=0,
                       segment=random_segment(rng), data=data)
    cases.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, chain=1, data=[3] * 32)
    cases.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, chain=1, first=0, active=0)
    cases.scan(KIND_EXCLUSIVE, FORMAT_U32, FUNCTION_ADD, chain=1, first=0, active=0, segment=1 << 20)

    cases.group("totals flush with unused descriptor fields set, total lane from entry[4:0], read back")
    for lane, entry in enumerate((0, 33, 66, 99, 132, 165)):
        cases.random_scan(chain=lane % 4, total=1, entry=entry)
    noise = descriptor(0, FORMAT_F32, FUNCTION_MAX, chain=2, first=0, fill=1, spill=0, total=1)
    cases.flush(200, desc_noise=noise)
    cases.readback(200)
    cases.flush(201, desc_noise=descriptor(0, FORMAT_RESERVED, 7, chain=3, first=1, spill=1))
    cases.readback(201)

    cases.group("f32 add in L0 cancelling to a single bit of the rounder sum, bits 2 to 26, "
                "negative operand on either side")
    single_bit_cancellations(cases)


# Set chains

def chain_passes(cases, chain, count, kind, format, function, segment_rate=0.0, active=None,
                 first_pass=True):
    rng = cases.rng
    for number in range(count):
        first = int(first_pass and number == 0)
        segment = random_segment(rng) if rng.random() < segment_rate else 0
        mask = random_active(rng) if active is None else active
        cases.scan(kind, format, function, chain, first, active=mask, segment=segment)


def build_chains(cases):
    rng = cases.rng

    cases.group("first=0 on an empty context after reset, then carry edge cases on chain 3")
    cases.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, chain=3, first=0, data=[1] * 32)
    cases.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, chain=3, first=0, active=0)
    cases.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, chain=3, first=0, segment=1)
    cases.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, chain=3, first=0, segment=1 << 16)
    cases.scan(KIND_EXCLUSIVE, FORMAT_U32, FUNCTION_ADD, chain=3, first=0, segment=1 << 5, active=~1)
    cases.scan(KIND_REDUCE, FORMAT_U32, FUNCTION_ADD, chain=3, first=0, segment=1 << 31)

    cases.group("INT32 chains of several passes, one chain at a time")
    chain_passes(cases, 0, 6, KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD)
    chain_passes(cases, 1, 6, KIND_EXCLUSIVE, FORMAT_S32, FUNCTION_MIN, segment_rate=0.3)
    chain_passes(cases, 2, 5, KIND_REDUCE, FORMAT_U32, FUNCTION_XOR, segment_rate=0.3)
    chain_passes(cases, 3, 5, KIND_INCLUSIVE, FORMAT_U32, FUNCTION_MAX, segment_rate=0.5)
    chain_passes(cases, 0, 4, KIND_INCLUSIVE, FORMAT_S32, FUNCTION_ADD, active=FULL)

    cases.group("INT32 chains on four contexts, round robin")
    for number in range(24):
        chain = number % 4
        format, function = random_operation(rng, floating=False)
        cases.scan(rng.choice(SCAN_KINDS), format, function, chain, int(number < 4),
                   active=random_active(rng), segment=random_segment(rng) if rng.random() < 0.3 else 0)

    cases.group("FP32 chains of several passes, one chain at a time")
    chain_passes(cases, 0, 8, KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD)
    chain_passes(cases, 1, 6, KIND_EXCLUSIVE, FORMAT_F32, FUNCTION_MAX, segment_rate=0.3)
    chain_passes(cases, 2, 6, KIND_REDUCE, FORMAT_F32, FUNCTION_MIN, segment_rate=0.3)
    chain_passes(cases, 3, 6, KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, active=FULL)

    cases.group("two FP32 chains interleaved, alternating warps on chains 2 and 3")
    for number in range(24):
        chain = 2 + number % 2
        kind = rng.choice((KIND_INCLUSIVE, KIND_INCLUSIVE, KIND_EXCLUSIVE, KIND_REDUCE))
        function = FUNCTION_ADD if chain == 2 else rng.choice((FUNCTION_ADD, FUNCTION_MAX))
        cases.scan(kind, FORMAT_F32, function, chain, int(number < 2), active=random_active(rng),
                   segment=random_segment(rng) if rng.random() < 0.2 else 0)

    cases.group("format changes inside a chain, context bits reused as they are")
    cases.scan(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, chain=1, first=1)
    cases.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, chain=1, first=0)
    cases.scan(KIND_EXCLUSIVE, FORMAT_S32, FUNCTION_MAX, chain=1, first=0)
    cases.scan(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_MIN, chain=1, first=0)
    cases.scan(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_XOR, chain=1, first=0,
               data=[rng.choice(NAN_PATTERNS) for _ in range(32)])
    cases.scan(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, chain=1, first=0)
    cases.scan(KIND_REDUCE, FORMAT_U32, FUNCTION_ADD, chain=0, first=1)
    cases.scan(KIND_REDUCE, FORMAT_F32, FUNCTION_ADD, chain=0, first=0)
    cases.scan(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_OR, chain=0, first=1, data=[0x7FC00001] * 32)
    cases.scan(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_MAX, chain=0, first=0, active=0)
    cases.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, chain=0, first=0, data=[0] * 32)
    for _ in range(4):
        cases.scan(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, chain=2, first=1)
        cases.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, chain=2, first=0)

    cases.group("new scan (first=1) right after an f32 chain pass on the same chain, both orders")
    chain_passes(cases, 2, 3, KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD)
    cases.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, chain=2, first=1)
    cases.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, chain=2, first=0)
    chain_passes(cases, 3, 3, KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD)
    cases.scan(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, chain=3, first=1)
    cases.scan(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, chain=3, first=0)
    chain_passes(cases, 1, 2, KIND_EXCLUSIVE, FORMAT_F32, FUNCTION_MAX)
    cases.scan(KIND_EXCLUSIVE, FORMAT_F32, FUNCTION_MAX, chain=1, first=1)
    cases.scan(KIND_EXCLUSIVE, FORMAT_F32, FUNCTION_MAX, chain=1, first=0)
    cases.scan(KIND_REDUCE, FORMAT_F32, FUNCTION_ADD, chain=0, first=0)
    cases.scan(KIND_REDUCE, FORMAT_S32, FUNCTION_MIN, chain=0, first=1)
    cases.scan(KIND_REDUCE, FORMAT_F32, FUNCTION_ADD, chain=0, first=1)

    cases.group("exclusive scans across passes")
    chain_passes(cases, 0, 5, KIND_EXCLUSIVE, FORMAT_U32, FUNCTION_ADD, segment_rate=0.4)
    chain_passes(cases, 1, 5, KIND_EXCLUSIVE, FORMAT_F32, FUNCTION_ADD)
    chain_passes(cases, 2, 4, KIND_EXCLUSIVE, FORMAT_S32, FUNCTION_MAX, active=0xFFFFFFFE)
    for number in range(4):
        cases.scan(KIND_EXCLUSIVE, FORMAT_U32, FUNCTION_ADD, chain=3, first=int(number == 0),
                   segment=1 if number == 2 else 0, data=[1] * 32)

    cases.group("chained passes with fill, spill and total capture, then read back")
    for number in range(4):
        cases.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, chain=0, first=int(number == 0), spill=1,
                   total=1, entry=10 + number)
    for number in range(4):
        cases.scan(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, chain=1, first=int(number == 0),
                   fill=int(number > 0), spill=1, entry=20)
    for number in range(4):
        cases.scan(KIND_EXCLUSIVE, FORMAT_U32, FUNCTION_ADD, chain=2, first=int(number == 0), fill=1,
                   entry=10 + number)
    cases.flush(30)
    cases.readback_all(chain=3)

    cases.group("random chained traffic on four contexts, INT32 and FP32 mixed")
    started = set()
    for _ in range(70):
        chain = rng.randrange(4)
        first = int(chain not in started or rng.random() < 0.15)
        started.add(chain)
        cases.random_scan(chain=chain, first=first, idle=rng.choice((0, 0, 0, 1)))


# Set scratchpad

def filler(cases, count):
    for _ in range(count):
        cases.random_scan(chain=1, first=1, floating=False)


def distinct_lanes(cases, entry):
    return [(0xC0000000 | entry << 16 | lane << 8 | cases.rng.getrandbits(8)) ^ (lane << 26)
            for lane in range(32)]


def totals_recipe(cases, label, format, function, warp_data, warp_active, base_entry, flush_entry,
                  chain):
    """Reduce each warp with a total, flush, reduce the totals, and run the same warps as one chain."""
    count = len(warp_data)
    empty = [lane for lane, active in enumerate(warp_active) if active == 0]
    for lane, (data, active) in enumerate(zip(warp_data, warp_active)):
        cases.scan(KIND_REDUCE, format, function, chain=lane % 4, active=active, data=data, total=1,
                   entry=base_entry + lane)
    cases.flush(flush_entry)
    used = (1 << count) - 1
    cleared = used
    for lane in empty:
        cleared &= ~(1 << lane)
    final_cleared = cases.scan(KIND_REDUCE, format, function, chain=0, active=cleared, fill=1,
                               entry=flush_entry)
    final_uncleared = cases.scan(KIND_REDUCE, format, function, chain=0, active=used, fill=1,
                                 entry=flush_entry)
    last = None
    for number, (data, active) in enumerate(zip(warp_data, warp_active)):
        last = cases.scan(KIND_REDUCE, format, function, chain=chain, first=int(number == 0),
                          active=active, data=data)
    values = (final_cleared.result_data[31], final_uncleared.result_data[31], last.result_data[31])
    cases.extra_header.append(
        f"totals recipe {label}: lane 31 of the final pass {values[0]:08x} with the empty lanes "
        f"{empty} cleared, {values[1]:08x} with them active, chain {values[2]:08x}")
    return values


def build_scratchpad(cases):
    rng = cases.rng

    cases.group("spill of distinct lane values (bank map), read back, fill into a scan")
    entries = (0, 1, 7, 8, 37, 128, 200, 255)
    for entry in entries:
        cases.store(entry, distinct_lanes(cases, entry))
    for entry in entries:
        cases.readback(entry, chain=2)
    for entry in entries[:4]:
        cases.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, chain=1, fill=1, entry=entry)
        cases.scan(KIND_EXCLUSIVE, FORMAT_F32, FUNCTION_ADD, chain=1, fill=1, entry=entry,
                   active=random_active(rng))

    cases.group("fill after spill at 1, 2, 3, 11, 12, 21, 22, 23 and 30 warps")
    for number, distance in enumerate((1, 2, 3, 11, 12, 21, 22, 23, 30)):
        entry = 40 + number
        cases.store(entry, distinct_lanes(cases, entry))
        filler(cases, distance - 1)
        cases.readback(entry)

    cases.group("fill after flush at 1, 2, 21, 22 and 23 warps")
    for number, distance in enumerate((1, 2, 21, 22, 23)):
        entry = 50 + number
        cases.random_scan(chain=0, total=1, entry=number)
        cases.flush(entry)
        filler(cases, distance - 1)
        cases.readback(entry)

    cases.group("totals flush between chained passes, INT32 and FP32 chains")
    cases.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, chain=0, first=1, total=1, entry=3)
    cases.flush(60)
    cases.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, chain=0, first=0)
    cases.scan(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, chain=2, first=1, total=1, entry=4)
    cases.flush(61)
    cases.scan(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, chain=2, first=0, total=1, entry=5)
    cases.flush(62)
    cases.scan(KIND_EXCLUSIVE, FORMAT_F32, FUNCTION_ADD, chain=2, first=0)
    for entry in (60, 61, 62):
        cases.readback(entry)

    cases.group("total captures issued right before and right after a flush")
    cases.scan(KIND_REDUCE, FORMAT_U32, FUNCTION_ADD, chain=0, total=1, entry=7)
    cases.flush(63)
    cases.scan(KIND_REDUCE, FORMAT_U32, FUNCTION_MAX, chain=0, total=1, entry=7)
    cases.scan(KIND_REDUCE, FORMAT_U32, FUNCTION_ADD, chain=1, total=1, entry=8)
    cases.flush(64)
    cases.scan(KIND_REDUCE, FORMAT_F32, FUNCTION_ADD, chain=2, total=1, entry=9)
    cases.flush(65)
    cases.scan(KIND_REDUCE, FORMAT_F32, FUNCTION_MIN, chain=2, total=1, entry=9)
    cases.scan(KIND_REDUCE, FORMAT_U32, FUNCTION_XOR, chain=3, total=1, entry=9)
    cases.flush(66)
    cases.scan(KIND_REDUCE, FORMAT_U32, FUNCTION_XOR, chain=3, total=1, entry=10)
    cases.scan(KIND_REDUCE, FORMAT_F32, FUNCTION_ADD, chain=2, total=1, entry=10)
    cases.flush(67)
    cases.scan(KIND_REDUCE, FORMAT_F32, FUNCTION_MAX, chain=1, first=1, total=1, entry=11)
    cases.scan(KIND_REDUCE, FORMAT_F32, FUNCTION_MAX, chain=1, first=0, total=1, entry=11)
    cases.flush(68)
    for entry in range(63, 69):
        cases.readback(entry)

    cases.group("overwrite of an entry with fewer ones, read back")
    cases.store(70, [FULL] * 32)
    cases.store(70, [1 << (lane % 32) for lane in range(32)])
    cases.readback(70)
    cases.store(71, [FULL] * 32)
    filler(cases, 12)
    cases.store(71, [0] * 32)
    cases.readback(71)
    cases.store(72, [FULL] * 32)
    cases.flush(72)
    cases.readback(72)
    cases.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_AND, chain=1, data=[FULL] * 32, spill=1, entry=73)
    cases.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_AND, chain=1, data=[0x0F0F0F0F] * 32, spill=1,
               entry=73)
    cases.readback(73)

    cases.group("fill and spill of one entry in one pass, repeated on one entry")
    cases.store(74, [lane + 1 for lane in range(32)])
    for _ in range(3):
        cases.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, chain=1, fill=1, spill=1, entry=74)
    cases.readback(74)
    cases.store(75, random_data(rng, FORMAT_F32))
    for kind in (KIND_INCLUSIVE, KIND_EXCLUSIVE, KIND_REDUCE):
        cases.scan(kind, FORMAT_F32, FUNCTION_ADD, chain=2, fill=1, spill=1, entry=75, active=random_active(rng))
    cases.readback(75)
    cases.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, chain=0, fill=1, spill=1, total=1, entry=74)
    cases.readback(74)

    cases.group("totals recipe against one chain over the same warps (final passes fill the flushed "
                "entry with and without the empty lanes cleared in operand_active)")
    count = 12
    data = [random_data(rng, FORMAT_U32) for _ in range(count)]
    active = [random_active(rng) | 1 for _ in range(count)]
    active[5] = 0
    cleared, uncleared, chained = totals_recipe(cases, "u32 add", FORMAT_U32, FUNCTION_ADD, data, active,
                                                128, 96, chain=1)
    assert cleared == uncleared == chained
    data = [[NZERO] * 32 for _ in range(6)]
    active = [FULL, 0x0000FFFF, 0xFFFF0000, 0, 0x00000001, 0x80000000]
    cleared, uncleared, chained = totals_recipe(cases, "f32 add of -0", FORMAT_F32, FUNCTION_ADD, data,
                                                active, 160, 97, chain=2)
    assert cleared == chained == NZERO and uncleared == 0
    data = [[moderate_f32(rng) for _ in range(32)] for _ in range(10)]
    active = [random_active(rng) | 1 for _ in range(10)]
    active[2] = 0
    totals_recipe(cases, "f32 add", FORMAT_F32, FUNCTION_ADD, data, active, 192, 98, chain=3)
    data = [[moderate_f32(rng) for _ in range(32)] for _ in range(10)]
    active = [random_active(rng) | 1 for _ in range(10)]
    active[9] = 0
    cleared, uncleared, chained = totals_recipe(cases, "f32 max", FORMAT_F32, FUNCTION_MAX, data, active,
                                                224, 99, chain=3)
    assert cleared == uncleared == chained

    cases.group("read back of every entry written")
    cases.readback_all(chain=3)


# Set mixed

def build_mixed(cases):
    rng = cases.rng
    entry_range = 24

    cases.group("setup stores of entries 0 to 23")
    for entry in range(entry_range):
        cases.store(entry, random_data(rng, FORMAT_U32))

    cases.group("random mix of scans, chains, fills, spills, total captures, flushes and read backs")
    started = set()
    for _ in range(360):
        roll = rng.random()
        idle = rng.choice((0, 0, 0, 0, 0, 1, 2, 5))
        entry = rng.randrange(entry_range)
        if roll < 0.08:
            cases.flush(entry, idle=idle)
            continue
        if roll < 0.16:
            cases.readback(entry, chain=rng.randrange(4), idle=idle)
            continue
        chain = rng.randrange(4)
        first = int(chain not in started or rng.random() < 0.3)
        started.add(chain)
        fill = int(rng.random() < 0.3)
        spill = int(rng.random() < 0.3)
        total = int(rng.random() < 0.25)
        if total and not (fill or spill):
            entry = rng.randrange(rsu.ENTRIES)
        if rng.random() < 0.05:
            cases.random_scan(chain=chain, first=first, active=0, fill=fill, spill=spill, total=total,
                              entry=entry, idle=idle)
        else:
            cases.random_scan(chain=chain, first=first, fill=fill, spill=spill, total=total, entry=entry,
                              idle=idle)

    cases.group("read back of every entry written")
    cases.readback_all(chain=3)


# Set reset

def build_reset(cases):
    rng = cases.rng

    def traffic(count, spill_entries=(), floating=None):
        for _ in range(count):
            roll = rng.random()
            chain = rng.randrange(4)
            if spill_entries and roll < 0.3:
                cases.random_scan(chain=chain, first=int(rng.random() < 0.3), spill=1,
                                  entry=rng.choice(spill_entries), floating=floating)
            elif roll < 0.45:
                cases.random_scan(chain=chain, first=0, total=1, entry=rng.randrange(32), floating=floating)
            else:
                cases.random_scan(chain=chain, first=int(rng.random() < 0.3), floating=floating)

    cases.group("stores of entries 0 to 15 long before the first reset")
    for entry in range(16):
        cases.store(entry, random_data(rng, FORMAT_U32))
    traffic(20)

    cases.group("chains and spills to entries 100 to 107 right before reset 1")
    for chain in range(4):
        cases.random_scan(chain=chain, first=1, total=1, entry=chain)
    traffic(12, spill_entries=tuple(range(100, 108)))

    cases.group("reset 1, then first=0 on every chain (contexts empty) and a flush (totals zero)")
    cases.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, chain=0, first=0, data=[1] * 32, reset=True)
    for chain in (1, 2, 3):
        cases.random_scan(chain=chain, first=0)
    cases.flush(110)
    cases.readback(110)
    traffic(20)

    cases.group("reset 2, first warp a fill of an entry stored long before")
    cases.readback(3, reset=True)
    for entry in (0, 1, 2):
        cases.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, chain=1, fill=1, entry=entry)
    traffic(18, spill_entries=(111, 112))

    cases.group("reset 3, first warp a spill over an entry spilled right before the reset, then its fill")
    cases.store(111, random_data(rng, FORMAT_U32), reset=True)
    cases.readback(111)
    traffic(20)

    cases.group("resets 4 and 5 on consecutive warps")
    cases.random_scan(chain=2, first=0, total=1, entry=5, reset=True)
    cases.random_scan(chain=2, first=0, total=1, entry=6, reset=True)
    cases.flush(113)
    cases.readback(113)
    traffic(16)

    cases.group("FP32 chains interleaved, reset 6 in the middle")
    for number in range(10):
        cases.scan(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, chain=2 + number % 2, first=int(number < 2),
                   total=1, entry=number)
    cases.scan(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, chain=2, first=0, reset=True)
    for number in range(9):
        cases.scan(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, chain=2 + (number + 1) % 2, first=0,
                   total=1, entry=number)
    cases.flush(114)
    cases.readback(114)

    cases.group("reset 7 during fills and spills, first warp a total capture then a flush")
    for entry in range(16):
        if cases.model.scratchpad.defined(entry):
            cases.scan(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_XOR, chain=entry % 4, fill=1, spill=1,
                       entry=entry)
    cases.scan(KIND_REDUCE, FORMAT_U32, FUNCTION_ADD, chain=0, total=1, entry=20, data=[2] * 32,
               reset=True)
    cases.flush(115)
    cases.readback(115)
    traffic(12)

    cases.group("reset 8 with idle cycles before it, then a readback of every defined entry")
    cases.readback(cases.defined_entries()[0], reset=True, idle=20)
    cases.readback_all(chain=3)
    cases.extra_header.append("entries spilled or flushed by one of the 16 warps before a reset are "
                              "not filled after it unless written again")


# Set workload

def build_workload(cases):
    rng = cases.rng
    phases = []

    def phase(name, text):
        if phases:
            phases[-1][2] = cases.next_index - 1
        phases.append([name, cases.next_index, None])
        cases.group(f"{name}: {text}")

    phase("setup", "stores of every entry")
    for entry in range(rsu.ENTRIES):
        format = FORMAT_F32 if entry % 2 else FORMAT_U32
        cases.store(entry, random_data(rng, format), drain=entry == 0)

    phase("A", "back-to-back fill and spill of one entry per warp, chained INT32 scans on chains 0 to 2, "
          "single-warp FP32 operations on chain 3")
    for number in range(1024):
        entry = number % rsu.ENTRIES
        drain = number == 0
        total = int(rng.random() < 0.125)
        if rng.random() < 0.25:
            format, function = FORMAT_F32, rng.choice((FUNCTION_ADD, FUNCTION_MIN, FUNCTION_MAX))
            cases.scan(rng.choice(SCAN_KINDS), format, function, chain=3, first=1,
                       active=FULL if rng.random() < 0.7 else random_active(rng),
                       segment=random_segment(rng) if rng.random() < 0.3 else 0,
                       fill=1, spill=1, total=total, entry=entry, drain=drain)
        else:
            chain = rng.randrange(3)
            format, function = random_operation(rng, floating=False)
            cases.scan(rng.choice(SCAN_KINDS), format, function, chain=chain, first=int(number < 3),
                       active=FULL if rng.random() < 0.7 else random_active(rng),
                       segment=random_segment(rng) if rng.random() < 0.3 else 0,
                       fill=1, spill=1, total=total, entry=entry, drain=drain)

    phase("B", "result-producing mixed work, INT32 chains, FP32 single warps, one FP32 chain "
          "among other work, fills")
    for number in range(384):
        drain = number == 0
        roll = rng.random()
        fill = int(rng.random() < 0.3)
        entry = rng.randrange(rsu.ENTRIES)
        if number % 3 == 0:
            cases.scan(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, chain=0, first=int(number == 0),
                       active=random_active(rng) if roll < 0.2 else FULL,
                       data=random_data(rng, FORMAT_F32, 0), drain=drain)
        elif roll < 0.5:
            format, function = random_operation(rng, floating=False)
            chain = 1 + number % 2
            cases.scan(rng.choice(SCAN_KINDS), format, function, chain=chain, first=int(number < 3),
                       active=random_active(rng), segment=random_segment(rng), fill=fill, entry=entry,
                       total=int(rng.random() < 0.2))
        else:
            format, function = FORMAT_F32, rng.choice((FUNCTION_ADD, FUNCTION_MIN, FUNCTION_MAX))
            cases.scan(rng.choice(SCAN_KINDS), format, function, chain=3, first=1,
                       active=random_active(rng), segment=random_segment(rng), fill=fill, entry=entry)

    phase("C", "one FP32 chain alone on chain 0")
    for number in range(128):
        kind = KIND_INCLUSIVE if number % 4 else rng.choice(SCAN_KINDS)
        cases.scan(kind, FORMAT_F32, FUNCTION_ADD, chain=0, first=int(number == 0),
                   active=FULL if rng.random() < 0.8 else random_active(rng),
                   data=random_data(rng, FORMAT_F32, 0), drain=number == 0)

    phase("D", "two FP32 chains interleaved, alternating warps on chains 1 and 2")
    for number in range(256):
        chain = 1 + number % 2
        function = FUNCTION_ADD if chain == 1 else rng.choice((FUNCTION_ADD, FUNCTION_MAX))
        kind = KIND_INCLUSIVE if number % 5 else rng.choice(SCAN_KINDS)
        cases.scan(kind, FORMAT_F32, function, chain=chain, first=int(number < 2),
                   active=FULL if rng.random() < 0.8 else random_active(rng),
                   data=random_data(rng, FORMAT_F32, 0), drain=number == 0)

    phase("readback", "read back of every entry, fills without spill")
    for entry in range(rsu.ENTRIES):
        cases.readback(entry, chain=3, drain=entry == 0)
    phases[-1][2] = cases.next_index - 1

    cases.extra_header.append("phases (first and last warp index, 0-based; the first warp of each "
                              "phase has the drain bit):")
    for name, first, last in phases:
        cases.extra_header.append(f"  {first:5d} {last:5d}  {name}")
    return [(first, last) for _, first, last in phases], [name for name, _, _ in phases]


BUILDERS = {
    "ops": build_ops,
    "chains": build_chains,
    "scratchpad": build_scratchpad,
    "mixed": build_mixed,
    "reset": build_reset,
    "workload": build_workload,
}


def generate(name, directory, lanes_per_tile):
    cases = CaseSet(name, lanes_per_tile)
    extra = BUILDERS[name](cases)
    results = cases.write(directory)
    if name == "workload":
        ranges, names = extra
        words = [len(ranges)]
        for first, last in ranges:
            words += [first, last]
        header = cases.header(["word 0 number of phases, then the first and last warp index "
                               "(0-based) of each phase"])
        header += [f"phase {number}: {text}" for number, text in enumerate(names)]
        vectors.write_words(os.path.join(directory, "workload.phases.hex"), words, header)
    return len(cases.warps), len(results)


def check(directory, lanes_per_tile, scratch):
    """Regenerate into a scratch folder, compare, and rerun the model on the committed warps."""
    os.makedirs(scratch, exist_ok=True)
    failures = 0
    for name in BUILDERS:
        generate(name, scratch, lanes_per_tile)
        files = [f"{name}.warps.hex", f"{name}.results.hex"]
        if name == "workload":
            files.append("workload.phases.hex")
        for file in files:
            committed = os.path.join(directory, file)
            if not os.path.exists(committed):
                print(f"gen_cases: FAIL {committed} is missing")
                failures += 1
            elif not filecmp.cmp(committed, os.path.join(scratch, file), shallow=False):
                print(f"gen_cases: FAIL {committed} differs from a fresh generation")
                failures += 1
        if not os.path.exists(os.path.join(directory, files[0])):
            continue
        model = rsu.Model(lanes_per_tile)
        warps = vectors.read_warps(os.path.join(directory, files[0]))
        produced = rsu.results_of(model.run(warps))
        expected = vectors.read_results(os.path.join(directory, files[1]))
        mismatches = vectors.compare_results(expected, produced)
        if mismatches:
            print(f"gen_cases: FAIL {name}: {mismatches[0]}")
            failures += 1
        print(f"gen_cases: {name:<11} {len(warps):5d} warps, {len(produced):5d} transfers, "
              f"{'matches' if not mismatches else 'MISMATCH'}")
    print(f"gen_cases: {'PASS' if failures == 0 else 'FAIL'}, committed cases checked in {directory}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Write the Colugo-RSU vector files.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--lanes-per-tile", type=int, default=2, choices=(1, 2))
    parser.add_argument("--sets", nargs="*", default=list(BUILDERS), choices=list(BUILDERS))
    parser.add_argument("--check", action="store_true",
                        help="compare the files in --out with a fresh generation")
    args = parser.parse_args()

    if args.check:
        scratch = os.path.join(ROOT, "build", "model", "cases")
        return check(args.out, args.lanes_per_tile, scratch)

    os.makedirs(args.out, exist_ok=True)
    for name in args.sets:
        warps, results = generate(name, args.out, args.lanes_per_tile)
        print(f"gen_cases: {name:<11} {warps:5d} warps, {results:5d} result transfers")
    print(f"gen_cases: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
