# Vector file reading and writing

import dataclasses

WARP_WORDS = 36
RESULT_WORDS = 34

CONTROL_RESET = 1 << 31
CONTROL_DRAIN = 1 << 30
CONTROL_IDLE = 0xFFFF


@dataclasses.dataclass
class Warp:
    control: int
    descriptor: int
    active: int
    segment: int
    data: list

    @property
    def reset(self):
        return bool(self.control & CONTROL_RESET)

    @property
    def drain(self):
        return bool(self.control & CONTROL_DRAIN)

    @property
    def idle(self):
        return self.control & CONTROL_IDLE


def _words(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            for token in text.split():
                try:
                    words.append(int(token, 16))
                except ValueError:
                    raise ValueError(f"{path}:{number}: not a hex word: {token!r}") from None
    return words


def _records(path, size):
    words = _words(path)
    if not words:
        raise ValueError(f"{path}: no words")
    count = words[0]
    if len(words) != 1 + count * size:
        raise ValueError(f"{path}: header says {count} records of {size} words, "
                         f"file holds {len(words) - 1} words")
    return [words[1 + i * size:1 + (i + 1) * size] for i in range(count)]


def _write(path, header, records):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"// {line}".rstrip() + "\n")
        handle.write(f"{len(records):08x}\n")
        for record in records:
            for word in record:
                handle.write(f"{word & 0xFFFFFFFF:08x}\n")


def read_warps(path):
    return [Warp(control=r[0], descriptor=r[1], active=r[2], segment=r[3], data=r[4:36])
            for r in _records(path, WARP_WORDS)]


def write_warps(path, warps, header):
    records = [[w.control, w.descriptor, w.active, w.segment] + list(w.data) for w in warps]
    _write(path, header, records)


def read_results(path):
    return [(r[0], r[1], r[2:34]) for r in _records(path, RESULT_WORDS)]


def write_results(path, results, header):
    records = [[index, mask] + list(data) for index, mask, data in results]
    _write(path, header, records)


def read_words(path):
    return _words(path)


def write_words(path, words, header):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"// {line}".rstrip() + "\n")
        for word in words:
            handle.write(f"{word & 0xFFFFFFFF:08x}\n")


def compare_results(expected, actual):
    mismatches = []
    if len(expected) != len(actual):
        mismatches.append(f"{len(expected)} transfers expected, {len(actual)} produced")
    for (e_index, e_mask, e_data), (a_index, a_mask, a_data) in zip(expected, actual):
        if e_index != a_index:
            mismatches.append(f"transfer of warp {a_index}, warp {e_index} expected")
            break
        if e_mask != a_mask:
            mismatches.append(f"warp {a_index}: mask {a_mask:08x}, expected {e_mask:08x}")
        for lane, (e_value, a_value) in enumerate(zip(e_data, a_data)):
            if e_value != a_value:
                mismatches.append(f"warp {a_index} lane {lane}: {a_value:08x}, expected {e_value:08x}")
    return mismatches
