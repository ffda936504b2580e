#!/usr/bin/env python3
"""Sawfly-TOPK reference model"""

import argparse
import random
import sys
from collections import namedtuple
from pathlib import Path

KEY_MASK = 0xFFFFFFFF
LANES = 8
HEAP_SLOTS = 511
HEAP_LEVELS = 9
K_MAX = 511
BATCH = 8

EMPTY = 0
ROW = 1
VOID = 2


def transform(key, desc):
    """Return the key that the engine compares, larger is better."""
    return key if desc else (~key) & KEY_MASK


def best_first(rows, desc):
    """Sort rows best first, equal keys kept in arrival order."""
    return sorted(rows, key=lambda row: -transform(row[0], desc))


def query(rows, k, desc):
    """Expected result of a query: the N best rows, best first.

    Among rows that share the key at the K boundary the earliest arrivals
    are taken, which is one of the results that the interface allows.
    """
    if not 1 <= k <= K_MAX:
        raise ValueError(f"K {k} is out of range")
    return best_first(rows, desc)[:min(k, len(rows))]


def check_result(rows, k, desc, result):
    """Return a list of reasons why result is not a legal answer."""
    problems = []
    expected = query(rows, k, desc)
    if len(result) != len(expected):
        problems.append(f"{len(result)} rows returned, {len(expected)} expected")
        return problems

    # Compare keys in order
    for i, (got, want) in enumerate(zip(result, expected)):
        if got[0] != want[0]:
            problems.append(f"row {i}: key {got[0]:08x}, expected {want[0]:08x}")
            return problems

    # Check pairing against the rows sent
    available = {}
    for row in rows:
        available[row] = available.get(row, 0) + 1
    for i, row in enumerate(result):
        if available.get(row, 0) == 0:
            problems.append(f"row {i}: pair {row[0]:08x}/{row[1]:08x} was not sent or is repeated")
        else:
            available[row] -= 1
    return problems


class Heap:
    """Min-heap of transformed entries, slots 1..511 breadth first."""

    def __init__(self, k=K_MAX):
        self.k = k
        self.state = [EMPTY] * (HEAP_SLOTS + 1)
        self.tkey = [0] * (HEAP_SLOTS + 1)
        self.rowid = [0] * (HEAP_SLOTS + 1)

    def start(self, k):
        self.k = k
        self.state = [EMPTY] * (HEAP_SLOTS + 1)

    def rank(self, slot):
        # Order EMPTY < ROW < VOID, and slots past K read as VOID
        if slot > self.k:
            return (VOID, 0)
        state = self.state[slot]
        return (state, self.tkey[slot] if state == ROW else 0)

    def root_full(self):
        return self.state[1] == ROW

    def admits(self, tkey):
        return self.state[1] != ROW or tkey > self.tkey[1]

    def sift_down(self, carried, slot):
        """Sift the carried (state, tkey, rowid) down from slot. Return its final slot."""
        carried_rank = (carried[0], carried[1] if carried[0] == ROW else 0)
        while True:
            left = 2 * slot
            if left > HEAP_SLOTS:
                break
            right = left + 1
            child = left if self.rank(left) <= self.rank(right) else right
            if self.rank(child) < carried_rank:
                self.state[slot] = self.state[child]
                self.tkey[slot] = self.tkey[child]
                self.rowid[slot] = self.rowid[child]
                slot = child
            else:
                break
        self.state[slot], self.tkey[slot], self.rowid[slot] = carried
        return slot

    def replace_root(self, tkey, rowid):
        """Insert one admitted entry. Return the heap level where it ends."""
        slot = self.sift_down((ROW, tkey, rowid), 1)
        return slot.bit_length() - 1

    def drain(self, count):
        """In-place heapsort over K slots, then read out slots 1..N."""
        held = [False] * (HEAP_SLOTS + 1)
        for last in range(self.k, 1, -1):
            popped = (self.state[1], self.tkey[1], self.rowid[1])
            moved = (self.state[last], self.tkey[last], self.rowid[last])

            # Park the popped entry in the freed slot, outside the active tree
            self.state[last] = VOID
            self.tkey[last] = popped[1]
            self.rowid[last] = popped[2]
            held[last] = popped[0] == ROW

            self.sift_down(moved, 1)
        held[1] = self.state[1] == ROW
        if not all(held[1:count + 1]):
            raise AssertionError("read-out reached a slot without a row")
        return [(self.tkey[slot], self.rowid[slot]) for slot in range(1, count + 1)]


def batches(survivors, batch=BATCH):
    """Group survivors in arrival order, BATCH at a time, each best first."""
    for first in range(0, len(survivors), batch):
        group = survivors[first:first + batch]
        yield sorted(group, key=lambda entry: -entry[0])


def feed(heap, survivors, batch=BATCH):
    """Issue survivors to the heap as the feeder does.

    Returns a list of (tkey, rowid, level) for every admitted entry.
    """
    admitted = []
    for group in batches(survivors, batch):
        for tkey, rowid in group:
            if not heap.admits(tkey):
                break
            level = heap.replace_root(tkey, rowid)
            admitted.append((tkey, rowid, level))
    return admitted


def heap_query(rows, k, desc, batch=BATCH):
    """Run a whole query through the exact heap, feeder and drain."""
    heap = Heap(k)
    heap.start(k)
    survivors = [(transform(key, desc), rowid) for key, rowid in rows]
    admitted = feed(heap, survivors, batch)
    count = min(k, len(rows))
    if len(admitted) < count:
        raise AssertionError("heap admitted fewer rows than it keeps")
    sorted_slots = heap.drain(count)
    return [(transform(tkey, desc), rowid) for tkey, rowid in sorted_slots]


# Virus workload

VIRUS_K = 511
OPENING_BASE = 0x80000000
MAXIMUM_BASE = 0x90000000
MAXIMUM_PERIOD = 16


def opening_keys():
    """The 511 opening keys, all above 2^31, in rising order."""
    return [OPENING_BASE + 0x100 + 16 * i for i in range(VIRUS_K)]


def virus_survivors(opening, passed, maxima):
    """Survivor stream of the virus run.

    opening: opening keys in arrival order.
    passed: rows after the opening that reach the FIFO before the threshold
        reads full (the RTL's pipeline depth sets it, so callers sweep it).
    maxima: how many new maxima to send.
    Rows after the opening are numbered from 0, and row j is a new maximum
    when j % 16 == 15. Other rows have keys below 2^31.
    """
    survivors = [(key, index) for index, key in enumerate(opening)]
    row = 0
    sent = 0
    low = random.Random(passed)
    while sent < maxima:
        rowid = len(opening) + row
        if row % MAXIMUM_PERIOD == MAXIMUM_PERIOD - 1:
            survivors.append((MAXIMUM_BASE + sent, rowid))
            sent += 1
        elif row < passed:
            survivors.append((low.randrange(0, 1 << 31), rowid))
        row += 1
    return survivors


def virus_levels(opening, passed, maxima):
    """Final heap level of every admitted new maximum, in admission order."""
    heap = Heap(VIRUS_K)
    heap.start(VIRUS_K)
    admitted = feed(heap, virus_survivors(opening, passed, maxima))
    if not heap.root_full():
        raise AssertionError("opening did not fill the heap")
    opening_set = set(opening)
    return [level for tkey, _, level in admitted if tkey not in opening_set]


def bit_reversed(value, width):
    return int(f"{value:0{width}b}"[::-1], 2)


def virus_opening():
    """Opening keys in arrival order, sent by bit-reversed rank.

    Rising keys place neighbouring ranks under one level 7 parent, so
    successive minima share a parent and a batch can stop at level 7.
    Sending rank r at position bit_reversed(r + 1) spreads neighbouring
    ranks over distant subtrees.
    """
    keys = opening_keys()
    order = sorted(range(VIRUS_K), key=lambda rank: bit_reversed(rank + 1, HEAP_LEVELS))
    return [keys[rank] for rank in order]


def virus_report(opening, passed_range, maxima):
    """Return (maxima admitted, maxima that reached level 8) over every passed count."""
    admitted = 0
    bottom = 0
    for passed in passed_range:
        levels = virus_levels(opening, passed, maxima)
        admitted += len(levels)
        bottom += sum(1 for level in levels if level == HEAP_LEVELS - 1)
    return admitted, bottom


# Directed cases

CASE_MAGIC = 0xCA5E
END_MAGIC = 0xE0F0
FULL_LANE = 0xFF


class Case:
    """One directed query: beats as (tkeep, lane data), K and direction."""

    def __init__(self, name, k, desc):
        self.name = name
        self.k = k
        self.desc = desc
        self.beats = []

    def rows(self):
        found = []
        for tkeep, lanes in self.beats:
            for lane in range(LANES):
                if (tkeep >> (8 * lane)) & 0xFF == FULL_LANE:
                    word = lanes[lane]
                    found.append((word >> 32, word & KEY_MASK))
        return found

    def expected(self):
        return query(self.rows(), self.k, self.desc)


def pack(rows, chooser, gaps=False):
    """Pack (key, rowid) rows into beats, optionally with holes and partial TKEEP."""
    beats = []
    pending = list(rows)
    while pending or not beats:
        tkeep = 0
        lanes = []
        for lane in range(LANES):
            use = bool(pending) and (not gaps or chooser.random() < 0.6)
            if use:
                key, rowid = pending.pop(0)
                lanes.append((key << 32) | rowid)
                tkeep |= FULL_LANE << (8 * lane)
            else:
                lanes.append(chooser.getrandbits(64))
                if gaps:
                    tkeep |= chooser.choice([0x00, 0x7F, 0xFE, 0x01, 0x80, 0xEF]) << (8 * lane)
        beats.append((tkeep, lanes))
    return beats


def directed_cases():
    chooser = random.Random(20240611)

    def rows_of(keys, first_id):
        return [(key & KEY_MASK, first_id + i) for i, key in enumerate(keys)]

    def random_keys(count):
        return [chooser.getrandbits(32) for _ in range(count)]

    cases = []

    def add(name, k, desc, rows, gaps=False):
        case = Case(name, k, desc)
        case.beats = pack(rows, chooser, gaps)
        cases.append(case)
        return case

    # Order of the result
    add("order_desc", 3, True, rows_of([7, 2, 9, 4], 0x100))
    add("order_asc", 3, False, rows_of([7, 2, 9, 4], 0x200))

    # K values
    add("k1_desc", 1, True, rows_of(random_keys(24), 0x1000))
    add("k1_asc", 1, False, rows_of(random_keys(24), 0x1100))
    add("k2_desc", 2, True, rows_of(random_keys(37), 0x1200))
    add("k2_asc", 2, False, rows_of(random_keys(37), 0x1300))
    add("k13_asc", 13, False, rows_of(random_keys(100), 0x1400))
    add("k511_desc", 511, True, rows_of(random_keys(600), 0x2000))
    add("k511_exact_asc", 511, False, rows_of(random_keys(511), 0x3000))

    # Fewer rows than K
    add("k511_few_asc", 511, False, rows_of(random_keys(90), 0x4000))
    add("k40_few_desc", 40, True, rows_of(random_keys(23), 0x4100), gaps=True)
    add("k8_equal_rows", 8, True, rows_of(random_keys(8), 0x4200))

    # Zero rows
    add("zero_rows", 10, True, [], gaps=True)
    add("zero_rows_k511_asc", 511, False, [])

    # Ties at the K boundary and equal keys
    tie_keys = [50] * 9 + [90, 90, 10, 50, 120, 50, 5, 50, 90]
    add("ties_desc", 6, True, rows_of(tie_keys, 0x5000))
    add("ties_asc", 6, False, rows_of([20] * 10 + [3, 3, 40, 20, 1, 20], 0x5100))
    add("all_equal", 5, True, rows_of([0x12345678] * 30, 0x5200))

    # Lane gaps and partial TKEEP
    add("tkeep_gaps_desc", 20, True, rows_of(random_keys(61), 0x6000), gaps=True)
    add("tkeep_gaps_asc", 7, False, rows_of(random_keys(45), 0x6100), gaps=True)

    # Key extremes in both directions
    extremes = [0, 1, 0xFFFFFFFF, 0xFFFFFFFE, 0x80000000, 0x7FFFFFFF, 0x55555555, 0xAAAAAAAA]
    add("extremes_desc", 4, True, rows_of(extremes, 0x7000))
    add("extremes_asc", 4, False, rows_of(extremes, 0x7100))

    # A high query, then a low one whose rows all arrive right after START
    add("first_cycles_high", 16, True, rows_of([0xF0000000 + 3 * i for i in range(64)], 0x8000))
    add("first_cycles_low", 16, True, rows_of(list(range(0x40, 0x50)), 0x8100))

    # Rising keys, so back-to-back operations take one path down the heap
    add("same_path_rising", 511, True, rows_of([0x01000000 + i for i in range(704)], 0x9000))
    add("same_path_falling_asc", 64, False, rows_of([0xFF000000 - i for i in range(200)], 0xA000))
    return cases


def write_cases(folder, command):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    header = f"// Generated by {command}, do not edit"

    words = []
    names = []
    for index, case in enumerate(directed_cases()):
        expected = case.expected()

        # Cross-check the sort against the exact heap and drain
        problems = check_result(case.rows(), case.k, case.desc,
                                heap_query(case.rows(), case.k, case.desc))
        if problems:
            raise AssertionError(f"case {case.name}: {problems[0]}")

        names.append(f"// case {index} {case.name}: K {case.k}, "
                     f"{'descending' if case.desc else 'ascending'}, "
                     f"{len(case.rows())} rows, {len(case.beats)} beats")
        words.append((CASE_MAGIC << 48) | (index << 40) | (int(case.desc) << 32)
                     | (case.k << 16) | len(case.beats))
        words.append((len(case.rows()) << 32) | len(expected))
        for tkeep, lanes in case.beats:
            words.append(tkeep)
            words.extend(lanes)
        words.extend((key << 32) | rowid for key, rowid in expected)
    words.append(END_MAGIC << 48)
    lines = [header] + names + [f"{word:016x}" for word in words]
    (folder / "directed.hex").write_text("\n".join(lines) + "\n")

    opening = virus_opening()
    lines = [header, f"// {VIRUS_K} opening keys of the virus workload, in arrival order"]
    lines += [f"{key:08x}" for key in opening]
    (folder / "virus_opening.hex").write_text("\n".join(lines) + "\n")
    return len(words)


# Ring station register map

REG_ID = 0
REG_CONFIG = 1
REG_COMMAND = 2
REG_STATUS = 3
REG_COUNT = 4
REGISTERS = 16

ID_MARK = 0x544B
ID_VERSION = 0x01
CONFIG_DESC = 1 << 16

STATE_RESET = 0b00
STATE_IDLE = 0b01
STATE_BUSY = 0b11
STATE_DONE = 0b10

COUNT_VALID = 1 << 2
ERR_START = 1 << 8
ERR_K = 1 << 9
ERR_CONFIG = 1 << 10
ERR_ADDR = 1 << 11
ERR_MASK = ERR_START | ERR_K | ERR_CONFIG | ERR_ADDR

Frame = namedtuple("Frame", "valid write node addr data ack")


class RingStation:
    """Register map of one ring station, one frame at a time.

    The core is reduced to the state that the station reads, which the
    caller moves with engine(). An accepted START reads BUSY until then.
    """

    def __init__(self, ring_id):
        self.ring_id = ring_id
        self.engine_state = STATE_IDLE
        self.count = 0
        self.starts = 0
        self.reset()

    def reset(self):
        """Ring reset: CONFIG to its reset value, no flag, no START in flight."""
        self.k = K_MAX
        self.desc = True
        self.errors = 0
        self.start_pending = False

    def engine(self, state, count=None):
        """The core reads state, which ends a START handshake."""
        self.engine_state = state
        self.start_pending = False
        if state == STATE_DONE and count is not None:
            self.count = count

    def state(self):
        return STATE_BUSY if self.start_pending else self.engine_state

    def ready(self):
        return self.state() in (STATE_IDLE, STATE_DONE)

    def read(self, addr):
        if addr == REG_ID:
            return (ID_MARK << 16) | (ID_VERSION << 8) | self.ring_id
        if addr == REG_CONFIG:
            return (CONFIG_DESC if self.desc else 0) | self.k
        if addr == REG_STATUS:
            state = self.state()
            return self.errors | (COUNT_VALID if state == STATE_DONE else 0) | state
        if addr == REG_COUNT:
            return self.count
        if addr > REG_COUNT:
            self.errors |= ERR_ADDR
        return 0

    def write(self, addr, data):
        if addr == REG_CONFIG:
            k = data & 0xFFFF
            k_legal = 1 <= k <= K_MAX
            if not k_legal:
                self.errors |= ERR_K
            if not self.ready():
                self.errors |= ERR_CONFIG
            if k_legal and self.ready():
                self.k = k
                self.desc = bool(data & CONFIG_DESC)
        elif addr == REG_COMMAND and data & 1:
            if self.ready():
                self.start_pending = True
                self.starts += 1
            else:
                self.errors |= ERR_START
        elif addr == REG_STATUS:
            self.errors &= ~(data & ERR_MASK)
        elif addr > REG_COUNT:
            self.errors |= ERR_ADDR

    def frame(self, frame):
        """Serve a frame for this node, pass any other unchanged."""
        if not frame.valid or frame.node != self.ring_id:
            return frame
        if frame.write:
            self.write(frame.addr, frame.data)
            return frame._replace(ack=True)
        return frame._replace(data=self.read(frame.addr), ack=True)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Sawfly-TOPK reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    cases = commands.add_parser("cases", help="write the directed cases")
    cases.add_argument("folder", nargs="?", default="tests/cases")

    virus = commands.add_parser("virus", help="heap levels of the virus workload")
    virus.add_argument("--passed", type=int, default=512,
                       help="sweep rows passed before the threshold is full, 0 to this")
    virus.add_argument("--maxima", type=int, default=2000)

    single = commands.add_parser("query", help="result of one query")
    single.add_argument("--k", type=int, required=True)
    single.add_argument("--asc", action="store_true")
    single.add_argument("keys", nargs="*", type=lambda text: int(text, 0))

    args = parser.parse_args(argv)

    if args.command == "cases":
        count = write_cases(args.folder, f"python3 model/topk_model.py cases {args.folder}")
        print(f"wrote {count} case words and {VIRUS_K} opening keys to {args.folder}")
        return 0

    if args.command == "virus":
        passed = range(0, args.passed + 1)
        for name, opening in (("rising", opening_keys()), ("bit-reversed", virus_opening())):
            admitted, bottom = virus_report(opening, passed, args.maxima)
            print(f"{name:13s} opening: {bottom} of {admitted} new maxima reach level 8 "
                  f"({100.0 * bottom / admitted:.2f}%), passed 0..{args.passed}, "
                  f"{args.maxima} maxima each")
        admitted, bottom = virus_report(virus_opening(), passed, args.maxima)
        return 0 if bottom == admitted else 1

    rows = [(key, i) for i, key in enumerate(args.keys)]
    for key, rowid in query(rows, args.k, not args.asc):
        print(f"{key:08x} {rowid}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
