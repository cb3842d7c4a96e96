#!/usr/bin/env python3
"""Reference of eight lane tiles wired as a beat network, with stimulus generation and log checking."""

import argparse
import random
import sys

import numpy as np

TILES = 8
LANES = 2 * TILES
WORDS_PER_CYCLE = 38

KIND_REDUCE, KIND_INCLUSIVE, KIND_EXCLUSIVE, KIND_FLUSH = 0, 1, 2, 3
FORMAT_U32, FORMAT_S32, FORMAT_F32 = 0, 1, 2
FUNCTION_ADD, FUNCTION_MIN, FUNCTION_MAX, FUNCTION_AND, FUNCTION_OR, FUNCTION_XOR = range(6)

MASK32 = 0xFFFFFFFF
CANONICAL_NAN = 0x7FC00000

# Stages counted in working cycles from the input register
STAGE_L1_OUT, STAGE_L2_OUT, STAGE_L3_OUT, STAGE_L4_OUT = 3, 6, 9, 12
STAGE_TOTAL = 15
STAGE_CARRY = 16
STAGE_CAPTURE = 18
STAGE_OUT = 19

MISSING = (0, 1, 0)

# f32 add outcomes seen by the reference
F32_OUTCOMES = {"f32_adds": 0, "nan_results": 0, "infinite_results": 0, "subnormal_results": 0, "zero_results": 0}


# Element operator

def is_nan(value):
    return (value & 0x7F800000) == 0x7F800000 and (value & 0x007FFFFF) != 0


def identity(fmt, function):
    if function == FUNCTION_MIN:
        return {FORMAT_F32: 0x7F800000, FORMAT_S32: 0x7FFFFFFF}.get(fmt, 0xFFFFFFFF)
    if function == FUNCTION_MAX:
        return {FORMAT_F32: 0xFF800000, FORMAT_S32: 0x80000000}.get(fmt, 0x00000000)
    if function == FUNCTION_AND:
        return 0xFFFFFFFF
    return 0


def float_arith(fmt, function):
    return fmt == FORMAT_F32 and function in (FUNCTION_ADD, FUNCTION_MIN, FUNCTION_MAX)


def f32_add(a, b):
    pair = np.array([a, b], dtype=np.uint32).view(np.float32)
    with np.errstate(all="ignore"):
        total = np.float32(pair[0] + pair[1])
    return int(np.array([total], dtype=np.float32).view(np.uint32)[0])


def f32_order(value):
    return (~value & MASK32) if value & 0x80000000 else (value | 0x80000000)


def signed(value):
    return value - (1 << 32) if value & 0x80000000 else value


def operate(a, b, fmt, function):
    if function == FUNCTION_AND:
        return a & b
    if function == FUNCTION_OR:
        return a | b
    if function == FUNCTION_XOR:
        return a ^ b
    if fmt == FORMAT_F32:
        if function == FUNCTION_ADD:
            total = f32_add(a, b)
            magnitude = total & 0x7FFFFFFF
            F32_OUTCOMES["f32_adds"] += 1
            F32_OUTCOMES["nan_results"] += is_nan(total)
            F32_OUTCOMES["infinite_results"] += magnitude == 0x7F800000
            F32_OUTCOMES["subnormal_results"] += 0 < magnitude < 0x00800000
            F32_OUTCOMES["zero_results"] += magnitude == 0
            return total
        if is_nan(a):
            return b
        if is_nan(b):
            return a
        pick_a = f32_order(a) <= f32_order(b)
        if function == FUNCTION_MAX:
            pick_a = f32_order(a) >= f32_order(b)
        return a if pick_a else b
    if function == FUNCTION_ADD:
        return (a + b) & MASK32
    key = signed if fmt == FORMAT_S32 else (lambda value: value)
    if function == FUNCTION_MIN:
        return a if key(a) <= key(b) else b
    return a if key(a) >= key(b) else b


def combine(left, right, fmt, function):
    left_s, left_e, left_v = left
    right_s, right_e, right_v = right
    arith = float_arith(fmt, function)
    if arith:
        left_v = CANONICAL_NAN if is_nan(left_v) else left_v
        right_v = CANONICAL_NAN if is_nan(right_v) else right_v
    s = left_s | right_s
    if right_s:
        e, v = right_e, right_v
    elif right_e:
        e, v = left_e, left_v
    elif left_e:
        e, v = right_e, right_v
    else:
        e, v = 0, operate(left_v, right_v, fmt, function)
    if e:
        v = identity(fmt, function)
    elif arith and is_nan(v):
        v = CANONICAL_NAN
    return (s, e, v)


def pack(element):
    s, e, v = element
    return (s << 33) | (e << 32) | v


# Beat network

class Beat:
    def __init__(self, inputs):
        self.kind = inputs["kind"]
        self.fmt = inputs["format"]
        self.function = inputs["function"]
        self.index = inputs["index"]
        self.mask = inputs["mask"]
        self.stage = 0
        self.carry = None
        self.flush_values = None
        self.results = None
        lanes = inputs["fill_data"] if inputs["fill"] else inputs["beat_data"]
        active = inputs["active"]
        segment = inputs["segment"]
        self.segment = segment
        elements = [((segment >> lane) & 1, 1 - ((active >> lane) & 1), lanes[lane]) for lane in range(LANES)]
        self.network(elements)

    def network(self, elements):
        c = lambda a, b: combine(a, b, self.fmt, self.function)
        x0 = [elements[2 * t] for t in range(TILES)]
        x1 = [elements[2 * t + 1] for t in range(TILES)]
        pair = [c(x0[t], x1[t]) for t in range(TILES)]
        level1 = [c(pair[t - 1] if t >= 1 else MISSING, pair[t]) for t in range(TILES)]
        level2 = [c(level1[t - 2] if t >= 2 else MISSING, level1[t]) for t in range(TILES)]
        prefix = [c(level2[t - 4] if t >= 4 else MISSING, level2[t]) for t in range(TILES)]
        before = [prefix[t - 1] if t >= 1 else MISSING for t in range(TILES)]
        lane0 = [c(before[t], x0[t]) for t in range(TILES)]
        lane1 = [c(before[t], pair[t]) for t in range(TILES)]
        self.links = {
            STAGE_L1_OUT: [pack(value) for value in pair],
            STAGE_L2_OUT: [pack(value) for value in level1],
            STAGE_L3_OUT: [pack(value) for value in level2],
            STAGE_L4_OUT: [pack(value) for value in prefix],
            STAGE_TOTAL: [pack(value) for value in lane1],
        }
        self.scan = []
        for t in range(TILES):
            if self.kind == KIND_EXCLUSIVE:
                first, second = before[t], lane0[t]
                if (self.segment >> (2 * t)) & 1:
                    first = (1, 1, first[2])
                if (self.segment >> (2 * t + 1)) & 1:
                    second = (1, 1, second[2])
            else:
                first, second = lane0[t], lane1[t]
            self.scan.append((first, second))

    def apply_carry(self, carry):
        self.carry = carry
        carry_element = (0, carry[0], carry[1])
        self.results = []
        for t in range(TILES):
            first, second = self.scan[t]
            out0 = combine(carry_element, first, self.fmt, self.function)
            out1 = combine(carry_element, second, self.fmt, self.function)
            self.results.append((out0[2], out1[2]))

    def capture(self, totals):
        base = 16 * self.index
        self.flush_values = [(totals[base + 2 * t], totals[base + 2 * t + 1]) for t in range(TILES)]

    def result_data(self, t):
        first, second = self.flush_values[t] if self.kind == KIND_FLUSH else self.results[t]
        return (second << 32) | first


# Stimulus file

def encode(cycle):
    control = (cycle["rst"] | cycle["stall"] << 1 | cycle["force"] << 2 | cycle["beat_valid"] << 3
               | cycle["index"] << 4 | cycle["kind"] << 5 | cycle["format"] << 7 | cycle["function"] << 9
               | cycle["fill"] << 12 | cycle["write_valid"] << 13 | cycle["write_lane"][0] << 15
               | cycle["write_lane"][1] << 20 | cycle["carry"][0] << 25)
    words = [control, cycle["active"] | cycle["segment"] << 16, cycle["mask"], cycle["carry"][1],
             cycle["write_value"][0], cycle["write_value"][1]]
    return words + list(cycle["beat_data"]) + list(cycle["fill_data"])


def decode(words):
    control = words[0]
    return {
        "rst": control & 1,
        "stall": (control >> 1) & 1,
        "force": (control >> 2) & 1,
        "beat_valid": (control >> 3) & 1,
        "index": (control >> 4) & 1,
        "kind": (control >> 5) & 3,
        "format": (control >> 7) & 3,
        "function": (control >> 9) & 7,
        "fill": (control >> 12) & 1,
        "write_valid": (control >> 13) & 3,
        "write_lane": ((control >> 15) & 31, (control >> 20) & 31),
        "carry": ((control >> 25) & 1, words[3]),
        "active": words[1] & 0xFFFF,
        "segment": words[1] >> 16,
        "mask": words[2],
        "write_value": (words[4], words[5]),
        "beat_data": words[6:22],
        "fill_data": words[22:38],
    }


def read_stimulus(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    count = words[0]
    if len(words) != 1 + count * WORDS_PER_CYCLE:
        raise SystemExit(f"FAIL: {path} holds {len(words)} words, expected {1 + count * WORDS_PER_CYCLE}")
    return [decode(words[1 + c * WORDS_PER_CYCLE:1 + (c + 1) * WORDS_PER_CYCLE]) for c in range(count)]


# Random values

F32_SPECIALS = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001,
                0x7FBFFFFF, 0xFFFFFFFF, 0x7FC00001, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF,
                0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000, 0x33800000]
INT_SPECIALS = [0x00000000, 0x00000001, 0xFFFFFFFF, 0x7FFFFFFF, 0x80000000, 0x80000001, 0x7FFFFFFE]


def f32_value(rng):
    draw = rng.random()
    sign = rng.getrandbits(1) << 31
    if draw < 0.15:
        return rng.choice(F32_SPECIALS)
    if draw < 0.30:
        return sign | rng.getrandbits(23)
    if draw < 0.80:
        return sign | rng.randint(124, 130) << 23 | rng.getrandbits(23)
    if draw < 0.92:
        return sign | rng.randint(250, 254) << 23 | rng.getrandbits(23)
    return rng.getrandbits(32)


def int_value(rng):
    draw = rng.random()
    if draw < 0.2:
        return rng.choice(INT_SPECIALS)
    if draw < 0.4:
        return rng.getrandbits(4)
    return rng.getrandbits(32)


def lane_values(rng, fmt):
    values = []
    for _ in range(LANES):
        if values and rng.random() < 0.1:
            values.append(values[rng.randrange(len(values))] ^ 0x80000000)
        elif fmt == FORMAT_F32 or rng.random() < 0.2:
            values.append(f32_value(rng))
        else:
            values.append(int_value(rng))
    return values


def random_mask(rng, probability):
    draw = rng.random()
    if draw < 0.05:
        return 0
    if draw < 0.15:
        return 0xFFFF
    return sum(1 << lane for lane in range(LANES) if rng.random() < probability)


# Generator

def generate(seed, cycles):
    rng = random.Random(seed)
    records = []
    working_edges = 0
    flushes = []
    mid_reset = rng.randint(cycles // 2, 3 * cycles // 4)
    force_start = rng.randint(cycles // 8, cycles // 3)
    force_end = force_start + cycles // 6
    stalled = False
    idle_left = 0
    flushes_due = []

    for c in range(cycles):
        rst = 1 if c < 3 or mid_reset <= c < mid_reset + 3 else 0

        # Stall the whole middle reset, so that only the forced gates can clear the tile
        if rst and c >= mid_reset:
            stall = 1
        elif rst and rng.random() < 0.5:
            stall = 1
        else:
            if stalled:
                stalled = rng.random() < 0.6
            else:
                stalled = rng.random() < 0.12
            stall = 1 if stalled else 0
        if c % 997 == 500:
            stall = 1
            stalled = True
        working = not rst and not stall

        # Drain the tiles now and then, write totals into the idle tiles, then flush both halves
        if c % 700 == 300:
            idle_left = 30
            flushes_due = [0, 1]
        fmt = rng.choice([FORMAT_U32, FORMAT_S32, FORMAT_F32, FORMAT_F32])
        kind = rng.choices([KIND_REDUCE, KIND_INCLUSIVE, KIND_EXCLUSIVE, KIND_FLUSH], [20, 30, 35, 15])[0]
        issue = rng.random() < (0.75 if working else 0.5)
        index = rng.getrandbits(1)
        if working and idle_left:
            idle_left -= 1
            issue = False
        elif working and issue and flushes_due:
            kind = KIND_FLUSH
            index = flushes_due.pop(0)
        cycle = {
            "rst": rst,
            "stall": stall,
            "force": 1 if force_start <= c < force_end else 0,
            "beat_valid": 1 if issue else 0,
            "index": index,
            "kind": kind,
            "format": fmt,
            "function": rng.choices(range(6), [30, 14, 14, 14, 14, 14])[0],
            "fill": 1 if rng.random() < 0.3 else 0,
            "active": random_mask(rng, 0.8),
            "segment": random_mask(rng, 0.15) if rng.random() < 0.8 else 0,
            "mask": rng.getrandbits(16),
            "carry": (1 if rng.random() < 0.2 else 0, f32_value(rng) if rng.random() < 0.6 else int_value(rng)),
            "beat_data": lane_values(rng, fmt),
            "fill_data": lane_values(rng, fmt),
        }

        # Aim totals writes at flush beats around their capture edge
        write_valid = 0
        write_lane = [rng.getrandbits(5), rng.getrandbits(5)]
        write_value = [f32_value(rng), f32_value(rng)]
        near = [(edge, index) for edge, index in flushes if 14 <= working_edges - edge <= 19]
        for port in range(2):
            if near and rng.random() < 0.7:
                _, index = rng.choice(near)
                write_lane[port] = 16 * index + rng.randrange(LANES)
                write_valid |= 1 << port
            elif rng.random() < (0.25 if working else 0.5):
                write_valid |= 1 << port
        cycle["write_valid"] = write_valid
        cycle["write_lane"] = tuple(write_lane)
        cycle["write_value"] = tuple(write_value)

        if rst:
            flushes = []
        elif working:
            if issue and kind == KIND_FLUSH:
                flushes.append((working_edges, cycle["index"]))
            working_edges += 1
            flushes = [(edge, index) for edge, index in flushes if working_edges - edge <= 20]
        records.append(cycle)
    return records


def write_stimulus(path, records, seed):
    with open(path, "w") as handle:
        handle.write(f"// generated by tests/unit/tile/tile_reference.py generate --seed {seed}\n")
        handle.write(f"{len(records):08x}\n")
        for cycle in records:
            for word in encode(cycle):
                handle.write(f"{word:08x}\n")


# Cycle model of the tiles

def expected_outputs(records):
    """Yield, for each cycle, the outputs that the tiles must show after its clock edge."""
    pipeline = []
    totals = [0] * 32
    known = False
    operations = set()
    coverage = {"beats": 0, "flush_beats": 0, "edge_writes_before": 0, "edge_writes_after": 0,
                "idle_writes": 0, "stalled_resets": 0, "stall_cycles": 0, "force_cycles": 0, "reset_cycles": 0}
    for cycle in records:
        coverage["stall_cycles"] += cycle["stall"] and not cycle["rst"]
        coverage["force_cycles"] += cycle["force"]
        coverage["reset_cycles"] += cycle["rst"]
        if cycle["rst"]:
            coverage["stalled_resets"] += bool(cycle["stall"] and pipeline)
            pipeline = []
            totals = [0] * 32
            known = True
        elif not cycle["stall"]:
            idle = not pipeline and not cycle["beat_valid"] and not cycle["force"]
            for beat in pipeline:
                beat.stage += 1
                if beat.stage == STAGE_CARRY:
                    beat.apply_carry(cycle["carry"])
                if beat.stage == STAGE_CAPTURE and beat.kind == KIND_FLUSH:
                    beat.capture(totals)
            pipeline = [beat for beat in pipeline if beat.stage <= STAGE_OUT]

            # Count writes on the last edge a flush capture still sees, and the first it must not
            lanes_hit = [cycle["write_lane"][port] for port in range(2) if (cycle["write_valid"] >> port) & 1]
            for beat in pipeline:
                if beat.kind == KIND_FLUSH and any(lane // 16 == beat.index for lane in lanes_hit):
                    if beat.stage == STAGE_CAPTURE - 1:
                        coverage["edge_writes_before"] += 1
                    if beat.stage == STAGE_CAPTURE:
                        coverage["edge_writes_after"] += 1

            # Count writes that only the root gate's write term lets in
            if lanes_hit and idle:
                coverage["idle_writes"] += 1

            for port in (1, 0):
                if (cycle["write_valid"] >> port) & 1:
                    totals[cycle["write_lane"][port]] = cycle["write_value"][port]
            if cycle["beat_valid"]:
                beat = Beat(cycle)
                pipeline.append(beat)
                coverage["beats"] += 1
                coverage["flush_beats"] += beat.kind == KIND_FLUSH
                operations.add((beat.kind, beat.fmt, beat.function))
        coverage["operations"] = len(operations)
        yield known, pipeline, coverage


def parse_field(text):
    try:
        return int(text, 16)
    except ValueError:
        return None


def check(stimulus_path, log_path, limit):
    records = read_stimulus(stimulus_path)
    with open(log_path) as handle:
        lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    if len(lines) != len(records):
        print(f"FAIL: log has {len(lines)} cycles, stimulus has {len(records)}")
        return 1

    names = ["result_valid", "result_mask", "result_data", "beat_total",
             "link_l1_out", "link_l2_out", "link_l3_out", "link_l4_out"]
    link_stage = {"link_l1_out": STAGE_L1_OUT, "link_l2_out": STAGE_L2_OUT, "link_l3_out": STAGE_L3_OUT,
                  "link_l4_out": STAGE_L4_OUT, "beat_total": STAGE_TOTAL}
    counts = {"results": 0, "flush_results": 0, "links": 0, "valid": 0}
    errors = 0
    coverage = {}
    for c, (known, pipeline, coverage) in enumerate(expected_outputs(records)):
        fields = lines[c]
        if len(fields) != 1 + TILES * len(names) or parse_field(fields[0]) is None or int(fields[0]) != c:
            print(f"FAIL: cycle {c}: log line cannot be parsed")
            return 1
        if not known:
            continue
        by_stage = {beat.stage: beat for beat in pipeline}
        for t in range(TILES):
            seen = dict(zip(names, (parse_field(text) for text in fields[1 + t * len(names):1 + (t + 1) * len(names)])))
            wanted = {"result_valid": 1 if STAGE_OUT in by_stage else 0}
            if STAGE_OUT in by_stage:
                beat = by_stage[STAGE_OUT]
                wanted["result_mask"] = (beat.mask >> (2 * t)) & 3
                wanted["result_data"] = beat.result_data(t)
                counts["results"] += 1
                counts["flush_results"] += beat.kind == KIND_FLUSH
            for name, stage in link_stage.items():
                if stage in by_stage:
                    wanted[name] = by_stage[stage].links[stage][t]
                    counts["links"] += 1
            counts["valid"] += 1
            for name, value in wanted.items():
                if seen[name] != value:
                    errors += 1
                    if errors <= limit:
                        shown = "x" if seen[name] is None else f"{seen[name]:x}"
                        print(f"  cycle {c} tile {t} {name}: got {shown}, expected {value:x}")
        if c and c % 2000 == 0:
            print(f"  checked {c} cycles, {errors} mismatches")

    print(f"  compared {counts['results']} result words ({counts['flush_results']} of flushes), "
          f"{counts['links']} link and total words, {counts['valid']} valid bits, cycle by cycle")
    print("  coverage: " + ", ".join(f"{name} {value}" for name, value in coverage.items()))
    print("  f32 adds: " + ", ".join(f"{name} {value}" for name, value in F32_OUTCOMES.items()))
    if counts["results"] == 0 or counts["flush_results"] == 0:
        print("FAIL: the run compared no results or no flush results")
        return 1
    for name in ("edge_writes_before", "edge_writes_after", "idle_writes", "stalled_resets", "force_cycles"):
        if coverage[name] == 0:
            print(f"FAIL: the run never reached {name.replace('_', ' ')}")
            return 1
    if coverage["operations"] < 4 * 3 * 6:
        print(f"FAIL: only {coverage['operations']} of the 72 kind, format and function triples were issued")
        return 1
    if errors:
        print(f"FAIL: {errors} mismatches")
        return 1
    print("PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate", help="write a random stimulus file")
    make.add_argument("--seed", type=int, required=True)
    make.add_argument("--cycles", type=int, default=4000)
    make.add_argument("--out", required=True)
    compare = commands.add_parser("check", help="compare a simulation log with the reference")
    compare.add_argument("--stimulus", required=True)
    compare.add_argument("--log", required=True)
    compare.add_argument("--limit", type=int, default=20)
    arguments = parser.parse_args()

    if arguments.command == "generate":
        records = generate(arguments.seed, arguments.cycles)
        write_stimulus(arguments.out, records, arguments.seed)
        print(f"  wrote {len(records)} cycles to {arguments.out}")
        return 0
    print(f"checking {arguments.log} against {arguments.stimulus}")
    return check(arguments.stimulus, arguments.log, arguments.limit)


if __name__ == "__main__":
    sys.exit(main())
