#!/usr/bin/env python3
# ============================================================================
# ldec_model.py : transaction-level reference model of ldec
# ============================================================================

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

# ----------------------------------------------------------------------------
# Record format
# ----------------------------------------------------------------------------

TABLE = 1
WORD  = 2
DESC  = 3
LIT   = 4
END   = 5
COUNT = 6
SYNC  = 7
STOP  = 15

KIND_NAMES = {TABLE: "TABLE", WORD: "WORD", DESC: "DESC", LIT: "LIT",
              END: "END", COUNT: "COUNT", SYNC: "SYNC", STOP: "STOP"}
INPUT_KINDS = (TABLE, WORD, DESC)

RECORD_DIGITS = 40
MASK_128      = (1 << 128) - 1
MASK_32       = (1 << 32) - 1

# counter numbers k
LITERALS     = 0
RUNS         = 1
B_MISSES     = 2
SECOND_LEVEL = 3
STALL_TURNS  = 4
ERRORS       = 5

COUNTER_NAMES    = ("LITERALS", "RUNS", "B_MISSES", "SECOND_LEVEL", "STALL_TURNS", "ERRORS")
CHECKED_COUNTERS = (LITERALS, RUNS, B_MISSES, SECOND_LEVEL, ERRORS)

# Aux bits 25:8 of a WORD, DESC or LIT record give the number of further
# copies that the record stands for. A DESC record's copies repeat it together
# with the LIT and END records that follow it.
COPY_SHIFT = 8
COPY_LIMIT = (1 << 18) - 1

SLOTS       = 4
POOL_ROWS   = 256
MAP_ROWS    = 32
MAP_FIRST   = 256
ROW_LIMIT   = MAP_FIRST + MAP_ROWS
WORD_BITS   = 128
COUNT_LIMIT = (1 << 25) - 1


class VectorError(Exception):
    pass


class ModelError(Exception):
    pass


@dataclass
class Record:
    kind: int
    slot: int
    aux: int
    data: int
    line: int = 0

    def text(self):
        value = (self.kind << 156) | (self.slot << 154) | (self.aux << 128) | self.data
        return f"{value:040x}"

    def name(self):
        return KIND_NAMES.get(self.kind, str(self.kind))

    def copies(self):
        return self.aux >> COPY_SHIFT if self.kind in (WORD, DESC, LIT) else 0

    def single(self):
        if not self.copies():
            return self
        return Record(self.kind, self.slot, self.aux & ((1 << COPY_SHIFT) - 1), self.data, self.line)


@dataclass
class Descriptor:
    eos: int
    count: int
    start: int
    block_type: int
    context_mode: int
    prev1: int
    prev2: int


def desc_record(slot, count=0, start=0, block_type=0, context_mode=0, prev1=0, prev2=0,
                eos=0, unused=0):
    data = ((count & COUNT_LIMIT)
            | (start & MASK_32) << 32
            | (block_type & 3) << 64
            | (context_mode & 3) << 66
            | (prev1 & 0xFF) << 72
            | (prev2 & 0xFF) << 80
            | unused)
    return Record(DESC, slot, eos & 1, data)


def unpack_desc(record):
    data = record.data
    return Descriptor(eos=record.aux & 1,
                      count=data & COUNT_LIMIT,
                      start=(data >> 32) & MASK_32,
                      block_type=(data >> 64) & 3,
                      context_mode=(data >> 66) & 3,
                      prev1=(data >> 72) & 0xFF,
                      prev2=(data >> 80) & 0xFF)


DESC_FIELD_MASK = COUNT_LIMIT | MASK_32 << 32 | 0xF << 64 | 0xFFFF << 72

# ----------------------------------------------------------------------------
# Record parsing
# ----------------------------------------------------------------------------

HEX_DIGITS = set("0123456789abcdefABCDEF")


def parse_record(text, line):
    if len(text) != RECORD_DIGITS or not set(text) <= HEX_DIGITS:
        raise VectorError(f"line {line}: not a record of {RECORD_DIGITS} hex digits: {text!r}")
    value = int(text, 16)
    record = Record(kind=value >> 156, slot=(value >> 154) & 3,
                    aux=(value >> 128) & ((1 << 26) - 1), data=value & MASK_128, line=line)
    kind, aux, data = record.kind, record.aux, record.data

    def require(condition, message):
        if not condition:
            raise VectorError(f"line {line}: {record.name()} record: {message}")

    flags = aux & ((1 << COPY_SHIFT) - 1)
    if kind == TABLE:
        require(aux >> 9 == 0, "aux above the row number is not zero")
    elif kind == WORD:
        require(flags >> 1 == 0, "aux between the last flag and the copies is not zero")
    elif kind == DESC:
        require(flags >> 1 == 0, "aux between the eos flag and the copies is not zero")
        require(not (aux & 1 and aux >> COPY_SHIFT), "an end-of-stream descriptor has copies")
        if not aux & 1:
            require(data & ~DESC_FIELD_MASK == 0, "bits outside the descriptor fields are set")
    elif kind == LIT:
        count = aux & 0x1F
        require(flags >> 6 == 0, "aux between the last flag and the copies is not zero")
        require(1 <= count <= 16, f"count {count} outside 1 to 16")
        require(data >> (8 * count) == 0, "bytes at or above count are not zero")
    elif kind == END:
        require(aux == 0, "aux is not zero")
        require(data >> 32 == 0, "data above fe_end_bit is not zero")
    elif kind == COUNT:
        require(aux >> 3 == 0, "aux above the counter number is not zero")
        require(aux <= ERRORS, f"counter {aux} is not one of 0 to 5")
        require(data >> 32 == 0, "data above the counter value is not zero")
    elif kind in (SYNC, STOP):
        require(record.slot == 0 and aux == 0 and data == 0, "fields are not zero")
    else:
        raise VectorError(f"line {line}: unknown record kind {kind}")
    return record


def read_vectors(path):
    try:
        lines = Path(path).read_text().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise VectorError(f"{path}: cannot read: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    records = [parse_record(text, number) for number, text in enumerate(lines, 1)]
    stops = [r for r in records if r.kind == STOP]
    if not records or records[-1].kind != STOP or len(stops) != 1:
        raise VectorError(f"{path}: the case must end with exactly one STOP record")
    return expand(records)


def expand(records):
    """The records with every copy written out."""
    result = []
    n = 0
    while n < len(records):
        record = records[n]
        n += 1
        if record.kind != DESC:
            result += [record.single()] * (record.copies() + 1)
            continue
        group = [record.single()]
        while n < len(records) and records[n].kind in (LIT, END) and records[n].slot == record.slot:
            group += [records[n].single()] * (records[n].copies() + 1)
            n += 1
        result += group * (record.copies() + 1)
    return result


def compress(records):
    """The inverse of expand: runs of equal WORD records, equal LIT records
    within a run and equal run descriptors with their outputs become copies."""
    units = []
    n = 0
    while n < len(records):
        unit = [records[n]]
        n += 1
        if unit[0].kind == DESC:
            while n < len(records) and records[n].kind in (LIT, END) and records[n].slot == unit[0].slot:
                unit.append(records[n])
                n += 1
        units.append(unit)

    def key(unit):
        return tuple(record.text() for record in unit)

    result = []
    previous = None
    for unit in units:
        head = unit[0]
        mergeable = head.kind == WORD or (head.kind == DESC and not head.aux & 1)
        if mergeable and previous is not None and key(unit) == previous[0] and previous[1] < COPY_LIMIT:
            previous[1] += 1
            result[previous[2]].aux = (result[previous[2]].aux & ((1 << COPY_SHIFT) - 1)) | previous[1] << COPY_SHIFT
            continue
        position = len(result)
        packed = [Record(r.kind, r.slot, r.aux, r.data) for r in unit]
        if head.kind == DESC:
            outputs = []
            for record in packed[1:]:
                last = outputs[-1] if outputs else None
                if (record.kind == LIT and last is not None and last.kind == LIT
                        and last.single().text() == record.text() and last.copies() < COPY_LIMIT):
                    last.aux += 1 << COPY_SHIFT
                else:
                    outputs.append(record)
            packed = packed[:1] + outputs
        result += packed
        previous = [key(unit), 0, position] if mergeable else None
    return result


# ----------------------------------------------------------------------------
# Context function, lookup tables of RFC 7932 section 7.1
# ----------------------------------------------------------------------------

UTF8_LAST_ASCII = (
    0,  0,  0,  0,  0,  0,  0,  0,  0,  4,  4,  0,  0,  4,  0,  0,
    0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,
    8, 12, 16, 12, 12, 20, 12, 16, 24, 28, 12, 12, 32, 12, 36, 12,
    44, 44, 44, 44, 44, 44, 44, 44, 44, 44, 32, 32, 24, 40, 28, 12,
    12, 48, 52, 52, 52, 48, 52, 52, 52, 48, 52, 52, 52, 52, 52, 48,
    52, 52, 52, 52, 52, 48, 52, 52, 52, 52, 52, 24, 12, 28, 12, 12,
    12, 56, 60, 60, 60, 56, 60, 60, 60, 56, 60, 60, 60, 60, 60, 56,
    60, 60, 60, 60, 60, 56, 60, 60, 60, 60, 60, 24, 12, 28, 12,  0,
)

UTF8_SECOND_ASCII = (
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1,
    1, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1,
    1, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3,
    3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 1, 1, 1, 1, 0,
)


def signed_class(byte):
    if byte == 0:
        return 0
    if byte < 16:
        return 1
    if byte < 64:
        return 2
    if byte < 128:
        return 3
    if byte < 192:
        return 4
    if byte < 240:
        return 5
    if byte < 255:
        return 6
    return 7


LUT0 = UTF8_LAST_ASCII + tuple(i & 1 for i in range(128, 192)) + tuple(2 + (i & 1) for i in range(192, 256))
LUT1 = UTF8_SECOND_ASCII + (0,) * 96 + (2,) * 32
LUT2 = tuple(signed_class(i) for i in range(256))

LSB6   = 0
MSB6   = 1
UTF8   = 2
SIGNED = 3
MODE_NAMES = ("LSB6", "MSB6", "UTF8", "Signed")


def context_id(mode, p1, p2):
    if mode == LSB6:
        return p1 & 0x3F
    if mode == MSB6:
        return p1 >> 2
    if mode == UTF8:
        return LUT0[p1] | LUT1[p2]
    return (LUT2[p1] << 3) | LUT2[p2]


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

class Stream:
    def __init__(self, first_word):
        self.first_word = first_word
        self.words = 0
        self.value = 0
        self.closed = False

    def add(self, word, last):
        self.value |= word << (WORD_BITS * self.words)
        self.words += 1
        self.closed = bool(last)

    def bits(self, position, width):
        if not self.closed and position + width > WORD_BITS * self.words:
            raise ModelError(f"bits {position} to {position + width - 1} lie past the words sent, "
                             f"and the stream has no last word")
        return (self.value >> position) & ((1 << width) - 1)

    def last_word(self):
        return self.first_word + self.words - 1


# ----------------------------------------------------------------------------
# Slot: tables, decoding and turn rules
# ----------------------------------------------------------------------------

class Slot:
    def __init__(self, number):
        self.number = number
        self.pool = [None] * (POOL_ROWS * 8)
        self.context_map = [None] * (MAP_ROWS * 8)
        self.counters = [0] * 6
        self.stats = {}
        self.contexts = set()

    # STALL_TURNS stays 0: the model takes every input and output at once.
    def count(self, counter):
        self.counters[counter] = (self.counters[counter] + 1) & MASK_32

    def note(self, key, amount=1):
        self.stats[key] = self.stats.get(key, 0) + amount

    # table writes

    def write_row(self, row, data):
        if row < POOL_ROWS:
            for j in range(8):
                self.pool[8 * row + j] = (data >> (16 * j)) & 0xFFFF
            self.note("pool_row_writes")
        elif row < ROW_LIMIT:
            first = 8 * (row - MAP_FIRST)
            for j in range(8):
                self.context_map[first + j] = (data >> (16 * j)) & 0xFFF
            self.note("map_row_writes")
        else:
            self.note("ignored_row_writes")

    # lookup

    def tree(self, block_type, context):
        value = self.context_map[64 * block_type + context]
        if value is None:
            raise ModelError(f"context map entry of block type {block_type}, context {context} "
                             f"was never written")
        return value

    def entry(self, address):
        value = self.pool[address]
        if value is None:
            raise ModelError(f"pool entry {address} (row {address >> 3}) was never written")
        return value

    def root_entry(self, tree, stream, position):
        root_bits = (tree >> 8) & 0xF
        base_entry = 8 * (tree & 0xFF)
        if root_bits > 8:
            raise ModelError(f"tree {tree:03x} has root bits {root_bits}, above 8")
        if base_entry % (1 << root_bits):
            raise ModelError(f"tree {tree:03x}: root table not aligned to its size")
        index = stream.bits(position, root_bits)
        return self.entry(base_entry | index), root_bits

    def second_entry(self, link, root_bits, stream, position):
        sub_bits = (link >> 8) & 0x7
        base_entry = 8 * (link & 0xFF)
        if sub_bits == 0 or root_bits + sub_bits > 15:
            raise ModelError(f"link {link:04x}: sub-table bits {sub_bits} with root bits {root_bits}")
        if base_entry % (1 << sub_bits):
            raise ModelError(f"link {link:04x}: sub-table not aligned to its size")
        index = stream.bits(position + root_bits, sub_bits)
        value = self.entry(base_entry | index)
        if value & 0x8000:
            raise ModelError(f"link {link:04x}: sub-table entry {base_entry | index} is a link")
        self.note(f"sub_bits_{sub_bits}")
        return value

    # run execution

    def run(self, desc, stream):
        self.count(RUNS)
        if desc.count == 0:
            self.count(ERRORS)
            self.note("count_0_runs")
            return [], desc.start
        if desc.count <= 2:
            self.note(f"runs_of_{desc.count}")
        self.note(f"mode_{MODE_NAMES[desc.context_mode]}_runs")
        self.note(f"block_type_{desc.block_type}_runs")

        position = desc.start
        p1, p2 = desc.prev1, desc.prev2
        remaining = desc.count
        candidates = [None, None, None]
        pending_link = False
        output = []

        def retire(entry, tree):
            nonlocal position, p1, p2, remaining
            symbol = entry & 0xFF
            length = (entry >> 8) & 0xF
            output.append(symbol)
            position += length
            p2, p1 = p1, symbol
            remaining -= 1
            self.count(LITERALS)
            if length == 0:
                self.note("zero_length_literals")
            if length == 15:
                self.note("length_15_literals")
            if candidates[0] == tree:
                pass
            elif candidates[1] == tree:
                candidates[0], candidates[1] = tree, candidates[0]
            else:
                candidates[0], candidates[1], candidates[2] = tree, candidates[0], candidates[1]

        while remaining:
            self.note("turns")

            # literal A
            context = context_id(desc.context_mode, p1, p2)
            self.contexts.add((desc.context_mode, context))
            tree_a = self.tree(desc.block_type, context)
            root, root_bits = self.root_entry(tree_a, stream, position)
            root_link_now = False
            if root & 0x8000:
                entry_a = self.second_entry(root, root_bits, stream, position)
                root_link_now = not pending_link
                self.note("a_pending_links" if pending_link else "a_root_links")
            else:
                if pending_link:
                    raise ModelError("pending link found a literal root entry")
                entry_a = root
            linked = bool(root & 0x8000)
            pending_link = False
            retire(entry_a, tree_a)
            if linked:
                self.count(SECOND_LEVEL)
            if remaining == 0 or root_link_now:
                continue

            # literal B
            context = context_id(desc.context_mode, p1, p2)
            tree_b = self.tree(desc.block_type, context)
            if tree_b not in candidates:
                self.count(B_MISSES)
                self.note("b_misses")
                continue
            self.note(f"b_hits_c{candidates.index(tree_b)}")
            root, root_bits = self.root_entry(tree_b, stream, position)
            if root & 0x8000:
                pending_link = True
                self.note("b_links")
                continue
            self.contexts.add((desc.context_mode, context))
            retire(root, tree_b)

        if position > MASK_32:
            raise ModelError(f"run end {position} does not fit fe_end_bit")
        return output, position


def pack_literals(slot, output):
    words = []
    for first in range(0, len(output), 16):
        chunk = output[first:first + 16]
        last = first + 16 >= len(output)
        aux = len(chunk) | (int(last) << 5)
        words.append(Record(LIT, slot, aux, int.from_bytes(bytes(chunk), "little")))
    return words


# ----------------------------------------------------------------------------
# Case replay
# ----------------------------------------------------------------------------

@dataclass
class Replay:
    outputs: dict      # index of a DESC record -> expected LIT and END records
    decoded: dict      # index of a DESC record -> decoded bytes
    snapshots: dict    # index of a SYNC record -> counters of every slot
    slots: list


def stream_list(records):
    streams = [[Stream(0)] for _ in range(SLOTS)]
    words = [0] * SLOTS
    for record in records:
        if record.kind != WORD:
            continue
        current = streams[record.slot][-1]
        current.add(record.data, record.aux & 1)
        words[record.slot] += 1
        if record.aux & 1:
            streams[record.slot].append(Stream(words[record.slot]))
    return streams


def replay(records):
    """Run the input records of one case through the slice, in file order."""
    streams = stream_list(records)
    slots = [Slot(s) for s in range(SLOTS)]
    current = [0] * SLOTS
    previous_end = [0] * SLOTS
    words_seen = [0] * SLOTS
    words_needed = [-1] * SLOTS
    result = Replay(outputs={}, decoded={}, snapshots={}, slots=slots)

    for index, record in enumerate(records):
        s = record.slot
        where = f"line {record.line or index + 1}, slot {s}"
        try:
            if record.kind == TABLE:
                slots[s].write_row(record.aux, record.data)

            elif record.kind == WORD:
                words_seen[s] += 1

            elif record.kind == DESC:
                desc = unpack_desc(record)
                stream = streams[s][current[s]]
                if desc.eos:
                    if not stream.closed:
                        raise ModelError("end-of-stream descriptor, but the stream has no last word")
                    words_needed[s] = max(words_needed[s], stream.last_word())
                    current[s] += 1
                    previous_end[s] = 0
                    slots[s].note("streams")
                    result.outputs[index] = []
                    continue
                if desc.start < previous_end[s]:
                    raise ModelError(f"start {desc.start} lies before the previous run's end "
                                     f"{previous_end[s]}")
                output, end = slots[s].run(desc, stream)
                previous_end[s] = end
                window_word = (end + 63) // WORD_BITS
                if stream.closed:
                    window_word = min(window_word, stream.words - 1)
                elif window_word >= stream.words:
                    raise ModelError("the run's bit window needs words that the case never sends")
                words_needed[s] = max(words_needed[s], stream.first_word + window_word)
                result.decoded[index] = output
                result.outputs[index] = pack_literals(s, output) + [Record(END, s, 0, end)]

            elif record.kind in (SYNC, STOP):
                for t in range(SLOTS):
                    if words_needed[t] >= words_seen[t]:
                        raise ModelError(f"slot {t} needs word {words_needed[t]} of its words, "
                                         f"which comes after this {record.name()}")
                result.snapshots[index] = [list(slot.counters) for slot in slots]
                if record.kind == STOP:
                    for t in range(SLOTS):
                        if current[t] != len(streams[t]) - 1 or streams[t][-1].words:
                            raise ModelError(f"slot {t} ends the case with words that no "
                                             f"end-of-stream descriptor discards")
        except ModelError as error:
            raise ModelError(f"{where}: {error}")
    return result


# ----------------------------------------------------------------------------
# Self-check of a case file
# ----------------------------------------------------------------------------

def describe(record):
    return f"line {record.line}: {record.name()} slot {record.slot} aux {record.aux:x} data {record.data:x}"


def check(records, limit=10):
    """Compare the expected records of a case with the model. Returns a list of faults."""
    inputs = [r for r in records if r.kind in INPUT_KINDS or r.kind in (SYNC, STOP)]
    result = replay(inputs)
    faults = []

    model_lit = [[] for _ in range(SLOTS)]
    model_end = [[] for _ in range(SLOTS)]
    file_lit = [[] for _ in range(SLOTS)]
    file_end = [[] for _ in range(SLOTS)]
    input_index = -1
    snapshot = None
    after_sync = False

    for record in records:
        if record.kind in INPUT_KINDS or record.kind in (SYNC, STOP):
            input_index += 1
        if record.kind == DESC:
            for output in result.outputs[input_index]:
                (model_lit if output.kind == LIT else model_end)[output.slot].append(output)
        elif record.kind == LIT:
            file_lit[record.slot].append(record)
        elif record.kind == END:
            file_end[record.slot].append(record)
        elif record.kind == COUNT:
            if not after_sync:
                faults.append(f"line {record.line}: COUNT record not directly after a SYNC")
                continue
            value = snapshot[record.slot][record.aux]
            if value != record.data:
                faults.append(f"line {record.line}: slot {record.slot} {COUNTER_NAMES[record.aux]} "
                              f"expected {record.data}, model {value}")
        if record.kind in (SYNC, STOP):
            snapshot = result.snapshots[input_index]
            for s in range(SLOTS):
                for name, got, want in (("LIT", file_lit, model_lit), ("END", file_end, model_end)):
                    if len(got[s]) != len(want[s]):
                        faults.append(f"line {record.line}: slot {s} has {len(got[s])} expected {name} "
                                      f"records before this {record.name()}, the model gives "
                                      f"{len(want[s])}")
        if record.kind == SYNC:
            after_sync = True
        elif record.kind != COUNT:
            after_sync = False

    for s in range(SLOTS):
        for name, got, want in (("LIT", file_lit, model_lit), ("END", file_end, model_end)):
            for n, (expected, model) in enumerate(zip(got[s], want[s])):
                if (expected.aux, expected.data) != (model.aux, model.data):
                    faults.append(f"{describe(expected)}: slot {s} {name} {n}, "
                                  f"model aux {model.aux:x} data {model.data:x}")
    return faults[:limit] if limit else faults, result


def summary(records, result):
    literals = sum(slot.counters[LITERALS] for slot in result.slots)
    runs = sum(slot.counters[RUNS] for slot in result.slots)
    return f"{len(records)} records, {runs} runs, {literals} literals"


def main(argv=None):
    parser = argparse.ArgumentParser(description="ldec reference model")
    parser.add_argument("--check", nargs="+", metavar="VEC", required=True,
                        help="replay the inputs of each case file and compare its expected records")
    arguments = parser.parse_args(argv)
    status = 0
    for path in arguments.check:
        try:
            records = read_vectors(path)
            faults, result = check(records)
        except VectorError as error:
            print(f"{path}: ERROR {error}")
            status = max(status, 2)
            continue
        except ModelError as error:
            print(f"{path}: ERROR {error}")
            status = max(status, 2)
            continue
        if faults:
            for fault in faults:
                print(f"{path}: {fault}")
            print(f"{path}: FAIL")
            status = max(status, 1)
        else:
            print(f"{path}: PASS ({summary(records, result)})")
    return status


if __name__ == "__main__":
    sys.exit(main())
