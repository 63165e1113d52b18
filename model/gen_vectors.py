#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : writes the decode cases of tests/cases
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

import ldec_model as model

REPOSITORY = Path(__file__).resolve().parent.parent
CASE_FOLDER = REPOSITORY / "tests" / "cases"
COMMAND = "python3 model/gen_vectors.py"

# ----------------------------------------------------------------------------
# Prefix codes
# ----------------------------------------------------------------------------

MAX_LENGTH = 15


def reverse_bits(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def random_depths(rng, count, max_length, deep=0.0):
    """Leaf depths of a random full binary tree with count leaves."""
    if count > (1 << max_length):
        raise ValueError(f"{count} symbols do not fit codes of {max_length} bits")
    depths = [0]
    while len(depths) < count:
        open_leaves = [i for i, depth in enumerate(depths) if depth < max_length]
        if rng.random() < deep:
            deepest = max(depths[i] for i in open_leaves)
            open_leaves = [i for i in open_leaves if depths[i] == deepest]
        depth = depths.pop(rng.choice(open_leaves))
        depths += [depth + 1, depth + 1]
    return depths


class PrefixCode:
    """Canonical prefix code of RFC 7932 section 3.2, built from code lengths."""

    def __init__(self, lengths):
        self.lengths = dict(sorted(lengths.items()))
        self.codes = {}
        if len(self.lengths) == 1:
            symbol, length = next(iter(self.lengths.items()))
            if length != 0:
                raise ValueError("a one-symbol code has length 0")
            self.codes[symbol] = (0, 0)
            self.max_length = 0
            return
        if any(not 1 <= length <= MAX_LENGTH for length in self.lengths.values()):
            raise ValueError("code lengths must lie in 1 to 15")
        if sum(1 << (MAX_LENGTH - length) for length in self.lengths.values()) != 1 << MAX_LENGTH:
            raise ValueError("code lengths do not form a complete code")

        count = [0] * (MAX_LENGTH + 1)
        for length in self.lengths.values():
            count[length] += 1
        next_code = [0] * (MAX_LENGTH + 1)
        code = 0
        for bits in range(1, MAX_LENGTH + 1):
            code = (code + count[bits - 1]) << 1
            next_code[bits] = code
        for symbol, length in self.lengths.items():
            self.codes[symbol] = (next_code[length], length)
            next_code[length] += 1
        self.max_length = max(self.lengths.values())

    def symbols(self):
        return list(self.codes)


def random_code(rng, count, max_length, deep=0.0, alphabet=None):
    symbols = rng.sample(sorted(alphabet) if alphabet is not None else range(256), count)
    depths = random_depths(rng, count, max_length, deep)
    rng.shuffle(depths)
    return PrefixCode(dict(zip(symbols, depths)))


def literal_entry(symbol, length):
    return (length << 8) | symbol


def link_entry(sub_bits, base_row):
    return 0x8000 | (sub_bits << 8) | base_row


def with_junk(row, rng):
    """A pool row with random values in the bits that no entry kind uses:
    14:12 of a literal entry and 14:11 of a link entry."""
    for j in range(8):
        entry = (row >> (16 * j)) & 0xFFFF
        unused = 0x7800 if entry & 0x8000 else 0x7000
        row |= (rng.getrandbits(16) & unused) << (16 * j)
    return row


def table_rows(bits):
    return max(1, (1 << bits) // 8)


class TableImage:
    """Root table with 2^R entries and one sub-table per long root prefix."""

    def __init__(self, code, root_bits, widen=()):
        self.code = code
        self.root_bits = root_bits
        self.root = [None] * (1 << root_bits)
        groups = {}
        for symbol, (bits, length) in code.codes.items():
            reverse = reverse_bits(bits, length)
            if length <= root_bits:
                for index in range(reverse, 1 << root_bits, 1 << length):
                    self.root[index] = literal_entry(symbol, length)
            else:
                prefix = reverse & ((1 << root_bits) - 1)
                groups.setdefault(prefix, []).append((symbol, reverse >> root_bits, length))

        self.subtables = []
        for prefix in sorted(groups):
            members = groups[prefix]
            sub_bits = max(length for _, _, length in members) - root_bits
            if prefix in widen and sub_bits < 7 and root_bits + sub_bits < MAX_LENGTH:
                sub_bits += 1
            if sub_bits > 7:
                raise ValueError(f"root bits {root_bits} leave a sub-table of {sub_bits} bits")
            entries = [None] * (1 << sub_bits)
            for symbol, high, length in members:
                for index in range(high, 1 << sub_bits, 1 << (length - root_bits)):
                    entries[index] = literal_entry(symbol, length)
            if None in entries:
                raise ValueError("sub-table not filled")
            self.subtables.append((prefix, sub_bits, entries))
        filled = sum(entry is not None for entry in self.root) + len(groups)
        if filled != len(self.root):
            raise ValueError("root table not filled")


def root_bits_for(rng, code, low=None, high=8):
    if code.max_length == 0:
        return 0
    low = max(1, code.max_length - 7) if low is None else max(low, code.max_length - 7)
    return rng.randint(low, max(low, min(high, code.max_length)))


# ----------------------------------------------------------------------------
# Pool placement
# ----------------------------------------------------------------------------

class Pool:
    def __init__(self):
        self.used = [False] * model.POOL_ROWS

    def take(self, rows, base=None):
        bases = range(0, model.POOL_ROWS, rows) if base is None else [base]
        for first in bases:
            if first % rows or first + rows > model.POOL_ROWS:
                continue
            if not any(self.used[first:first + rows]):
                for row in range(first, first + rows):
                    self.used[row] = True
                return first
        raise ValueError(f"no free aligned block of {rows} rows")

    def release(self, base, rows):
        for row in range(base, base + rows):
            self.used[row] = False


class Tree:
    """A table image placed in the pool of one slot."""

    def __init__(self, pool, image, root_base=None):
        self.code = image.code
        self.root_bits = image.root_bits
        self.root_base = pool.take(table_rows(image.root_bits), root_base)
        self.blocks = [(self.root_base, table_rows(image.root_bits))]
        self.value = (self.root_bits << 8) | self.root_base
        entries = {}
        for index, entry in enumerate(image.root):
            if entry is not None:
                entries[8 * self.root_base + index] = entry
        self.sub_rows = {}
        for prefix, sub_bits, sub_entries in image.subtables:
            base = pool.take(table_rows(sub_bits))
            self.blocks.append((base, table_rows(sub_bits)))
            entries[8 * self.root_base + prefix] = link_entry(sub_bits, base)
            for index, entry in enumerate(sub_entries):
                entries[8 * base + index] = entry
            self.sub_rows[prefix] = (base, sub_bits)
        self.rows = {}
        for address, entry in entries.items():
            self.rows[address >> 3] = self.rows.get(address >> 3, 0) | entry << (16 * (address & 7))

    def alias(self, root_bits):
        """The same rows named with fewer root bits, valid when every code fits them."""
        if self.code.max_length > root_bits or root_bits > self.root_bits:
            raise ValueError("alias would not decode like its tree")
        twin = object.__new__(Tree)
        twin.__dict__.update(self.__dict__)
        twin.root_bits = root_bits
        twin.value = (root_bits << 8) | self.root_base
        return twin

    def release(self, pool):
        for base, rows in self.blocks:
            pool.release(base, rows)

    def rows_read(self, symbol):
        """Pool rows that the lookup of symbol reads, in lookup order."""
        bits, length = self.code.codes[symbol]
        reverse = reverse_bits(bits, length)
        prefix = reverse & ((1 << self.root_bits) - 1)
        rows = [(8 * self.root_base + prefix) >> 3]
        if length > self.root_bits:
            base, sub_bits = self.sub_rows[prefix]
            rows.append((8 * base + ((reverse >> self.root_bits) & ((1 << sub_bits) - 1))) >> 3)
        return rows

    def symbols(self):
        return self.code.symbols()


def place_tree(pool, rng, count, max_length, deep=0.0, root_low=None, root_high=8,
               alphabet=None, widen_chance=0.0, root_base=None, code=None):
    code = code or random_code(rng, count, max_length, deep, alphabet)
    root_bits = root_bits_for(rng, code, root_low, root_high)
    image = TableImage(code, root_bits)
    widen = [prefix for prefix, _, _ in image.subtables if rng.random() < widen_chance]
    if widen:
        image = TableImage(code, root_bits, widen)
    return Tree(pool, image, root_base)


# ----------------------------------------------------------------------------
# Bit streams
# ----------------------------------------------------------------------------

class Bits:
    def __init__(self):
        self.value = 0
        self.length = 0

    def raw(self, value, width):
        self.value |= value << self.length
        self.length += width

    def code(self, bits, length):
        self.raw(reverse_bits(bits, length), length)

    def noise(self, rng, width):
        self.raw(rng.getrandbits(width) if width else 0, width)

    def extend(self, other):
        self.raw(other.value, other.length)

    def words(self):
        count = -(-self.length // model.WORD_BITS)
        return [(self.value >> (model.WORD_BITS * i)) & model.MASK_128 for i in range(count)]


def weighted(rng):
    def choose(tree, index, p1, p2):
        symbols = tree.symbols()
        weights = [1 << (MAX_LENGTH - tree.code.codes[s][1]) for s in symbols]
        return rng.choices(symbols, weights)[0]
    return choose


def uniform(rng):
    def choose(tree, index, p1, p2):
        return rng.choice(tree.symbols())
    return choose


def mixed(rng, share=0.3):
    pick_weighted, pick_uniform = weighted(rng), uniform(rng)

    def choose(tree, index, p1, p2):
        return (pick_uniform if rng.random() < share else pick_weighted)(tree, index, p1, p2)
    return choose


class HitChooser:
    """Chooses each A so that the following B's tree is a candidate."""

    def __init__(self, slot, block_type, mode, count, rng):
        self.slot = slot
        self.block_type = block_type
        self.mode = mode
        self.count = count
        self.rng = rng
        self.candidates = [None, None, None]

    def updated(self, tree):
        c0, c1, c2 = self.candidates
        if c0 == tree:
            return [c0, c1, c2]
        if c1 == tree:
            return [tree, c0, c2]
        return [tree, c0, c1]

    def __call__(self, tree, index, p1, p2):
        after = self.updated(tree.value)
        symbols = tree.symbols()
        if index % 2 == 0 and index + 1 < self.count:
            symbols = [s for s in symbols if self.slot.tree_value(
                self.block_type, model.context_id(self.mode, s, p1)) in after]
            if not symbols:
                raise ValueError("no symbol keeps the next tree among the candidates")
        self.candidates = after
        weights = [1 << (MAX_LENGTH - tree.code.codes[s][1]) for s in symbols]
        return self.rng.choices(symbols, weights)[0]


# ----------------------------------------------------------------------------
# Candidate hits
# ----------------------------------------------------------------------------

def hit_goals(mode, position, first, second):
    """Goals met by a B of byte second that follows an A of byte first and hits
    candidate position, when the run goes on after B."""
    if mode == model.LSB6:
        return [(mode, position, "last", second & 0x3F)]
    if mode == model.MSB6:
        return [(mode, position, "last", second >> 2)]
    return [(mode, position, "last", second), (mode, position, "second", first)]


def all_hit_goals():
    goals = []
    for position in range(3):
        goals += [(model.LSB6, position, "last", value) for value in range(64)]
        goals += [(model.MSB6, position, "last", value) for value in range(64)]
        for mode in (model.UTF8, model.SIGNED):
            goals += [(mode, position, part, value) for part in ("last", "second") for value in range(256)]
    return goals


class CoverChooser:
    """Follows the turn rules of a run without links, and steers each B onto a
    candidate and a byte that the goals still lack."""

    def __init__(self, slot, block_type, mode, count, rng, needed):
        self.slot = slot
        self.block_type = block_type
        self.mode = mode
        self.count = count
        self.rng = rng
        self.needed = needed
        self.candidates = [None, None, None]
        self.position = None
        self.misses = 0

    def updated(self, tree):
        c0, c1, c2 = self.candidates
        if c0 == tree:
            return [c0, c1, c2]
        if c1 == tree:
            return [tree, c0, c2]
        return [tree, c0, c1]

    def lacking(self, goal):
        return self.needed.get(goal, 0) > 0

    def choose_a(self, tree, index, p1):
        after = self.updated(tree.value)
        symbols = tree.symbols()
        if index + 1 == self.count:
            return self.rng.choice(symbols), after, None
        lacking_last = []
        for position, value in enumerate(after):
            if value is None:
                lacking_last.append(0)
                continue
            goals = {hit_goals(self.mode, position, 0, b)[0] for b in self.slot.trees[value].symbols()}
            lacking_last.append(sum(self.lacking(goal) for goal in goals))
        scored = []
        for symbol in symbols:
            b_tree = self.slot.tree_value(self.block_type, model.context_id(self.mode, symbol, p1))
            if b_tree not in after:
                scored.append((0, symbol, None))
                continue
            position = after.index(b_tree)
            score = 1 + min(lacking_last[position], 4)
            if self.mode in (model.UTF8, model.SIGNED) and self.lacking((self.mode, position, "second", symbol)):
                score += 4
            scored.append((score, symbol, position))
        best = max(score for score, _, _ in scored)
        if best == 1 and self.rng.random() < 0.3:
            score, symbol, position = self.rng.choice([item for item in scored if item[0]])
        else:
            score, symbol, position = self.rng.choice([item for item in scored if item[0] == best])
        return symbol, after, position

    def choose_b(self, tree, index, p1):
        if tree.value != self.candidates[self.position]:
            raise AssertionError("B's tree is not the candidate that the chooser aimed at")
        symbols = tree.symbols()
        wanted = [b for b in symbols if self.lacking(hit_goals(self.mode, self.position, p1, b)[0])]
        symbol = self.rng.choice(wanted or symbols)
        if index + 1 < self.count:
            for goal in hit_goals(self.mode, self.position, p1, symbol):
                if self.lacking(goal):
                    self.needed[goal] -= 1
        return symbol

    def __call__(self, tree, index, p1, p2):
        if self.position is None:
            symbol, self.candidates, self.position = self.choose_a(tree, index, p1)
            if self.position is None and index + 1 < self.count:
                self.misses += 1
            return symbol
        symbol = self.choose_b(tree, index, p1)
        self.candidates = self.updated(tree.value)
        self.position = None
        return symbol


# ----------------------------------------------------------------------------
# Slot builder
# ----------------------------------------------------------------------------

class SlotBuilder:
    def __init__(self, number, rng):
        self.number = number
        self.rng = rng
        self.pool = Pool()
        self.trees = {}
        self.map = [None] * 256
        self.dirty_rows = set()
        self.items = []
        self.stream = None
        self.placeholder = None
        self.previous_end = 0
        self.deferred_eos = None
        self.runs = []
        self.junk = None

    # tables

    def write(self, row, data):
        self.items.append(model.Record(model.TABLE, self.number, row, data))

    def install(self, tree, last_rows=()):
        """Write every row of tree, the rows of last_rows at the end in that order."""
        order = [row for row in sorted(tree.rows) if row not in last_rows] + list(last_rows)
        for row in order:
            self.write(row, tree.rows[row] if self.junk is None else with_junk(tree.rows[row], self.junk))
        self.trees[tree.value] = tree

    def forget(self, tree):
        tree.release(self.pool)
        del self.trees[tree.value]

    def assign(self, block_type, context, tree):
        self.map[64 * block_type + context] = tree.value
        self.dirty_rows.add((64 * block_type + context) >> 3)

    def assign_all(self, block_type, trees, rng=None):
        for context in range(64):
            self.assign(block_type, context, trees[0] if rng is None else rng.choice(trees))

    def flush_map(self, junk=False, last_row=None, rows=None):
        rows = sorted(self.dirty_rows if rows is None else rows)
        if last_row is not None and last_row in rows:
            rows.remove(last_row)
            rows.append(last_row)
        for row in rows:
            data = 0
            for j in range(8):
                value = self.map[8 * row + j]
                if value is None:
                    raise ValueError(f"context map row {row} is not fully assigned")
                if junk:
                    value |= self.rng.randint(1, 15) << 12
                data |= value << (16 * j)
            self.write(model.MAP_FIRST + row, data)
        self.dirty_rows.clear()

    def tree_value(self, block_type, context):
        return self.map[64 * block_type + context]

    def tree_at(self, block_type, context):
        return self.trees[self.map[64 * block_type + context]]

    def referenced(self, tree):
        return tree.value in self.map

    # streams

    def open_stream(self):
        if self.stream is not None:
            raise ValueError("stream already open")
        self.stream = Bits()
        self.placeholder = []
        self.items.append(self.placeholder)
        if self.deferred_eos is not None:
            self.items.append(self.deferred_eos)
            self.deferred_eos = None
        self.previous_end = 0

    def encode(self, block_type, mode, p1, p2, count, choose, first=None):
        if self.dirty_rows:
            raise ValueError("context map rows assigned but not written")
        bits = Bits()
        literals = []
        for index in range(count):
            tree = self.tree_at(block_type, model.context_id(mode, p1, p2))
            symbol = first if index == 0 and first is not None else choose(tree, index, p1, p2)
            code, length = tree.code.codes[symbol]
            bits.code(code, length)
            literals.append(symbol)
            p2, p1 = p1, symbol
        return bits, literals

    def run(self, block_type, mode, p1, p2, count, choose, gap=0, end_offset=None,
            extra_words=0, first=None, start_offset=None):
        bits, literals = self.encode(block_type, mode, p1, p2, count, choose, first)
        if end_offset is not None:
            finish = self.stream.length + gap + bits.length
            gap += (end_offset - finish) % model.WORD_BITS
        gap += model.WORD_BITS * extra_words
        if start_offset is not None:
            gap += (start_offset - self.stream.length - gap) % model.WORD_BITS
        self.stream.noise(self.rng, gap)
        start = self.stream.length
        self.stream.extend(bits)
        record = model.desc_record(self.number, count, start, block_type, mode, p1, p2)
        self.items.append(record)
        self.runs.append((record, literals, self.stream.length))
        self.previous_end = self.stream.length
        return record

    def empty_run(self, gap=0, block_type=0, mode=0):
        self.stream.noise(self.rng, gap)
        start = self.stream.length
        record = model.desc_record(self.number, 0, start, block_type, mode,
                                   self.rng.getrandbits(8), self.rng.getrandbits(8))
        self.items.append(record)
        self.runs.append((record, [], start))
        self.previous_end = start

    def close_stream(self, extra_word=False, defer_eos=False, junk=False):
        rest = self.stream.length % model.WORD_BITS
        if rest:
            self.stream.noise(self.rng, model.WORD_BITS - rest)
        if self.stream.length == 0 or extra_word:
            self.stream.noise(self.rng, model.WORD_BITS)
        words = self.stream.words()
        for n, word in enumerate(words):
            self.placeholder.append(model.Record(model.WORD, self.number, int(n == len(words) - 1), word))
        unused = self.rng.getrandbits(128) if junk else 0
        eos = model.desc_record(self.number, eos=1, unused=unused)
        if defer_eos:
            self.deferred_eos = eos
        else:
            self.items.append(eos)
        self.stream = None

    def expand(self):
        if self.stream is not None:
            raise ValueError(f"slot {self.number}: stream still open at a barrier")
        if self.deferred_eos is not None:
            self.items.append(self.deferred_eos)
            self.deferred_eos = None
        records = []
        for item in self.items:
            records += item if isinstance(item, list) else [item]
        self.items = []
        return records


# ----------------------------------------------------------------------------
# Case builder and writer
# ----------------------------------------------------------------------------

class Case:
    """A case file. A compressed case keeps each slot's records together and
    writes repeated records as copies. STALL_TURNS is checked, as 0, on the
    stall_free slots, which the bench plays with no stall cause."""

    def __init__(self, name, seed, title, text, compress=False, stall_free=()):
        self.name = name
        self.seed = seed
        self.title = title
        self.text = text
        self.compress = compress
        self.stall_free = stall_free
        self.rng = random.Random(seed)
        self.slots = [SlotBuilder(s, random.Random(seed * 1009 + s)) for s in range(model.SLOTS)]
        self.records = []

    def barrier(self):
        lists = [slot.expand() for slot in self.slots]
        if self.compress:
            for records in lists:
                self.records += records
        else:
            for n in range(max(len(records) for records in lists)):
                for records in lists:
                    if n < len(records):
                        self.records.append(records[n])
        self.records.append(model.Record(model.SYNC, 0, 0, 0))

    def finish(self):
        self.barrier()
        self.records.append(model.Record(model.STOP, 0, 0, 0))

    def write(self, folder):
        result = model.replay(self.records)
        position = {id(record): index for index, record in enumerate(self.records)}
        for slot in self.slots:
            for record, literals, end in slot.runs:
                index = position[id(record)]
                if result.decoded[index] != literals or result.outputs[index][-1].data != end:
                    raise AssertionError(f"{self.name}: slot {slot.number}: model and encoder "
                                         f"disagree on the run of record {index}")

        lines = []
        for index, record in enumerate(self.records):
            lines.append(record)
            if record.kind == model.DESC:
                lines += result.outputs[index]
            if record.kind == model.SYNC:
                counters = result.snapshots[index]
                for s in range(model.SLOTS):
                    checked = model.CHECKED_COUNTERS
                    if s in self.stall_free:
                        checked = sorted(checked + (model.STALL_TURNS,))
                    for k in checked:
                        lines.append(model.Record(model.COUNT, s, k, counters[s][k]))
        if self.compress:
            lines = model.compress(lines)
        self.lines = len(lines)
        vec = folder / f"{self.name}.vec"
        vec.write_text("\n".join(record.text() for record in lines) + "\n")

        records = model.read_vectors(vec)
        faults, result = model.check(records)
        if faults:
            raise AssertionError(f"{vec}: self-check failed: {faults[0]}")
        (folder / f"{self.name}.txt").write_text(self.notes(records, result))
        return records, result

    def notes(self, records, result):
        stats = total_stats(result)
        kinds = {}
        for record in records:
            kinds[record.name()] = kinds.get(record.name(), 0) + 1
        rule = "# " + "=" * 76
        lines = [rule, f"# {self.name}.txt : {self.title}", rule, "",
                 f"Generated by `{COMMAND}` from seed {self.seed}. Do not edit {self.name}.vec by hand.",
                 f"`python3 model/ldec_model.py --check tests/cases/{self.name}.vec` replays it.", ""]
        lines += self.text.strip().split("\n") + [""]
        lines.append(f"Records: {len(records)} in all, "
                     + ", ".join(f"{kinds[name]} {name}" for name in model.KIND_NAMES.values() if name in kinds)
                     + (f", written as {self.lines} lines with copies." if self.compress else "."))
        lines.append("")
        lines.append("Counters at the last SYNC, by slot:")
        lines.append("")
        names = [model.COUNTER_NAMES[k] for k in model.CHECKED_COUNTERS]
        lines.append("  slot  " + "  ".join(f"{name:>12}" for name in names))
        for slot in result.slots:
            lines.append(f"  {slot.number:>4}  " + "  ".join(f"{slot.counters[k]:>12}"
                                                         for k in model.CHECKED_COUNTERS))
        lines.append("")
        lines.append("Model events, all slots:")
        lines.append("")
        for key in sorted(stats):
            lines.append(f"  {key:<24} {stats[key]:>8}")
        contexts = {}
        for slot in result.slots:
            for mode, context in slot.contexts:
                contexts.setdefault(model.MODE_NAMES[mode], set()).add(context)
        for mode in model.MODE_NAMES:
            if mode in contexts:
                lines.append(f"  {'contexts_' + mode:<24} {len(contexts[mode]):>8}")
        return "\n".join(lines) + "\n"


def interesting_byte(rng):
    group = rng.randrange(9)
    return (0x00, 0xFF, 0x20, rng.randrange(0x00, 0x20), rng.choice(b"!\"#%&'(),-./:;<>?[]{}"),
            rng.randrange(0x30, 0x3A), rng.randrange(0x41, 0x5B), rng.randrange(0x61, 0x7B),
            rng.randrange(0x80, 0x100))[group]


def require(stats, keys, case):
    missing = [key for key in keys if not stats.get(key)]
    if missing:
        raise AssertionError(f"{case}: the case does not exercise {', '.join(missing)}")


def total_stats(result):
    stats = {}
    for slot in result.slots:
        for key, value in slot.stats.items():
            stats[key] = stats.get(key, 0) + value
    return stats


# ----------------------------------------------------------------------------
# Case: workload
# ----------------------------------------------------------------------------

def case_workload():
    case = Case("workload", 11, "sustained four-slot decode at peak rate", """
One run of 3,000 literals on each slot, with context modes LSB6, MSB6, UTF8 and
Signed on slots 0 to 3. Each run uses three trees without second-level codes,
and every A is chosen so that the following B's tree is already a candidate,
so every turn retires two literals.
""")
    for slot in case.slots:
        rng = slot.rng
        block_type = (slot.number + 1) % 4
        mode = slot.number
        trees = []
        for _ in range(3):
            bits = rng.choice([6, 7, 8])
            code = random_code(rng, rng.randint(24, min(64, 1 << bits)), bits)
            tree = Tree(slot.pool, TableImage(code, bits))
            slot.install(tree)
            trees.append(tree)
        for other in range(4):
            slot.assign_all(other, trees if other == block_type else trees[:1], rng)
        slot.flush_map()
        slot.open_stream()

        # A draw can corner the chooser before all three trees are candidates, so retry
        for _ in range(100):
            try:
                chooser = HitChooser(slot, block_type, mode, 3000, rng)
                slot.run(block_type, mode, rng.getrandbits(8), rng.getrandbits(8), 3000, chooser,
                         gap=rng.randint(0, 40))
                break
            except ValueError:
                continue
        else:
            raise AssertionError(f"workload: slot {slot.number} found no run that always hits")
        slot.close_stream()
    case.finish()
    return case, lambda stats, result: (stats.get("b_misses", 0) == 0 and stats.get("a_root_links", 0) == 0)


# ----------------------------------------------------------------------------
# Case: contexts
# ----------------------------------------------------------------------------

HIT_REPEATS = 2
HIT_ROUNDS  = 60


def hit_colouring(rng):
    """Six columns of GF(2)^3, one per context bit, so contexts one or two bits
    apart get different colours, and bits 5:3 alone reach every colour."""
    while True:
        columns = rng.sample(range(1, 8), 6)
        if columns[3] ^ columns[4] != columns[5]:
            return columns


def install_hit_trees(slot):
    """Eight trees of root bits 7 without links, every byte in at least three of
    them, and a context map of each block type that colours its contexts with
    the trees."""
    rng = slot.rng
    for tree in list(slot.trees.values()):
        slot.forget(tree)
    alphabets = [set() for _ in range(8)]
    for byte in range(256):
        for j in rng.sample(range(8), 3):
            alphabets[j].add(byte)
    for alphabet in alphabets:
        size = rng.randint(len(alphabet), 124)
        alphabet |= set(rng.sample(sorted(set(range(256)) - alphabet), size - len(alphabet)))
    trees = [Tree(slot.pool, TableImage(random_code(rng, len(alphabet), 7, alphabet=alphabet), 7))
             for alphabet in alphabets]
    for tree in trees:
        slot.install(tree)
    for block_type in range(4):
        columns = hit_colouring(rng)
        order = rng.sample(trees, 8)
        for context in range(64):
            colour = 0
            for bit in range(6):
                if context >> bit & 1:
                    colour ^= columns[bit]
            slot.assign(block_type, context, order[colour])
    slot.flush_map()


def case_contexts():
    case = Case("contexts", 12, "context modes, block types and trees per context", """
Runs in every context mode and block type, with p1 and p2 of each descriptor
drawn from the byte classes that the context functions tell apart. Each block
type has six trees of its own, spread over its 64 contexts, and the mode of a
block type changes from one stream to the next. Runs of one and two literals
take their whole context from the descriptor.

After a SYNC, every slot rewrites its tables for the hit streams: eight trees of
root bits 7 without links, each byte in at least three of them, and a context
map of each block type that colours the 64 contexts with the eight trees so
that contexts one or two bits apart name different trees. Each A is chosen so
that the following B hits a chosen candidate, and each B so that its byte is
one that the goals still lack. Until every goal has been met twice, B hits each
of C0, C1 and C2 with every value of the low and high six bits in LSB6 and
MSB6, and with every byte as B and every byte as A in UTF8 and Signed, always
with a literal after B, whose tree the candidate's context then selects.
""")
    for slot in case.slots:
        rng = slot.rng
        for block_type in range(4):
            trees = []
            for _ in range(6):
                count = rng.randint(2, 40)
                tree = place_tree(slot.pool, rng, count, rng.randint(max(3, (count - 1).bit_length()), 8),
                                  deep=0.3, root_high=5)
                slot.install(tree)
                trees.append(tree)
            slot.assign_all(block_type, trees, rng)
        slot.flush_map()
        for stream in range(4):
            modes = [(block_type + slot.number + stream) % 4 for block_type in range(4)]
            slot.open_stream()
            for n in range(12):
                block_type = (n + stream) % 4
                count = rng.choice([1, 2, rng.randint(3, 12), rng.randint(13, 48)])
                slot.run(block_type, modes[block_type], interesting_byte(rng), interesting_byte(rng),
                         count, mixed(rng), gap=rng.randint(0, 30))
            slot.close_stream()
    case.barrier()

    # B hits on every candidate with every byte class
    for slot in case.slots:
        install_hit_trees(slot)
    needed = {goal: HIT_REPEATS for goal in all_hit_goals()}
    misses = [0] * model.SLOTS
    for round_number in range(HIT_ROUNDS):
        if not any(needed.values()):
            break
        for slot in case.slots:
            rng = slot.rng
            slot.open_stream()
            for n in range(6):
                lacking = [sum(count for goal, count in needed.items() if goal[0] == mode) for mode in range(4)]
                mode = rng.choices(range(4), [count + 1 for count in lacking])[0]
                count = rng.randint(30, 90)
                chooser = CoverChooser(slot, rng.randrange(4), mode, count, rng, needed)
                slot.run(chooser.block_type, mode, interesting_byte(rng), interesting_byte(rng), count,
                         chooser, gap=rng.randint(0, 30))
                misses[slot.number] += chooser.misses
            slot.close_stream()
    else:
        raise AssertionError(f"contexts: {sum(1 for count in needed.values() if count)} hit goals not met")
    case.finish()

    def aim(stats, result):
        marks = sorted(result.snapshots)
        first, last = marks[0], marks[-1]
        for s in range(model.SLOTS):
            found = result.snapshots[last][s][model.B_MISSES] - result.snapshots[first][s][model.B_MISSES]
            if found != misses[s]:
                raise AssertionError(f"contexts: slot {s} has {found} B misses in the hit streams, "
                                     f"the chooser counted {misses[s]}")
        return all(stats.get(f"mode_{mode}_runs") for mode in model.MODE_NAMES)
    return case, aim


# ----------------------------------------------------------------------------
# Case: misses
# ----------------------------------------------------------------------------

def staircase_code(rng, root_bits, groups, splits=8):
    """Long codes in groups that each fill one root prefix, the rest of the root space random."""
    units = (1 << root_bits) - len(groups)
    lengths = [root_bits - b for b in range(root_bits) if units >> b & 1]
    for _ in range(splits):
        short = [n for n, length in enumerate(lengths) if length < root_bits]
        if short:
            length = lengths.pop(rng.choice(short))
            lengths += [length + 1, length + 1]
    long_lengths = [length for group in groups for length in group]
    if long_lengths != sorted(long_lengths):
        raise ValueError("groups must follow canonical order")
    for group in groups:
        if sum(1 << (MAX_LENGTH - length) for length in group) != 1 << (MAX_LENGTH - root_bits):
            raise ValueError("a group does not fill its root prefix")
    lengths += long_lengths
    return PrefixCode(dict(zip(rng.sample(range(256), len(lengths)), lengths)))


STAIRCASES = (
    (8, ([9, 9], [9, 10, 10], [10, 10, 10, 11, 11], [11] * 7 + [12, 13, 14, 15, 15]), (1, 2, 3, 7)),
    (6, ([7, 8, 9, 10, 10], [10] * 15 + [11, 12, 12]), (4, 6)),
    (5, ([6, 7, 8, 9, 10, 10],), (5,)),
)


def case_misses():
    case = Case("misses", 13, "B misses, second-level codes and one-symbol trees", """
Each slot holds eleven trees. Three of them put their long codes in steps that
give sub-tables of every size from 1 to 7 bits: root bits 8 with sub-tables of
1, 2, 3 and 7 bits (codes up to 15 bits), root bits 6 with 4 and 6, and root
bits 5 with 5. The others are a tree with root bits 4 and links, two one-symbol
trees (root bits 0 and 2), two trees with links at root bits 5 or 6 and some
widened sub-tables, and a pair that names the same rows with root bits 4 and 5.
The pair decodes alike but has distinct tree values, so it misses. Literals are
drawn uniformly, so B misses, hits on all three candidates, A root links,
pending B links and 15-bit codes are frequent. Runs have 1 to 80 literals.
Every pool row carries random values in the entry bits that no entry kind uses
(14:12 of a literal entry, 14:11 of a link entry).
""")
    for slot in case.slots:
        rng = slot.rng
        slot.junk = random.Random(1300 + slot.number)
        stairs = []
        for root_bits, groups, sizes in STAIRCASES:
            image = TableImage(staircase_code(rng, root_bits, groups), root_bits)
            if tuple(sorted(sub_bits for _, sub_bits, _ in image.subtables)) != sizes:
                raise AssertionError("staircase code gives other sub-table sizes")
            stairs.append(Tree(slot.pool, image))
        deep = stairs[0]
        small = place_tree(slot.pool, rng, 20, 9, deep=0.5, root_low=4, root_high=4)
        single0 = Tree(slot.pool, TableImage(PrefixCode({rng.getrandbits(8): 0}), 0))
        single2 = Tree(slot.pool, TableImage(PrefixCode({rng.getrandbits(8): 0}), 2))
        pair5 = Tree(slot.pool, TableImage(random_code(rng, rng.randint(5, 16), 4), 5))
        pair4 = pair5.alias(4)
        linked = [place_tree(slot.pool, rng, rng.randint(16, 48), rng.randint(7, 10), deep=0.4,
                             root_low=5, root_high=6, widen_chance=0.3) for _ in range(2)]
        for tree in stairs + [small, single0, single2, pair5] + linked:
            slot.install(tree)
        slot.trees[pair4.value] = pair4

        choices = {0: stairs + [small, single0, single2, pair4, pair5] + linked,
                   1: stairs + [pair4, pair5] + linked,
                   2: stairs + [small, single0, single2, pair4, pair5] + linked,
                   3: [deep, single0, small, stairs[2]]}
        for block_type, trees in choices.items():
            slot.assign_all(block_type, trees, rng)
        slot.flush_map()
        modes = [model.LSB6, model.MSB6, model.UTF8, model.SIGNED]
        for stream in range(2):
            slot.open_stream()
            for n in range(24):
                block_type = rng.randrange(4)
                count = rng.choice([1, 2, 1, 2, 3, 5, 8, 16, 40, 80])
                slot.run(block_type, modes[block_type], rng.getrandbits(8), rng.getrandbits(8),
                         count, uniform(rng), gap=rng.randint(0, 20))
            slot.close_stream()
    case.finish()
    keys = ["b_misses", "b_hits_c0", "b_hits_c1", "b_hits_c2", "a_root_links", "a_pending_links",
            "b_links", "zero_length_literals", "length_15_literals", "runs_of_1", "runs_of_2"]
    keys += [f"sub_bits_{k}" for k in range(1, 8)]
    return case, lambda stats, result: (require(stats, keys, "misses") or True)


# ----------------------------------------------------------------------------
# Case: ends
# ----------------------------------------------------------------------------

def case_ends():
    case = Case("ends", 14, "stream ends, back-to-back streams and discarded words", """
128 streams, four slots of 32, whose last run ends at each offset 0 to 127 of
the stream's last word (offset 0 has a last word of command bits only). Each
slot also has two streams that the last run fills to the end of the last word,
and a stream of words with no run. Most streams have one to three runs and one
to six words. Some runs start nine to twelve words after the previous end, so the
words between are discarded. Count-0 descriptors stand first in a stream, at
the previous run's end and between runs. Half of the streams send the next
stream's words before the end-of-stream descriptor, and some end-of-stream
descriptors carry nonzero unused fields. One-symbol runs end where they start.
A SYNC with counters follows the first half of the streams.
""")
    offsets = list(range(model.WORD_BITS))
    case.rng.shuffle(offsets)
    for slot in case.slots:
        rng = slot.rng
        linked = place_tree(slot.pool, rng, 12, 7, root_low=5, root_high=5)
        plain = place_tree(slot.pool, rng, 40, 8, root_low=6, root_high=6)
        single = Tree(slot.pool, TableImage(PrefixCode({rng.getrandbits(8): 0}), 0))
        for tree in (linked, plain, single):
            slot.install(tree)
        slot.assign_all(0, [linked, plain], rng)
        slot.assign_all(1, [linked, plain, single], rng)
        slot.assign_all(2, [single])
        slot.assign_all(3, [plain])
        slot.flush_map()

    def normal_run(slot, block_type=None, **extra):
        rng = slot.rng
        block_type = rng.choice([0, 1, 1, 3]) if block_type is None else block_type
        return slot.run(block_type, rng.randrange(4), rng.getrandbits(8), rng.getrandbits(8),
                        rng.randint(1, 24), mixed(rng), **extra)

    def offset_stream(slot, n, offset):
        rng = slot.rng
        slot.open_stream()
        runs = rng.randint(1, 3)
        if n == 0:
            slot.empty_run(gap=rng.randint(0, 50))
        for r in range(runs):
            last = r == runs - 1
            if n in (3, 11) and last:
                slot.empty_run(gap=0)
            if n in (7, 19) and last:
                slot.empty_run(gap=rng.randint(1, 90))
            far = 9 + rng.randint(0, 3) if n in (5, 21) and last else 0
            extra_words = far or (rng.randint(0, 2) if last else 0)
            normal_run(slot, block_type=2 if last and n in (13, 27) else None, gap=rng.randint(0, 30),
                       end_offset=offset if last else None, extra_words=extra_words)
        slot.close_stream(extra_word=offset == 0, defer_eos=n % 2 == 1, junk=n in (9, 23))

    for half in range(2):
        for slot in case.slots:
            rng = slot.rng
            mine = offsets[32 * slot.number:32 * slot.number + 32]
            for n in range(16 * half, 16 * half + 16):
                offset_stream(slot, n, mine[n])
            if half == 0:
                slot.open_stream()
                normal_run(slot, gap=rng.randint(130, 300), end_offset=0)
                slot.close_stream(extra_word=False)
                slot.open_stream()
                slot.close_stream(extra_word=rng.random() < 0.5)
            else:
                slot.open_stream()
                normal_run(slot, gap=rng.randint(0, 60), end_offset=0, extra_words=1)
                slot.close_stream(extra_word=False)
        if half == 0:
            case.barrier()
    case.finish()
    return case, lambda stats, result: (require(stats, ["count_0_runs", "zero_length_literals"], "ends") or True)


# ----------------------------------------------------------------------------
# Case: starts
# ----------------------------------------------------------------------------

def case_starts():
    case = Case("starts", 17, "runs that start near the end of their word", """
Two streams on each slot, each of twelve runs. Every run starts at an offset of
120 to 127 within its word (each offset three times per slot), four or five
words after the previous run's end, so neither the start word nor the word
after it is held when the run is queued. Each block type has one tree of root
bits 8 without links, so every B hits. The first literal of every run has an
8-bit code, so from offset 121 on its root index reaches into the next word.
Runs have 1 to 12 literals in every context mode. Played with a starved word
port, the start word arrives alone and the word after it comes only when the
slot has waited for it.
""")
    for slot in case.slots:
        rng = slot.rng
        longest = []
        for block_type in range(4):
            while True:
                code = random_code(rng, rng.randint(12, 64), 8, deep=0.2)
                if code.max_length == 8:
                    break
            tree = Tree(slot.pool, TableImage(code, 8))
            slot.install(tree)
            slot.assign_all(block_type, [tree])
            longest.append([symbol for symbol, (_, length) in code.codes.items() if length == 8])
        slot.flush_map()
        offsets = [offset for offset in range(120, 128) for _ in range(3)]
        rng.shuffle(offsets)
        for stream in range(2):
            slot.open_stream()
            for n in range(12):
                block_type = rng.randrange(4)
                slot.run(block_type, rng.randrange(4), rng.getrandbits(8), rng.getrandbits(8),
                         rng.choice([1, 2, 3, 5, 8, 12]), weighted(rng), extra_words=4,
                         first=rng.choice(longest[block_type]), start_offset=offsets[12 * stream + n])
            slot.close_stream()
    case.finish()
    return case, lambda stats, result: stats.get("b_misses", 0) == 0


# ----------------------------------------------------------------------------
# Case: writes
# ----------------------------------------------------------------------------

def new_code(rng, old, count, max_length, deep=0.0):
    """A code whose symbols differ from every symbol of old, so a stale row shows."""
    alphabet = set(range(256)) - set(old.code.codes)
    return random_code(rng, count, max_length, deep, alphabet)


def case_writes():
    case = Case("writes", 15, "table writes between runs and the runs that see them", """
On each slot a table write is followed at once by a descriptor whose first
literal is read from the written row: a one-row tree written and then rewritten
with new symbols before each of its runs, a context-map row that points the
first context to another tree, an eight-row tree rewritten in full with its
first literal's row last, and a tree with links whose first literal's
sub-table row is written last. Every rewrite uses symbols that the old
contents lack. Writes to rows 288, 300, 319, 384, 416, 480 and 511 precede runs
that read the pool and context-map rows that those numbers would alias if the
row number were cut. Context-map rows carry nonzero ignored bits 15:12.
All descriptors use LSB6, so p1 gives the first context.
""")
    for slot in case.slots:
        rng = slot.rng
        pool = slot.pool

        def small(base, bits=3):
            code = random_code(rng, rng.randint(3, 1 << bits), bits)
            return Tree(pool, TableImage(code, bits), base)

        filler = small(32, 4)
        g_tree = small(44, 2)
        h_tree = small(63)
        q_tree = small(128)
        m_tree = Tree(pool, TableImage(random_code(rng, 40, 6), 6), 160)
        s_tree = Tree(pool, TableImage(random_code(rng, 24, 9, deep=0.4), 5), 224)
        p_tree = small(255)
        for tree in (filler, g_tree, h_tree, q_tree, m_tree, s_tree):
            slot.install(tree)

        first_context = rng.randrange(8, 56)
        slot.assign_all(0, [filler])
        for context in range(8):
            slot.assign(0, context, g_tree)
        slot.assign(0, first_context, p_tree)
        slot.assign_all(1, [m_tree])
        for context in range(32, 40):
            slot.assign(1, context, h_tree)
        slot.assign_all(2, [s_tree])
        slot.assign_all(3, [filler])
        for context in range(56, 64):
            slot.assign(3, context, q_tree)
        slot.flush_map(junk=True)
        slot.open_stream()

        def run(block_type, context, first=None, count=None):
            p1 = context | (rng.randrange(4) << 6)
            slot.run(block_type, model.LSB6, p1, rng.getrandbits(8), count or rng.randint(2, 12),
                     mixed(rng), gap=rng.randint(0, 40), first=first)

        # one-row tree, rewritten before each run
        slot.install(p_tree)
        run(0, first_context)
        for n in range(4):
            slot.forget(p_tree)
            p_tree = Tree(pool, TableImage(new_code(rng, p_tree, rng.randint(3, 8), 3), 3), 255)
            slot.install(p_tree)
            run(0, first_context, count=1 if n == 1 else None)

        # context-map row re-pointed
        for target in (q_tree, h_tree, p_tree):
            slot.assign(0, first_context, target)
            slot.flush_map(junk=True)
            run(0, first_context)

        # eight-row tree rewritten, its first literal's row last
        for n in range(2):
            slot.forget(m_tree)
            m_tree = Tree(pool, TableImage(new_code(rng, m_tree, 40, 6), 6), 160)
            first = rng.choice(m_tree.symbols())
            slot.install(m_tree, last_rows=m_tree.rows_read(first))
            run(1, rng.choice([c for c in range(64) if not 32 <= c < 40]), first=first)

        # tree with links, the first literal's sub-table row last
        for n in range(2):
            slot.forget(s_tree)
            s_tree = Tree(pool, TableImage(new_code(rng, s_tree, 24, 9, deep=0.4), 5), 224)
            first = rng.choice([s for s in s_tree.symbols() if s_tree.code.codes[s][1] > 5])
            slot.install(s_tree, last_rows=s_tree.rows_read(first))
            run(2, rng.randrange(64), first=first)

        # rows above 287, each before a run that reads its alias
        for row, block_type, context in ((288, 0, rng.randrange(8)),
                                         (300, 0, rng.randrange(8)),
                                         (319, 3, rng.randrange(56, 64)),
                                         (384, 3, rng.randrange(56, 64)),
                                         (416, 1, rng.choice([c for c in range(64) if not 32 <= c < 40])),
                                         (480, 2, rng.randrange(64)),
                                         (511, 0, first_context),
                                         (319, 1, rng.randrange(32, 40))):
            slot.write(row, rng.getrandbits(128))
            run(block_type, context)
        slot.close_stream()
    case.finish()
    return case, lambda stats, result: (require(stats, ["ignored_row_writes", "a_root_links"], "writes") or True)


# ----------------------------------------------------------------------------
# Case: random traffic
# ----------------------------------------------------------------------------

def random_tree(slot, rng):
    for _ in range(20):
        count = rng.choice([1, 2, 3, rng.randint(4, 16), rng.randint(17, 64), rng.randint(65, 160)])
        max_length = rng.randint(max(1, (count - 1).bit_length()), 15) if count > 1 else 0
        if count > 1 and rng.random() < 0.5:
            max_length = min(max_length, 9)
        full_root = rng.random() < 0.25
        try:
            tree = place_tree(slot.pool, rng, count, max_length, deep=rng.random() * 0.6,
                              root_low=8 if full_root else None,
                              root_high=8 if full_root else rng.choice([4, 6, 8, 8]), widen_chance=0.2)
        except ValueError:
            continue
        return tree
    return None


def table_event(slot, rng):
    choice = rng.randrange(4)
    trees = [tree for tree in slot.trees.values()]
    if choice == 0:
        rows = rng.sample(range(model.MAP_ROWS), rng.randint(1, 4))
        for row in rows:
            for j in range(8):
                slot.map[8 * row + j] = rng.choice(trees).value
        slot.flush_map(junk=rng.random() < 0.5, rows=rows)
    elif choice in (1, 2):
        tree = random_tree(slot, rng)
        if tree is None:
            return
        slot.install(tree)
        rows = rng.sample(range(model.MAP_ROWS), rng.randint(1, 6))
        for row in rows:
            for j in range(8):
                if rng.random() < 0.6:
                    slot.map[8 * row + j] = tree.value
        slot.flush_map(junk=rng.random() < 0.5, rows=rows)
        for old in list(slot.trees.values()):
            if not slot.referenced(old):
                slot.forget(old)
    else:
        old = rng.choice(trees)
        slot.forget(old)
        try:
            code = random_code(rng, max(2, len(old.symbols())), max(1, old.code.max_length),
                               deep=rng.random() * 0.5) if old.root_bits else old.code
            tree = Tree(slot.pool, TableImage(code, old.root_bits), old.root_base)
        except ValueError:
            tree = Tree(slot.pool, TableImage(old.code, old.root_bits), old.root_base)
        slot.install(tree)
    if rng.random() < 0.15:
        slot.write(rng.randint(model.ROW_LIMIT, 511), rng.getrandbits(128))


def case_random(seed):
    case = Case(f"random_{seed}", seed, f"random mixed traffic, seed {seed}", """
Random streams on all four slots: trees of 1 to 160 symbols with codes up to 15
bits, root bits 0 to 8 (a quarter of them 8 whatever the longest code, so short
codes repeat many times) and some widened sub-tables, runs of 1 to 400 literals
in random block types and context modes, random gaps with now and then a start
nine words or more ahead, table events between runs (context-map rows
re-pointed, new trees installed and unused ones dropped, trees rewritten in
place, rows above 287), early words of the next stream and a SYNC with
counters after every third round of streams.
""")
    for slot in case.slots:
        rng = slot.rng
        trees = [tree for tree in (random_tree(slot, rng) for _ in range(rng.randint(4, 7))) if tree]
        for tree in trees:
            slot.install(tree)
        for block_type in range(4):
            slot.assign_all(block_type, rng.sample(trees, rng.randint(1, len(trees))), rng)
        slot.flush_map(junk=rng.random() < 0.5)

    for round_number in range(9):
        for slot in case.slots:
            rng = slot.rng
            modes = [rng.randrange(4) for _ in range(4)]
            slot.open_stream()
            for n in range(rng.randint(1, 6)):
                if n and rng.random() < 0.25:
                    table_event(slot, rng)
                count = rng.choice([rng.randint(1, 8), rng.randint(9, 64), rng.randint(1, 8),
                                    rng.randint(65, 400) if rng.random() < 0.3 else 20])
                far = rng.randint(9, 12) if rng.random() < 0.05 else 0
                block_type = rng.randrange(4)
                slot.run(block_type, modes[block_type], rng.getrandbits(8), rng.getrandbits(8),
                         count, mixed(rng, 0.4), gap=rng.randint(0, 64), extra_words=far)
            slot.close_stream(extra_word=rng.random() < 0.1, defer_eos=rng.random() < 0.3)
            if rng.random() < 0.3:
                table_event(slot, rng)
        if round_number % 3 == 2 and round_number != 8:
            case.barrier()
    case.finish()
    return case, lambda stats, result: True


# ----------------------------------------------------------------------------
# Case: short runs
# ----------------------------------------------------------------------------

def case_short_runs():
    case = Case("short_runs", 16, "runs of one and two literals on all slots", """
Three streams of 50 runs on each slot, each run of one or two literals, with
gaps of 0 to 24 bits between runs. Each block type has one tree without
second-level codes, so every B hits and each run decodes in a single turn after
its start turn. Every run gives one literal word, so the literal port carries
about one word per run start. A SYNC with counters follows the second stream.
""")
    for slot in case.slots:
        rng = slot.rng
        trees = []
        for block_type in range(4):
            bits = rng.randint(3, 6)
            tree = Tree(slot.pool, TableImage(random_code(rng, rng.randint(4, 1 << bits), bits), bits))
            slot.install(tree)
            slot.assign_all(block_type, [tree])
        slot.flush_map()
    for stream in range(3):
        for slot in case.slots:
            rng = slot.rng
            modes = [rng.randrange(4) for _ in range(4)]
            slot.open_stream()
            for n in range(50):
                block_type = rng.randrange(4)
                slot.run(block_type, modes[block_type], rng.getrandbits(8), rng.getrandbits(8),
                         rng.choice([1, 2]), weighted(rng), gap=rng.randint(0, 24))
            slot.close_stream()
        if stream == 1:
            case.barrier()
    case.finish()
    return case, lambda stats, result: stats.get("b_misses", 0) == 0


# ----------------------------------------------------------------------------
# Case: medium runs
# ----------------------------------------------------------------------------

def case_medium_runs():
    case = Case("medium_runs", 19, "streams of about 40 words in runs of 20 to 80 literals", """
Two streams on each slot, each of about 40 words, in runs of 20 to 80 literals
with gaps of 0 to 64 bits. Each slot has five trees with codes of up to 11 bits
behind root bits 5 to 8, some with second-level codes, spread over the
contexts of every block type, so that turns retire one or two literals and
each slot uses its words at its own pace. The second stream's words are sent
before the first stream's end-of-stream descriptor. Played with a front end
that offers from the ready it registered a cycle earlier, a slot often holds
one word while it waits for the next.
""")
    for slot in case.slots:
        rng = slot.rng
        trees = [place_tree(slot.pool, rng, rng.randint(12, 64), rng.randint(7, 11), deep=0.3,
                            root_low=5, root_high=8, widen_chance=0.2) for _ in range(5)]
        for tree in trees:
            slot.install(tree)
        for block_type in range(4):
            slot.assign_all(block_type, rng.sample(trees, rng.randint(2, 4)), rng)
        slot.flush_map()
        for stream in range(2):
            modes = [rng.randrange(4) for _ in range(4)]
            slot.open_stream()
            while slot.stream.length < 36 * model.WORD_BITS:
                block_type = rng.randrange(4)
                slot.run(block_type, modes[block_type], rng.getrandbits(8), rng.getrandbits(8),
                         rng.randint(20, 80), mixed(rng), gap=rng.randint(0, 64))
            slot.close_stream(defer_eos=stream == 0)
    case.finish()
    keys = ["b_misses", "b_hits_c0", "a_root_links", "b_links"]
    return case, lambda stats, result: (require(stats, keys, "medium_runs") or True)


# ----------------------------------------------------------------------------
# Case: counters
# ----------------------------------------------------------------------------

def only_symbol(tree, index, p1, p2):
    return tree.symbols()[0]


def case_counters():
    case = Case("counters", 18, "every counter across its 16-bit boundary", """
Every counter runs to just under 2^16 (LITERALS to just under 2^17) in at least
one slot, stops for a SYNC with counters, and then goes past the boundary.
Slot 0 decodes with a one-symbol tree whose B always hits, two literals a turn,
and the bench disables it in mid-run, first until STALL_TURNS is between 0xFF00
and 0xFFFF and then past 2^16. Its LITERALS passes 2^17 in the third segment,
after slot 1's has, which decodes alike. Slot 2 sends count-0 descriptors (RUNS
and ERRORS to 0xFF80). Slot 3 decodes with a tree of four 2-bit codes behind
root bits 1, so that every literal passes a link entry and ends its turn
(SECOND_LEVEL to 0xFFC0), and then with one-symbol trees whose bytes select
the next of four trees, so that every B misses (B_MISSES to 0xFFBF). Repeated
words, literal words and count-0 descriptors are written as copies. Played at
full rate, slots 1, 2 and 3 have no stall cause, so their STALL_TURNS is
checked as 0.
""", compress=True, stall_free=(1, 2, 3))

    def hit_slot(slot):
        tree = Tree(slot.pool, TableImage(PrefixCode({slot.rng.getrandbits(8): 0}), 0))
        slot.install(tree)
        for block_type in range(4):
            slot.assign_all(block_type, [tree])
        slot.flush_map()

    def hit_run(slot, count):
        slot.open_stream()
        slot.run(0, model.LSB6, 0, 0, count, only_symbol)
        slot.close_stream()

    first, second, third, fourth = case.slots
    hit_slot(first)
    hit_slot(second)

    # slot 2: a table that count-0 runs never read
    hit_slot(third)

    def zero_runs(count):
        third.open_stream()
        for _ in range(count):
            record = model.desc_record(third.number, 0, 0, 0, model.LSB6, 0x5A, 0xA5)
            third.items.append(record)
            third.runs.append((record, [], 0))
        third.close_stream()

    # slot 3: block type 0 with four 2-bit codes behind root bits 1, block
    # type 1 with four one-symbol trees in a cycle
    rng = fourth.rng
    code = PrefixCode(dict.fromkeys(rng.sample(range(256), 4), 2))
    linked = Tree(fourth.pool, TableImage(code, 1))
    fourth.install(linked)
    fourth.assign_all(0, [linked])
    order = linked.symbols()
    symbols = []
    while len(symbols) < 4:
        byte = rng.getrandbits(8)
        if all((byte ^ other) & 0x3F for other in symbols):
            symbols.append(byte)
    cycle = [Tree(fourth.pool, TableImage(PrefixCode({symbol: 0}), 0)) for symbol in symbols]
    for tree in cycle:
        fourth.install(tree)
    fourth.assign_all(1, cycle[:1])
    for n in range(4):
        fourth.assign(1, symbols[n] & 0x3F, cycle[(n + 1) % 4])
    fourth.assign_all(2, [linked])
    fourth.assign_all(3, [linked])
    fourth.flush_map()

    def linked_run(count):
        fourth.open_stream()
        fourth.run(0, model.LSB6, 0, 0, count, lambda tree, index, p1, p2: order[index % 4])
        fourth.close_stream()

    def missing_run(count):
        fourth.open_stream()
        fourth.run(1, model.LSB6, symbols[3], 0, count, only_symbol)
        fourth.close_stream()

    hit_run(first, 0x1FE00)
    hit_run(second, 0x1FF80)
    zero_runs(0xFF80)
    linked_run(0xFFC0)
    missing_run(0xFFC0)
    case.barrier()
    hit_run(first, 0x180)
    hit_run(second, 0x100)
    zero_runs(0xC0)
    linked_run(0x80)
    missing_run(0x81)
    case.barrier()
    hit_run(first, 0x100)
    case.finish()

    def aim(stats, result):
        marks = sorted(result.snapshots)
        wanted = [{(0, model.LITERALS): 0x1FE00, (1, model.LITERALS): 0x1FF80, (2, model.RUNS): 0xFF80,
                   (2, model.ERRORS): 0xFF80, (3, model.SECOND_LEVEL): 0xFFC0, (3, model.B_MISSES): 0xFFBF},
                  {(0, model.LITERALS): 0x1FF80, (1, model.LITERALS): 0x20080, (2, model.RUNS): 0x10040,
                   (2, model.ERRORS): 0x10040, (3, model.SECOND_LEVEL): 0x10040, (3, model.B_MISSES): 0x1003F,
                   (3, model.LITERALS): 0x20081},
                  {(0, model.LITERALS): 0x20080}]
        for mark, goals in zip(marks, wanted):
            for (s, k), value in goals.items():
                if result.snapshots[mark][s][k] != value:
                    raise AssertionError(f"counters: slot {s} {model.COUNTER_NAMES[k]} is "
                                         f"{result.snapshots[mark][s][k]:#x}, planned {value:#x}")
        return stats.get("b_misses") and stats.get("a_root_links")
    return case, aim


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

CASES = {
    "workload":    case_workload,
    "contexts":    case_contexts,
    "misses":      case_misses,
    "ends":        case_ends,
    "writes":      case_writes,
    "random_1":    lambda: case_random(1),
    "random_2":    lambda: case_random(2),
    "short_runs":  case_short_runs,
    "starts":      case_starts,
    "medium_runs": case_medium_runs,
    "counters":    case_counters,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the ldec decode cases")
    parser.add_argument("--out", type=Path, default=CASE_FOLDER, help="folder for NAME.vec and NAME.txt")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args(argv)
    names = arguments.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in names:
        case, goal = CASES[name]()
        records, result = case.write(arguments.out)
        if not goal(total_stats(result), result):
            raise AssertionError(f"{name}: the case misses its aim")
        print(f"{name:<11} {model.summary(records, result)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
