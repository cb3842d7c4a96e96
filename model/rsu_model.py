#!/usr/bin/env python3
# Colugo-RSU reference model

import argparse
import collections
import dataclasses
import sys

import f32
import vectors

MASK32 = 0xFFFFFFFF
WARP_LANES = 32
TILES = 8
CHAINS = 4
ENTRIES = 256
SLOTS = 4

KIND_REDUCE = 0
KIND_INCLUSIVE = 1
KIND_EXCLUSIVE = 2
KIND_FLUSH = 3

FORMAT_U32 = 0
FORMAT_S32 = 1
FORMAT_F32 = 2
FORMAT_RESERVED = 3

FUNCTION_ADD = 0
FUNCTION_MIN = 1
FUNCTION_MAX = 2
FUNCTION_AND = 3
FUNCTION_OR = 4
FUNCTION_XOR = 5

KIND_NAMES = ("reduce", "inclusive", "exclusive", "flush")
FORMAT_NAMES = ("u32", "s32", "f32", "fmt3")
FUNCTION_NAMES = ("add", "min", "max", "and", "or", "xor", "fn6", "fn7")

# Entries spilled or flushed by this many warps before a core reset may or
# may not have been written, so the model marks them undefined.
RESET_UNCERTAIN_WARPS = 16

from vectors import CONTROL_DRAIN, CONTROL_IDLE, CONTROL_RESET, Warp


class ModelError(Exception):
    pass


# Descriptor

@dataclasses.dataclass(frozen=True)
class Descriptor:
    kind: int
    format: int
    function: int
    chain: int
    first: int
    fill: int
    spill: int
    total: int
    entry: int

    @classmethod
    def decode(cls, word):
        return cls(kind=word & 3,
                   format=(word >> 2) & 3,
                   function=(word >> 4) & 7,
                   chain=(word >> 7) & 3,
                   first=(word >> 9) & 1,
                   fill=(word >> 10) & 1,
                   spill=(word >> 11) & 1,
                   total=(word >> 12) & 1,
                   entry=(word >> 13) & 0xFF)

    def encode(self):
        return (self.kind
                | self.format << 2
                | self.function << 4
                | self.chain << 7
                | self.first << 9
                | self.fill << 10
                | self.spill << 11
                | self.total << 12
                | self.entry << 13)

    def executed_operation(self):
        """Format and function as executed, reserved codes giving u32 add."""
        if self.format == FORMAT_RESERVED or self.function > FUNCTION_XOR:
            return FORMAT_U32, FUNCTION_ADD
        return self.format, self.function

    def describe(self):
        if self.kind == KIND_FLUSH:
            return f"flush entry={self.entry}"
        text = (f"{KIND_NAMES[self.kind]} {FORMAT_NAMES[self.format]} "
                f"{FUNCTION_NAMES[self.function]} chain={self.chain} first={self.first}")
        if self.fill:
            text += f" fill={self.entry}"
        if self.spill:
            text += f" spill={self.entry}"
        if self.total:
            text += f" total_lane={self.entry & 31}"
        return text


def descriptor(kind, format=FORMAT_U32, function=FUNCTION_ADD, chain=0, first=1,
               fill=0, spill=0, total=0, entry=0):
    return Descriptor(kind, format, function, chain, first, fill, spill, total, entry).encode()


# Combining functions

def _signed(value):
    return value - (1 << 32) if value & 0x80000000 else value


def _int_add(a, b):
    return (a + b) & MASK32


def _u32_min(a, b):
    return min(a, b)


def _u32_max(a, b):
    return max(a, b)


def _s32_min(a, b):
    return a if _signed(a) <= _signed(b) else b


def _s32_max(a, b):
    return a if _signed(a) >= _signed(b) else b


def _and(a, b):
    return a & b


def _or(a, b):
    return a | b


def _xor(a, b):
    return a ^ b


_FUNCTIONS = {
    (FORMAT_U32, FUNCTION_ADD): (_int_add, 0x00000000),
    (FORMAT_U32, FUNCTION_MIN): (_u32_min, 0xFFFFFFFF),
    (FORMAT_U32, FUNCTION_MAX): (_u32_max, 0x00000000),
    (FORMAT_S32, FUNCTION_ADD): (_int_add, 0x00000000),
    (FORMAT_S32, FUNCTION_MIN): (_s32_min, 0x7FFFFFFF),
    (FORMAT_S32, FUNCTION_MAX): (_s32_max, 0x80000000),
    (FORMAT_F32, FUNCTION_ADD): (f32.add, 0x00000000),
    (FORMAT_F32, FUNCTION_MIN): (f32.minimum_number, f32.POSITIVE_INFINITY),
    (FORMAT_F32, FUNCTION_MAX): (f32.maximum_number, f32.NEGATIVE_INFINITY),
}
for _format in (FORMAT_U32, FORMAT_S32, FORMAT_F32):
    _FUNCTIONS[(_format, FUNCTION_AND)] = (_and, 0xFFFFFFFF)
    _FUNCTIONS[(_format, FUNCTION_OR)] = (_or, 0x00000000)
    _FUNCTIONS[(_format, FUNCTION_XOR)] = (_xor, 0x00000000)


class Operator:
    def __init__(self, format, function):
        self.format = format
        self.function = function
        self.apply, self.identity = _FUNCTIONS[(format, function)]
        self.floating = format == FORMAT_F32 and function <= FUNCTION_MAX

    def __repr__(self):
        return f"{FORMAT_NAMES[self.format]} {FUNCTION_NAMES[self.function]}"


def identity(format, function):
    return _FUNCTIONS[(format, function)][1]


# Elements are (s, e, v), the segment flag, the empty flag and the 32-bit value.
EMPTY = (0, 1, 0)


def combine(operator, left, right):
    left_s, left_e, left_v = left
    right_s, right_e, right_v = right

    # replace NaN operands before the empty selection
    if operator.floating:
        left_v = f32.canonical(left_v)
        right_v = f32.canonical(right_v)

    s = left_s | right_s
    if right_s:
        e, v = right_e, right_v
    elif right_e:
        e, v = left_e, left_v
    elif left_e:
        e, v = right_e, right_v
    else:
        e, v = 0, operator.apply(left_v, right_v)

    if e:
        v = operator.identity
    return (s, e, v)


# Tile network

def beat_network(operator, kind, elements, lanes_per_tile, trace=None):
    """Return the L4 lanes (exclusive formed) and the beat total of one beat."""
    n = lanes_per_tile
    x = [elements[n * t:n * t + n] for t in range(TILES)]

    def neighbour(level, t, distance):
        return level[t - distance] if t >= distance else EMPTY

    # combine the local pair (L0)
    if n == 2:
        p1 = [combine(operator, x[t][0], x[t][1]) for t in range(TILES)]
        tile_total = p1
    else:
        p1 = None
        tile_total = [x[t][0] for t in range(TILES)]

    # build the cross-tile prefix (L1 to L3)
    i1 = [combine(operator, neighbour(tile_total, t, 1), tile_total[t]) for t in range(TILES)]
    i2 = [combine(operator, neighbour(i1, t, 2), i1[t]) for t in range(TILES)]
    inclusive_tile = [combine(operator, neighbour(i2, t, 4), i2[t]) for t in range(TILES)]

    # add the tile prefix to each lane (L4)
    l4 = []
    exclusive = []
    for t in range(TILES):
        left = neighbour(inclusive_tile, t, 1)
        lane0 = combine(operator, left, x[t][0])
        l4.append(lane0)
        exclusive.append(left)
        if n == 2:
            l4.append(combine(operator, left, p1[t]))
            exclusive.append(lane0)
    beat_total = l4[-1]

    # form exclusive lanes
    if kind == KIND_EXCLUSIVE:
        lanes = []
        for k, element in enumerate(exclusive):
            if elements[k][0]:
                lanes.append((1, 1, operator.identity))
            else:
                lanes.append(element)
    else:
        lanes = l4

    if trace is not None:
        trace["L0"] = p1
        trace["L1"] = i1
        trace["L2"] = i2
        trace["L3"] = inclusive_tile
        trace["L4"] = l4
        trace["carry stage"] = lanes
        trace["beat total"] = beat_total
    return lanes, beat_total


# Scratchpad

def bank_of_lane(lane, lanes_per_tile):
    return (lane % (8 * lanes_per_tile)) // lanes_per_tile


def slot_of_lane(lane, lanes_per_tile):
    n = lanes_per_tile
    return n * (lane // (8 * n)) + lane % n


class Scratchpad:
    """Eight banks of 256 rows of four 32-bit slots, None where undefined."""

    def __init__(self, lanes_per_tile):
        self.lanes_per_tile = lanes_per_tile
        self.banks = [[None] * ENTRIES for _ in range(TILES)]

    def write(self, entry, data):
        words = [[0] * SLOTS for _ in range(TILES)]
        for lane in range(WARP_LANES):
            bank = bank_of_lane(lane, self.lanes_per_tile)
            slot = slot_of_lane(lane, self.lanes_per_tile)
            words[bank][slot] = data[lane]
        for bank in range(TILES):
            self.banks[bank][entry] = words[bank]

    def read(self, entry):
        data = []
        for lane in range(WARP_LANES):
            word = self.banks[bank_of_lane(lane, self.lanes_per_tile)][entry]
            if word is None:
                return None
            data.append(word[slot_of_lane(lane, self.lanes_per_tile)])
        return data

    def bank_word(self, bank, entry):
        """The 128-bit row as the SRAM holds it, slot s in bits 32s+31:32s."""
        word = self.banks[bank][entry]
        if word is None:
            return None
        return sum(value << (32 * slot) for slot, value in enumerate(word))

    def defined(self, entry):
        return all(self.banks[bank][entry] is not None for bank in range(TILES))

    def undefine(self, entry):
        for bank in range(TILES):
            self.banks[bank][entry] = None


# Outcomes

@dataclasses.dataclass
class Outcome:
    index: int
    descriptor: Descriptor
    result_mask: int = None
    result_data: list = None
    writes: list = dataclasses.field(default_factory=list)
    pass_total: tuple = None
    trace: list = None

    @property
    def has_result(self):
        return self.result_data is not None


def reduce_mask(segment):
    mask = 1 << 31
    for lane in range(WARP_LANES - 1):
        if segment >> (lane + 1) & 1:
            mask |= 1 << lane
    return mask


class Model:
    def __init__(self, lanes_per_tile=2):
        if lanes_per_tile not in (1, 2):
            raise ValueError("LANES_PER_TILE must be 1 or 2")
        self.lanes_per_tile = lanes_per_tile
        self.beat_lanes = 8 * lanes_per_tile
        self.beats = WARP_LANES // self.beat_lanes
        self.scratchpad = Scratchpad(lanes_per_tile)
        self.index = 0
        self.recent_writes = collections.deque(maxlen=RESET_UNCERTAIN_WARPS)
        self.core_reset()

    def core_reset(self):
        # empty the contexts, which hold (e, v)
        self.contexts = [(1, 0)] * CHAINS
        self.totals = [0] * WARP_LANES
        for entries in self.recent_writes:
            for entry in entries:
                self.scratchpad.undefine(entry)
        self.recent_writes.clear()

    def step(self, warp, trace=False):
        if warp.reset:
            self.core_reset()
        index = self.index
        self.index += 1
        desc = Descriptor.decode(warp.descriptor)
        outcome = Outcome(index=index, descriptor=desc)
        outcome.trace = [] if trace else None

        if desc.kind == KIND_FLUSH:
            data = list(self.totals)
            self.scratchpad.write(desc.entry, data)
            outcome.writes.append((desc.entry, data))
            self.recent_writes.append((desc.entry,))
            return outcome

        format, function = desc.executed_operation()
        operator = Operator(format, function)

        # read the operands
        if desc.fill:
            operands = self.scratchpad.read(desc.entry)
            if operands is None:
                raise ModelError(f"warp {index}: fill from undefined entry {desc.entry}")
        else:
            operands = warp.data
        elements = [(warp.segment >> lane & 1, 1 - (warp.active >> lane & 1), operands[lane] & MASK32)
                    for lane in range(WARP_LANES)]

        # run the beats through the network and the carry loop
        carry = (1, 0) if desc.first else self.contexts[desc.chain]
        values = []
        for beat in range(self.beats):
            beat_trace = {} if trace else None
            low = beat * self.beat_lanes
            lanes, beat_total = beat_network(operator, desc.kind, elements[low:low + self.beat_lanes],
                                             self.lanes_per_tile, beat_trace)
            carry_element = (0, carry[0], carry[1])
            out = [combine(operator, carry_element, lane) for lane in lanes]
            values.extend(v for _, _, v in out)
            if beat == 0 and desc.first:
                carry = (beat_total[1], beat_total[2])
            else:
                _, e, v = combine(operator, carry_element, beat_total)
                carry = (e, v)
            if trace:
                beat_trace["carry in"] = carry_element
                beat_trace["L5"] = out
                beat_trace["carry out"] = carry
                outcome.trace.append(beat_trace)

        # keep the pass total
        self.contexts[desc.chain] = carry
        outcome.pass_total = carry
        if desc.total:
            self.totals[desc.entry & 31] = carry[1]

        # deliver the result or spill it
        if desc.spill:
            self.scratchpad.write(desc.entry, values)
            outcome.writes.append((desc.entry, values))
            self.recent_writes.append((desc.entry,))
        else:
            self.recent_writes.append(())
            outcome.result_data = values
            if desc.kind == KIND_REDUCE:
                outcome.result_mask = reduce_mask(warp.segment)
            else:
                outcome.result_mask = warp.active & MASK32
        return outcome

    def run(self, warps):
        return [self.step(warp) for warp in warps]


def results_of(outcomes):
    return [(o.index, o.result_mask, o.result_data) for o in outcomes if o.has_result]


# Command line

def _element_text(element):
    if element is None:
        return "-"
    s, e, v = element
    return f"s={s} {'empty' if e else f'{v:08x}'}"


def print_trace(outcome, lanes_per_tile, out=sys.stdout):
    print(f"warp {outcome.index}: {outcome.descriptor.describe()}", file=out)
    for beat, levels in enumerate(outcome.trace):
        print(f"beat {beat}", file=out)
        for name in ("L0", "L1", "L2", "L3"):
            if levels[name] is None:
                continue
            cells = "  ".join(f"t{t}:{_element_text(el)}" for t, el in enumerate(levels[name]))
            print(f"  {name:<11} {cells}", file=out)
        for name in ("L4", "carry stage", "L5"):
            cells = "  ".join(f"{beat * 8 * lanes_per_tile + k}:{_element_text(el)}"
                              for k, el in enumerate(levels[name]))
            print(f"  {name:<11} {cells}", file=out)
        print(f"  beat total  {_element_text(levels['beat total'])}", file=out)
        e, v = levels["carry out"]
        print(f"  carry out   {'empty' if e else f'{v:08x}'}", file=out)


def main():
    parser = argparse.ArgumentParser(description="Run the Colugo-RSU model on a warps file.")
    parser.add_argument("warps", help="NAME.warps.hex")
    parser.add_argument("--lanes-per-tile", type=int, default=2, choices=(1, 2))
    parser.add_argument("--results", help="write the result transfers to this file")
    parser.add_argument("--expect", help="compare the result transfers with this file")
    parser.add_argument("--trace", type=int, metavar="WARP", help="print the network of one warp")
    args = parser.parse_args()

    warps = vectors.read_warps(args.warps)
    print(f"model: {len(warps)} warps from {args.warps}, LANES_PER_TILE {args.lanes_per_tile}")
    model = Model(args.lanes_per_tile)
    outcomes = []
    for index, warp in enumerate(warps):
        outcome = model.step(warp, trace=index == args.trace)
        if index == args.trace:
            print_trace(outcome, args.lanes_per_tile)
        outcomes.append(outcome)
    results = results_of(outcomes)
    print(f"model: {len(results)} result transfers")

    if args.results:
        vectors.write_results(args.results, results, [f"model/rsu_model.py {args.warps}"])
        print(f"model: wrote {args.results}")

    if args.expect:
        expected = vectors.read_results(args.expect)
        mismatches = vectors.compare_results(expected, results)
        for line in mismatches[:20]:
            print(f"model: MISMATCH {line}")
        if mismatches:
            print(f"model: FAIL, {len(mismatches)} mismatches against {args.expect}")
            return 1
        print(f"model: PASS, {len(results)} transfers match {args.expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
