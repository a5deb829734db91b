#!/usr/bin/env python3
# =============================================================================
# ipf_model.py : reference model and testbench case generator
# =============================================================================

import os
import random
import re
import sys

# =============================================================================
# Sizes and layout
# =============================================================================

CORES = 4
ADDR_BITS = 58
ADDR_MASK = (1 << ADDR_BITS) - 1
FOOTPRINT_BITS = 8
RECORD_BITS = ADDR_BITS + FOOTPRINT_BITS
LINE_RECORDS = 7
LINE_BITS = 512
POINTER_BITS = 20
POINTER_MASK = (1 << POINTER_BITS) - 1
HEADER_LSB = LINE_RECORDS * RECORD_BITS
POINTER_LSB = HEADER_LSB
CORE_LSB = HEADER_LSB + POINTER_BITS
COUNT_LSB = CORE_LSB + 2
FILTER_ENTRIES = 16
LINE_CACHE_SETS = 64

# register defaults
TIMEOUT_DEFAULT = 1024
LOOKAHEAD_DEFAULT = 8
HIST_SIZE_DEFAULT = 12
DEPTH_DEFAULT = 4

# line cache timing seen by the engines, in cycles from the request
LINE_CACHE_HIT_CYCLES = 3

# answer to a next-line request that must wait for the other engine
DEFER = "defer"



def package_depth(path):
    """Parameter DEPTH of the RTL package, or the default without one."""
    if not os.path.exists(path):
        return DEPTH_DEFAULT
    with open(path) as handle:
        found = re.search(r"parameter\s+int\s+DEPTH\s*=\s*(\d+)", handle.read())
    return int(found.group(1)) if found else DEPTH_DEFAULT


# =============================================================================
# Index hash
# =============================================================================


def index_of(block):
    value = 0
    for shift in range(0, 56, 8):
        value ^= (block >> shift) & 0xFF
    return value ^ ((block >> 56) & 0x3)


def tag_of(block):
    return (((block >> 8) & 0x3FFF) ^ ((block >> 22) & 0x3FFF)
            ^ ((block >> 36) & 0x3FFF) ^ ((block >> 50) & 0xFF))


def hash_alias(rng, lowest=13):
    """A nonzero offset v with index_of(v) = tag_of(v) = 0 and no bit below lowest.

    Both hashes are linear over GF(2), so T ^ v has the index and tag of T.
    """
    pivots = {}
    kernel = []
    for bit in range(lowest, ADDR_BITS):
        image = index_of(1 << bit) | (tag_of(1 << bit) << 8)
        vector = 1 << bit
        while image:
            top = image.bit_length() - 1
            if top not in pivots:
                pivots[top] = (image, vector)
                break
            image ^= pivots[top][0]
            vector ^= pivots[top][1]
        if not image:
            kernel.append(vector)
    while True:
        offset = 0
        for vector in kernel:
            if rng.random() < 0.5:
                offset ^= vector
        if offset:
            assert index_of(offset) == 0 and tag_of(offset) == 0
            return offset


# =============================================================================
# Records and lines
# =============================================================================


class Record:
    def __init__(self, trigger, footprint=0):
        self.trigger = trigger & ADDR_MASK
        self.footprint = footprint & 0xFF

    def pack(self):
        return (self.footprint << ADDR_BITS) | self.trigger

    def blocks(self, trigger_fetched=False):
        out = [] if trigger_fetched else [self.trigger]
        for j in range(FOOTPRINT_BITS):
            if (self.footprint >> j) & 1:
                out.append((self.trigger + 1 + j) & ADDR_MASK)
        return out

    def __eq__(self, other):
        return self.trigger == other.trigger and self.footprint == other.footprint

    def __repr__(self):
        return "Record(%#x, %#04x)" % (self.trigger, self.footprint)


def pack_line(records, pointer, core):
    assert 1 <= len(records) <= LINE_RECORDS
    value = 0
    for i, record in enumerate(records):
        value |= record.pack() << (RECORD_BITS * i)
    value |= (pointer & POINTER_MASK) << POINTER_LSB
    value |= (core & 3) << CORE_LSB
    value |= len(records) << COUNT_LSB
    return value


def unpack_line(value):
    pointer = (value >> POINTER_LSB) & POINTER_MASK
    core = (value >> CORE_LSB) & 3
    count = (value >> COUNT_LSB) & 7
    records = []
    for i in range(min(count, LINE_RECORDS)):
        word = (value >> (RECORD_BITS * i)) & ((1 << RECORD_BITS) - 1)
        records.append(Record(word & ADDR_MASK, word >> ADDR_BITS))
    return pointer, core, count, records


def line_address(base, hist_size, pointer):
    hist_size = min(max(hist_size, 4), 20)
    return (base + (pointer & ((1 << hist_size) - 1))) & ADDR_MASK


# =============================================================================
# Retire compactor
# =============================================================================


class Compactor:
    """Folds retired block addresses of one core into records."""

    def __init__(self):
        self.open = None

    def retire(self, block):
        block &= ADDR_MASK
        if self.open is None:
            self.open = Record(block)
            return None
        distance = (block - self.open.trigger) & ADDR_MASK
        if distance == 0:
            return None
        if distance <= FOOTPRINT_BITS:
            self.open.footprint |= 1 << (distance - 1)
            return None
        emitted = self.open
        self.open = Record(block)
        return emitted

    def flush(self):
        emitted = self.open
        self.open = None
        return emitted


# =============================================================================
# Line assembly of one core
# =============================================================================


class LineAssembly:
    """Compactor, open line and write pointer of one core.

    Closed lines are returned as (pointer, records, packed line). A timeout
    close and a flush request do the same thing, so both call close_open().
    A reset discards the open record and line and clears the pointer.
    """

    def __init__(self, core):
        self.core = core
        self.compactor = Compactor()
        self.records = []
        self.write_pointer = 0

    def _add(self, record):
        self.records.append(record)
        if len(self.records) == LINE_RECORDS:
            return [self._close()]
        return []

    def _close(self):
        pointer = self.write_pointer
        records = self.records
        self.records = []
        self.write_pointer = (self.write_pointer + 1) & POINTER_MASK
        return pointer, records, pack_line(records, pointer, self.core)

    def retire(self, block):
        emitted = self.compactor.retire(block)
        if emitted is None:
            return []
        return self._add(emitted)

    def close_open(self):
        closed = []
        emitted = self.compactor.flush()
        if emitted is not None:
            closed += self._add(emitted)
        if self.records:
            closed.append(self._close())
        return closed

    def reset(self):
        self.__init__(self.core)


def build_history(streams, close_after=None):
    """Lines of every core for retire streams, with a flush at the end.

    close_after[c] is a set of retire positions after which a timeout or
    flush closes the open line. Returns {(core, pointer): (records, line)}
    and, per core, the retire position at which each line closed.
    """
    history = {}
    close_position = {}
    for core, stream in enumerate(streams):
        assembly = LineAssembly(core)
        marks = close_after[core] if close_after else set()
        close_position[core] = {}
        for position, block in enumerate(stream):
            closed = assembly.retire(block)
            if position in marks:
                closed += assembly.close_open()
            for pointer, records, line in closed:
                history[(core, pointer)] = (records, line)
                close_position[core][pointer] = position
        for pointer, records, line in assembly.close_open():
            history[(core, pointer)] = (records, line)
            close_position[core][pointer] = len(stream)
    return history, close_position


def clean_cuts(stream):
    """Retire positions where stopping leaves exactly one full line to close.

    At such a position the open line holds six records and the next retire
    opens a new record, so the open record completes the line whether a
    flush or a timeout closes it.
    """
    cuts = []
    assembly = LineAssembly(0)
    for position, block in enumerate(stream):
        record = assembly.compactor.open
        if record is not None and len(assembly.records) == LINE_RECORDS - 1:
            distance = (block - record.trigger) & ADDR_MASK
            if distance > FOOTPRINT_BITS:
                cuts.append(position)
        assembly.retire(block)
    return cuts


# =============================================================================
# Index table
# =============================================================================


class IndexTable:
    """Per core 256 entries of {tag, pointer}, no valid bit."""

    def __init__(self, fill=None):
        self.entries = [[fill] * 256 for _ in range(CORES)]

    def write(self, core, trigger, pointer):
        self.entries[core][index_of(trigger)] = (tag_of(trigger), pointer & POINTER_MASK)

    def lookup(self, core, block):
        entry = self.entries[core][index_of(block)]
        if entry is not None and entry[0] == tag_of(block):
            return entry[1]
        return None


# =============================================================================
# Duplicate filter
# =============================================================================


class DuplicateFilter:
    """Sixteen {core, block} entries with FIFO replacement."""

    def __init__(self):
        self.entries = []
        self.duplicates = 0

    def cycle(self, candidates):
        """candidates: (core, block) in core order; returns those passed."""
        start = set(self.entries)
        passed = []
        for key in candidates:
            if key in start:
                self.duplicates += 1
                continue
            passed.append(key)
            self.entries.append(key)
            if len(self.entries) > FILTER_ENTRIES:
                self.entries.pop(0)
        return passed


# =============================================================================
# Replay engine
# =============================================================================


class ReplayEngine:
    """Window of DEPTH records refilled from a one-line register.

    fetch_line(pointer, now) gives (packed line, cycle it arrives), or None
    for a pointer that is not yet written (the stream ends there). step()
    gives the block emitted in cycle 'now', or None when the engine has
    nothing to emit in that cycle. The next line is requested as soon as the
    line register is empty, and the window takes its records once it has
    arrived.
    """

    def __init__(self, core, depth=DEPTH_DEFAULT, lookahead=LOOKAHEAD_DEFAULT):
        self.core = core
        self.depth = depth
        self.lookahead = max(1, lookahead)
        self.window = []
        self.line_records = []
        self.pointer = None
        self.completed = 0
        self.pending = None
        self.ended = False
        self.incoming = None
        self.deferred = False
        self.now = 0

    def _refill(self, fetch_line):
        while True:
            if self.incoming is not None:
                arrival, line, wanted, unused = self.incoming
                if self.now < arrival:
                    return
                self.incoming = None
                pointer, core, count, records = unpack_line(line)
                if pointer != wanted or core != self.core or count == 0:
                    self.ended = True
                    return
                self.pointer = pointer
                self.line_records = records
            while len(self.window) < self.depth and self.line_records:
                self.window.append([self.line_records.pop(0), False])
            if self.line_records or self.ended:
                return
            wanted = (self.pointer + 1) & POINTER_MASK
            fetched = fetch_line(wanted, self.now)
            self.deferred = fetched == DEFER
            if self.deferred:
                return
            if fetched is None:
                self.ended = True
                return
            self.incoming = (fetched[1], fetched[0], wanted, fetched[2])

    def load(self, line, pointer, miss, fetch_line):
        """New stream; a line with no record equal to the miss is not loaded."""
        line_pointer, core, count, records = unpack_line(line)
        if line_pointer != pointer or core != self.core or count == 0:
            return False
        starts = [i for i, record in enumerate(records) if record.trigger == miss]
        if not starts:
            return False
        start = starts[0]
        self.window = [[record, False] for record in records[start:start + self.depth]]
        self.line_records = records[start + self.depth:]
        self.pointer = pointer
        self.ended = False
        self.incoming = None
        self.window[0][1] = True
        self.completed = 0
        self.pending = None
        self._refill(fetch_line)
        return True

    def match(self, miss, fetch_line):
        for i, (record, fetched) in enumerate(self.window):
            if record.trigger == miss:
                self.window = self.window[i:]
                self.window[0][1] = True
                self.completed = 0
                self._refill(fetch_line)
                if i == 0 and self.pending is not None:
                    # the head carries on, less its trigger
                    self.pending = [block for block in self.pending if block != miss]
                else:
                    self.pending = None
                return True
        return False

    def holds(self, pointer):
        """Line pointer is the current line, with records left in the engine."""
        return self.pointer == pointer and bool(self.window or self.line_records)

    def follows(self, pointer):
        """The stream goes on, and pointer is its current or next line."""
        if self.ended or self.pointer is None:
            return False
        return pointer in (self.pointer, (self.pointer + 1) & POINTER_MASK)

    def requested(self, pointer):
        """The next line has been asked for and is not yet in the line register."""
        return self.incoming is not None and self.incoming[2] == pointer

    def read_in_flight(self, pointer):
        """A cache read of the next line, sent and not yet returned."""
        return (self.requested(pointer) and self.incoming[3]
                and self.now < self.incoming[0])

    def waiting(self):
        """A line is on its way, or left to the other engine for now, and the
        lookahead is not spent."""
        return ((self.incoming is not None or self.deferred)
                and self.completed < self.lookahead)

    def step(self, fetch_line):
        self._refill(fetch_line)
        while self.window and self.completed < self.lookahead:
            if self.pending is None:
                self.pending = self.window[0][0].blocks(self.window[0][1])
            if self.pending:
                return self.pending.pop(0)
            self.window.pop(0)
            self.pending = None
            self.completed += 1
            self._refill(fetch_line)
        return None

    def run(self, fetch_line):
        blocks = []
        while True:
            block = self.step(fetch_line)
            if block is None:
                if not self.waiting():
                    return blocks
                self.now = self.incoming[0]
                continue
            blocks.append(block)


class HistoryReader:
    """Line reads of one core through its sets of the line cache.

    A read of a pointer held in its set is a hit once the fill that brought
    it has landed. Any other read goes to the cache, answers round_trip
    cycles later and fills the set then when the header is good. A line
    address that was never written returns all ones, as the testbench's
    cache does.
    """

    def __init__(self, history, core, write_pointer, round_trip=0):
        self.history = history
        self.core = core
        self.write_pointer = write_pointer
        self.round_trip = round_trip
        self.sets = {}
        self.hits = 0
        self.reads = 0
        self.written = True

    def read(self, pointer, now=0):
        pointer &= POINTER_MASK
        held = self.sets.get(pointer & 0xF)
        if held is not None and held[0] == pointer and held[1] <= now:
            self.hits += 1
            return self.history[(self.core, pointer)][1], now + LINE_CACHE_HIT_CYCLES, False
        self.reads += 1
        arrival = now + self.round_trip
        if not self.written or (self.core, pointer) not in self.history:
            return (1 << LINE_BITS) - 1, arrival, True
        if held is None or held[0] != pointer or held[1] > arrival:
            self.sets[pointer & 0xF] = (pointer, arrival)
        return self.history[(self.core, pointer)][1], arrival, True

    def cached(self, pointer, now=0):
        held = self.sets.get(pointer & 0xF)
        return held is not None and held[0] == (pointer & POINTER_MASK) and held[1] <= now

    def next_line(self, pointer, now=0):
        if (pointer & POINTER_MASK) == self.write_pointer:
            return None
        return self.read(pointer, now)


class CoreReplay:
    """Both engines of one core with the index, line cache and filter.

    The engines run side by side. Each cycle the core's arbiter takes one
    held block, round robin between the engines, and passes it to the
    duplicate filter, so the copy of a block that the second engine offers
    a cycle or two after the first is dropped there.
    """

    def __init__(self, history, core, write_pointer, depth=DEPTH_DEFAULT,
                 lookahead=LOOKAHEAD_DEFAULT, round_trip=0, dup_filter=None):
        self.reader = HistoryReader(history, core, write_pointer, round_trip)
        self.index = IndexTable()
        for (line_core, pointer), (records, line) in sorted(history.items()):
            if line_core == core:
                self.index.write(core, records[0].trigger, pointer)
        self.core = core
        self.depth = depth
        self.lookahead = lookahead
        self.engines = [None, None]
        self.older = 0
        self.turn = 0
        self.now = 0
        self.filter = dup_filter if dup_filter is not None else DuplicateFilter()

    def set_lookahead(self, lookahead):
        self.lookahead = max(1, lookahead)
        for engine in self.engines:
            if engine is not None:
                engine.lookahead = self.lookahead

    def _sync(self):
        for engine in self.engines:
            if engine is not None:
                engine.now = self.now

    def fetch_for(self, number):
        """Next-line reads of one engine, under the rule between the two.

        An engine ends its stream in place of fetching a line that the other
        engine holds while that stream goes on, and waits while the other has
        a request of that line open. Engine 0 is stepped first in every
        cycle, so where both would request one line at once, engine 1 finds
        it requested and waits.
        """
        def fetch(pointer, now):
            other = self.engines[1 - number]
            if other is not None:
                if not other.ended and other.holds(pointer):
                    return None
                if other.requested(pointer):
                    return DEFER
            return self.reader.next_line(pointer, now)
        return fetch

    def choose(self, pointer):
        """Engine for a new stream on line pointer."""
        owners = [number for number, engine in enumerate(self.engines)
                  if engine is not None and (engine.holds(pointer) or engine.follows(pointer))]
        return owners[0] if len(owners) == 1 else self.older

    def miss(self, block):
        self._sync()
        for number, engine in enumerate(self.engines):
            if engine is not None:
                engine._refill(self.fetch_for(number))
        matched = [number for number, engine in enumerate(self.engines)
                   if engine is not None and engine.match(block, self.fetch_for(number))]
        if len(matched) == 1:
            self.older = 1 - matched[0]
        if matched:
            return "match"
        pointer = self.index.lookup(self.core, block)
        if pointer is None:
            return "none"
        chosen = self.choose(pointer)
        owner = self.engines[chosen]
        adopted = (owner is not None and not self.reader.cached(pointer, self.now)
                   and owner.read_in_flight(pointer))
        if adopted:
            # the engine's own read of the line becomes the new stream's read
            arrival, line = owner.incoming[:2]
        else:
            # a new read waits for the engine's read outstanding
            start = self.now
            if owner is not None and owner.incoming is not None and owner.incoming[3]:
                start = max(start, owner.incoming[0])
            if self.reader.cached(pointer, self.now):
                start = self.now
            line, arrival, unused = self.reader.read(pointer, start)
        self.now = max(self.now, arrival)
        self._sync()
        engine = ReplayEngine(self.core, self.depth, self.lookahead)
        engine.now = self.now
        if not engine.load(line, pointer, block, self.fetch_for(chosen)):
            if adopted:
                # the request ended without a load; the stream asks again
                owner.incoming = None
                owner._refill(self.fetch_for(chosen))
            return "none"
        self.engines[chosen] = engine
        self.older = 1 - chosen
        return "stream"

    def run(self):
        """Candidates of both engines after the filter, and the dropped count."""
        passed = []
        dropped = self.filter.duplicates
        held = [None, None]
        while True:
            self._sync()
            for number, engine in enumerate(self.engines):
                if engine is not None and held[number] is None:
                    held[number] = engine.step(self.fetch_for(number))
            offered = [number for number in (0, 1) if held[number] is not None]
            if offered:
                pick = self.turn if self.turn in offered else offered[0]
                self.turn = 1 - pick
                block, held[pick] = held[pick], None
                passed += [key[1] for key in self.filter.cycle([(self.core, block)])]
            elif not any(engine is not None and engine.waiting() for engine in self.engines):
                break
            self.now += 1
        # the run waits for quiet before its next step
        self.now += 1000
        self.settle()
        return passed, self.filter.duplicates - dropped

    def settle(self):
        """Lines that arrive while the engines wait, in the order they arrive.

        An engine whose lookahead is spent still fills its window and asks
        for its next lines, so each arrival is taken at its own time and may
        send the next request from there.
        """
        while True:
            due = [(engine.incoming[0], number) for number, engine in enumerate(self.engines)
                   if engine is not None and engine.incoming is not None
                   and engine.incoming[0] <= self.now]
            if not due:
                break
            arrival, number = min(due)
            for order in (number, 1 - number):
                engine = self.engines[order]
                if engine is not None:
                    engine.now = arrival
                    engine._refill(self.fetch_for(order))
        self._sync()

    def take_counts(self):
        counts = (self.reader.hits, self.reader.reads)
        self.reader.hits = 0
        self.reader.reads = 0
        return counts


def expand_stream(history, core, pointer, miss, write_pointer,
                  depth=DEPTH_DEFAULT, lookahead=LOOKAHEAD_DEFAULT):
    """Blocks one engine emits after loading line pointer on a miss."""
    reader = HistoryReader(history, core, write_pointer)
    engine = ReplayEngine(core, depth, lookahead)
    if not engine.load(history[(core, pointer)][1], pointer, miss, reader.next_line):
        return []
    return engine.run(reader.next_line)


# =============================================================================
# Rates
# =============================================================================


def sustained_rates(round_trip, records_per_line=LINE_RECORDS, blocks_per_record=1):
    """Request split at full four-core load and the replay bound from the cache.

    Each engine has one read in flight, so eight engines replay at most one
    line of blocks each per round trip.
    """
    writes = CORES / records_per_line
    reads = 1.0 - writes
    engines = 2 * CORES
    prefetches = min(float(CORES),
                     engines * records_per_line * blocks_per_record / round_trip)
    return writes, reads, prefetches


# =============================================================================
# Stimulus streams
# =============================================================================


def core_space(core):
    return ((0x2A5 + 0x51 * core) << 46) & ADDR_MASK


def single_block_stream(rng, core, length):
    block = core_space(core) + rng.randrange(1 << 20)
    stream = []
    for _ in range(length):
        stream.append(block)
        block += 9 + rng.randrange(4096)
    return stream


def footprint_records(rng, start, count, density=3):
    """Records with random footprints, rising and never within 8 of another."""
    records = []
    trigger = start
    for _ in range(count):
        footprint = 0
        while bin(footprint).count("1") < density:
            footprint |= 1 << rng.randrange(8)
        records.append(Record(trigger, footprint))
        trigger += 17 + rng.randrange(2048)
    return records


def retires_of(rng, records):
    """Retire order that rebuilds the records, with repeats and disorder."""
    stream = []
    for record in records:
        stream.append(record.trigger)
        blocks = record.blocks(True)
        if len(blocks) > 1 and rng.random() < 0.3:
            blocks[0], blocks[1] = blocks[1], blocks[0]
        for block in blocks:
            stream.append(block)
            if rng.random() < 0.1:
                stream.append(block)
        if rng.random() < 0.1:
            stream.append(record.trigger)
    return stream


def footprint_stream(rng, core, length):
    stream = []
    start = core_space(core) + rng.randrange(1 << 20)
    while len(stream) < length:
        records = footprint_records(rng, start, 64)
        stream += retires_of(rng, records)
        start = records[-1].trigger + 17 + rng.randrange(2048)
    return stream[:length]


def replay_misses(rng, history, close_position, core, length, period, offset,
                  fill):
    """Misses that start streams on written lines, behind the write front.

    Slot 0 of each period misses on the first trigger of a line closed at
    least 'offset' retires ago; the other slots take fill(cycle, lines), which
    returns a block or 0 for no miss.
    """
    closed = sorted(close_position[core].items(), key=lambda item: item[1])
    misses = []
    walk = 0
    for cycle in range(length):
        ready = [pointer for pointer, position in closed if position + offset <= cycle]
        if not ready:
            misses.append(0)
            continue
        if cycle % period == 0:
            walk = max(walk + 1, len(ready) - 24)
            walk = min(walk, len(ready) - 1)
            records = history[(core, ready[walk])][0]
            misses.append(records[0].trigger)
        else:
            misses.append(fill(cycle, ready))
    return misses


# =============================================================================
# Case files
# =============================================================================

# Cycles from a line cache miss to the fill, with the latency run's fixed
# cache latency of 30 cycles
LATENCY_ROUND_TRIP = 36

# Address bits 40 to 45 of each core's latency records, so that each of them
# is set on some core and clear on another, and bit 44 is set on core 0
LATENCY_HIGH_BITS = (0x35, 0x0A, 0x2C, 0x13)

BANNER = "// generated by model/ipf_model.py gen; do not edit, run the generator instead"


def write_words(path, words, digits):
    with open(path, "w") as handle:
        handle.write(BANNER + "\n")
        handle.write("%0*x\n" % (digits, len(words)))
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def write_streams(path, streams, pad=0):
    length = max(len(stream) for stream in streams)
    words = [length]
    for stream in streams:
        words += stream + [pad] * (length - len(stream))
    with open(path, "w") as handle:
        handle.write(BANNER + "\n")
        for word in words:
            handle.write("%016x\n" % word)


def write_lines(path, history):
    lines = [history[key][1] for key in sorted(history)]
    write_words(path, lines, 128)


class Generator:
    def __init__(self, directory, depth=DEPTH_DEFAULT):
        self.directory = directory
        self.depth = depth
        self.summary = []

    def path(self, name):
        return os.path.join(self.directory, name)

    # -------------------------------------------------------------------------
    # Single-block records at full load
    # -------------------------------------------------------------------------

    def single(self, length=10000):
        """Single-block records on four cores at one retire per cycle."""
        rng = random.Random(11)
        streams = [single_block_stream(rng, core, length) for core in range(CORES)]
        history, close_position = build_history(streams)
        for (core, pointer), (records, line) in history.items():
            assert all(record.footprint == 0 for record in records)
        write_streams(self.path("single_retire.hex"), streams)
        write_lines(self.path("single_lines.hex"), history)
        writes, reads, fastest = sustained_rates(20)
        slowest = sustained_rates(74)[2]
        self.summary.append("single: %d retires per core, %d lines; request split "
                            "%.3f writes %.3f reads, replay from the cache at most "
                            "%.2f to %.2f per cycle" % (length, len(history), writes,
                                                         reads, slowest, fastest))

    # -------------------------------------------------------------------------
    # Records with footprints, replayed at a moderate rate
    # -------------------------------------------------------------------------

    def traffic(self, length=5000):
        rng = random.Random(23)
        streams = [footprint_stream(rng, core, length) for core in range(CORES)]
        history, close_position = build_history(streams)
        misses = []
        for core in range(CORES):
            misses.append(replay_misses(rng, history, close_position, core,
                                        length, 24, 200, lambda cycle, ready: 0))
        cuts = [clean_cuts(stream) for stream in streams]
        for core, stream in enumerate(streams):
            assembly_history, _ = build_history([stream[:cuts[core][3]]])
            for (unused, pointer), (records, line) in assembly_history.items():
                assert history[(core, pointer)][0] == records
        write_streams(self.path("traffic_retire.hex"), streams)
        write_streams(self.path("traffic_cuts.hex"), cuts, pad=0x7FFFFFFF)
        write_streams(self.path("traffic_miss.hex"), misses)
        write_lines(self.path("traffic_lines.hex"), history)
        self.summary.append("traffic: %d retires per core, %d lines"
                            % (length, len(history)))

    # -------------------------------------------------------------------------
    # Index stream on the banks of core 0
    # -------------------------------------------------------------------------

    def index_stream(self, cycles=500, lead=30):
        """Every core retires single-block records and misses every cycle.

        Misses start 'lead' cycles after the retires, once lines are indexed,
        and go to the entries just written, each with another tag, so that
        every lookup reads a bank that index writes of its core also use.
        """
        streams = []
        miss_streams = []
        lines = {}
        for core in range(CORES):
            rng = random.Random(37 + core)
            stream = []
            for position in range(cycles + lead):
                while True:
                    block = core_space(core) + rng.randrange(1 << 40)
                    if position % LINE_RECORDS == 0:
                        block ^= index_of(block) ^ (position // LINE_RECORDS)
                    if not stream or ((block - stream[-1]) & ADDR_MASK) > FOOTPRINT_BITS:
                        break
                stream.append(block)
            history, close_position = build_history([stream if c == core else [] for c in range(CORES)])
            line_starts = {}
            for (line_core, pointer), (records, line) in history.items():
                line_starts[pointer] = records[0].trigger
                assert index_of(records[0].trigger) == pointer % 256
            assert len(set(index_of(t) for t in line_starts.values())) == len(line_starts)

            # misses on the entries being written, each with another tag
            table = IndexTable()
            written = []
            misses = [0] * lead
            margin = 16
            for cycle in range(lead, cycles + lead):
                while (len(written) < len(close_position[core])
                       and close_position[core][len(written)] + margin <= cycle):
                    pointer = len(written)
                    table.write(core, line_starts[pointer], pointer)
                    written.append(pointer)
                target = written[-1 - rng.randrange(min(len(written), 4))]
                wanted = index_of(line_starts[target])
                while True:
                    block = core_space(core) + (1 << 44) + rng.randrange(1 << 40)
                    block ^= index_of(block) ^ wanted
                    entry = table.entries[core][wanted]
                    if tag_of(block) != 0 and (entry is None or entry[0] != tag_of(block)):
                        break
                assert table.lookup(core, block) is None
                misses.append(block)
            streams.append(stream)
            miss_streams.append(misses)
            lines.update(history)
        write_streams(self.path("index_retire.hex"), streams)
        write_streams(self.path("index_miss.hex"), miss_streams)
        write_lines(self.path("index_lines.hex"), lines)
        self.summary.append("index_stream: %d lines indexed on each core, %d misses, none "
                            "matching an entry" % (len(lines) // CORES, cycles))

    # -------------------------------------------------------------------------
    # Latency: a line cache hit without contention
    # -------------------------------------------------------------------------

    def latency(self):
        """New streams, advances and lookahead changes on the lines of each core.

        Every core retires its own records, with address bits 40 to 45 set in
        a pattern of its own, and then runs the same steps, core 0 first.
        Each step is a section of the expectation file: flags (bit 0 order
        fixed, bit 1 the region base moved to memory never written, bit 2 the
        measured miss), the miss (0 for none), the LOOKAHEAD written before it
        (0 for no change), the prefetch count, the line cache hits, the cache
        reads, the duplicates, then the prefetched blocks.
        """
        streams = []
        words = []
        counts = []
        for core in range(CORES):
            rng = random.Random(41 + core)
            start = core_space(core) + (LATENCY_HIGH_BITS[core] << 40) + 0x1000
            records = footprint_records(rng, start, 70, density=3)
            records[14].footprint |= 1
            stream = retires_of(rng, records)
            streams.append(stream)
            history, close_position = build_history([stream if c == core else [] for c in range(CORES)])
            assert len(history) == 10
            replay = CoreReplay(history, core, len(history), self.depth,
                                round_trip=LATENCY_ROUND_TRIP)

            def trigger(pointer, record):
                return history[(core, pointer)][0][record].trigger

            steps = [
                (2, trigger(2, 0), 0), (2, trigger(2, 0), 0),
                (1, trigger(2, 0), 0), (1, trigger(6, 0), 0), (5, trigger(2, 0), 0),
                (1, trigger(5, 0), 2), (1, trigger(5, 0), 0),
                (0, 0, 15), (1, trigger(8, 0), 0),
                (1, trigger(0, 0), 2), (1, trigger(1, 0), 0), (1, trigger(0, 2), 0),
                (1, trigger(4, 0), 0), (1, trigger(1, 2), 0), (1, trigger(0, 4), 0),
            ]
            assert replay.index.lookup(core, trigger(1, 2)) is None
            sizes = []
            for flags, miss, lookahead in steps:
                if lookahead:
                    replay.set_lookahead(lookahead)
                replay.reader.written = not flags & 2
                if miss:
                    replay.miss(miss)
                passed, dropped = replay.run()
                hits, reads = replay.take_counts()
                words += [flags, miss, lookahead, len(passed), hits, reads, dropped] + passed
                sizes.append(len(passed))
            assert sizes[4] > 0 and sizes[6] == 0
            # The stream on line 0 follows line 1, so step 10 moves it onto
            # line 1 and the records of line 0 are gone at steps 11 and 14.
            assert sizes[11] == 0 and sizes[13] > 0 and sizes[14] == 0
            counts.append(" ".join(str(n) for n in sizes))
            if core == 0:
                lines = dict(history)
            else:
                lines.update(history)
        write_streams(self.path("latency_retire.hex"), streams)
        write_lines(self.path("latency_lines.hex"), lines)
        write_words(self.path("latency_expect.hex"), [len(steps)] + words, 16)
        self.summary.append("latency: %d steps on each core, prefetches per step %s"
                            % (len(steps), ", ".join(counts)))

    # -------------------------------------------------------------------------
    # Region wrap with a line held in the line cache
    # -------------------------------------------------------------------------

    def wrap(self):
        rng = random.Random(53)
        lap = 16 * LINE_RECORDS
        while True:
            shared = core_space(0) + (3 << 40) + rng.randrange(1 << 30)
            first = footprint_records(rng, core_space(0) + 0x10000, lap)
            second = footprint_records(rng, core_space(0) + (1 << 42), lap + 1)
            first[3 * LINE_RECORDS] = Record(shared, 0x01)
            second[3 * LINE_RECORDS] = Record(shared, 0x02)
            starts = [record.trigger for record in (first + second)[::LINE_RECORDS]]
            clashes = [t for t in starts if index_of(t) == index_of(shared) and t != shared]
            if not clashes:
                break
        first_stream = retires_of(rng, first)
        stream = first_stream + retires_of(rng, second)
        history, close_position = build_history([stream, [], [], []])
        assert history[(0, 3)][0][0] == Record(shared, 0x01)
        assert history[(0, 19)][0][0] == Record(shared, 0x02)
        write_pointer = len(history)
        expected = expand_stream(history, 0, 19, shared, write_pointer, self.depth)
        old = set()
        for pointer in range(16):
            for record in history[(0, pointer)][0]:
                old.update(record.blocks())
        new = set(expected)
        assert not (old & new)
        assert (shared + 1) in old
        words = [len(first_stream), shared] + expected
        write_streams(self.path("wrap_retire.hex"), [stream, [], [], []])
        write_lines(self.path("wrap_lines.hex"), history)
        write_words(self.path("wrap_expect.hex"), words, 16)
        self.summary.append("wrap: %d lines, lap two starts at retire %d, %d blocks "
                            "expected after the shared trigger"
                            % (len(history), len(first_stream), len(expected)))


    # -------------------------------------------------------------------------
    # Folds that carry across every bit of the trigger
    # -------------------------------------------------------------------------

    def fold(self):
        """Retires at a distance of 1 to 8 from a trigger whose sum carries.

        Each trigger has bit p clear and every bit below it set, so that
        T + d carries up to bit p, for every p from 0 to 57 and once with all
        bits set, where the sum wraps. The bits above p are all set in one
        pass and random in the next. A block far from both separates the
        records.
        """
        rng = random.Random(61)
        streams = []
        for core in range(CORES):
            stream = []
            separator = core_space(core) + (7 << 40)
            for random_above in (False, True):
                for p in list(range(ADDR_BITS)) + [ADDR_BITS]:
                    above = ADDR_MASK if not random_above else rng.randrange(1 << ADDR_BITS)
                    trigger = (above | ((1 << p) - 1)) & ~(1 << p) & ADDR_MASK
                    distance = 1 + (p + core) % 8
                    stream += [separator, trigger, (trigger + distance) & ADDR_MASK,
                               (trigger + 8) & ADDR_MASK]
                    separator += 4096
            streams.append(stream)
        history, close_position = build_history(streams)
        folded = sum(1 for records, line in history.values()
                     for record in records if record.footprint)
        assert folded == CORES * 2 * (ADDR_BITS + 1)
        write_streams(self.path("fold_retire.hex"), streams)
        write_lines(self.path("fold_lines.hex"), history)
        self.summary.append("fold: %d retires per core, %d lines, %d folded records"
                            % (len(streams[0]), len(history), folded))

    # -------------------------------------------------------------------------
    # New streams that start past record 0 of their line
    # -------------------------------------------------------------------------

    def alias(self):
        """New streams on a record m > 0 whose trigger aliases record 0.

        Record m of every fourth line has the index and tag of the line's
        record 0, for m from 1 to 6, and the last line holds three records
        with the alias at m = 2. A miss on the alias finds the line through
        the index and loads it from record m. Each alias is missed on twice.
        The second miss goes to the engine that holds or follows the line, or
        else to the other engine, which then runs until it reaches the line
        that the first engine holds. LOOKAHEAD 15 lets each stream run on
        into the next lines.

        After the two visits of each of the first five places n, a block that
        is in no record but has the index and tag of record 0 of a line is
        missed on twice. The line is 4n + 2, which the streams have already
        brought into the line cache, for even n, and 4n + 5, which no stream
        has reached yet, for odd n. The line is read, and filled on a line
        cache miss, but never loaded, so both engines keep their streams, and
        a miss on record 1 of the longer window then advances that engine.
        The steps use the expectation format of the latency case.
        """
        streams = []
        words = []
        counts = []
        lines = {}
        places = [(4 * n, n + 1) for n in range(6)] + [(24, 2)]
        steps = []
        for number, (line, m) in enumerate(places):
            steps += [("stream", line, m), ("stream", line, m)]
            if number < 5:
                stranger = line + (5 if number % 2 else 2)
                steps += [("stranger", stranger, 0), ("stranger", stranger, 0), ("advance", 0, 0)]
        for core in range(CORES):
            rng = random.Random(67 + core)
            while True:
                start = core_space(core) + (9 << 40) + 0x2000
                records = footprint_records(rng, start, 7 * 24 + 3, density=2)
                starts = [records[7 * line].trigger for line in range(25)]
                if len(set(index_of(t) for t in starts)) == len(starts):
                    break
            for line, m in places:
                records[7 * line + m].trigger = records[7 * line].trigger ^ hash_alias(rng)
            stream = retires_of(rng, records)
            streams.append(stream)
            history, close_position = build_history([stream if c == core else [] for c in range(CORES)])
            assert len(history) == 25 and len(history[(core, 24)][0]) == 3
            triggers = set(record.trigger for record in records)
            strangers = {}
            for kind, line, m in steps:
                if kind == "stranger" and line not in strangers:
                    while True:
                        block = history[(core, line)][0][0].trigger ^ hash_alias(rng)
                        if block not in triggers:
                            break
                    strangers[line] = block
            replay = CoreReplay(history, core, len(history), self.depth,
                                round_trip=LATENCY_ROUND_TRIP)
            sizes = []
            hits_and_reads = []
            for step, (kind, line, m) in enumerate(steps):
                if kind == "stream":
                    miss = history[(core, line)][0][m].trigger
                elif kind == "stranger":
                    miss = strangers[line]
                else:
                    windows = [[record.trigger for record, fetched in engine.window]
                               for engine in replay.engines]
                    ahead = max(windows, key=len)
                    assert len(ahead) > 1
                    miss = ahead[1]
                assert (replay.index.lookup(core, miss) == line) == (kind != "advance")
                lookahead = 15 if step == 0 else 0
                if lookahead:
                    replay.set_lookahead(lookahead)
                assert replay.miss(miss) == {"stream": "stream", "stranger": "none",
                                             "advance": "match"}[kind]
                passed, dropped = replay.run()
                hits, reads = replay.take_counts()
                words += [1, miss, lookahead, len(passed), hits, reads, dropped] + passed
                sizes.append(len(passed))
                if kind == "stream":
                    # a visit can repeat blocks that the other engine has
                    # just sent, which the filter drops
                    assert passed or dropped
                elif kind == "stranger":
                    assert not passed and hits + reads == 1
                    hits_and_reads.append((hits, reads))
                else:
                    # the second engine ended where the first one holds the
                    # stream, so only the first advances
                    assert passed
            # the first miss on a stranger finds its line in the line cache
            # at some places and reads it at others, the second always hits
            assert (0, 1) in hits_and_reads[0::2] and (1, 0) in hits_and_reads[0::2]
            assert all(pair == (1, 0) for pair in hits_and_reads[1::2])
            counts.append(" ".join(str(n) for n in sizes))
            lines.update(history)
        write_streams(self.path("alias_retire.hex"), streams)
        write_lines(self.path("alias_lines.hex"), lines)
        write_words(self.path("alias_expect.hex"), [len(steps)] + words, 16)
        self.summary.append("alias: %d steps on each core, prefetches per step %s"
                            % (len(steps), ", ".join(counts)))


# =============================================================================
# Self check of the layout against fixed values
# =============================================================================


def self_check():
    assert HEADER_LSB == 462 and CORE_LSB == 482 and COUNT_LSB == 484
    assert index_of(0) == 0 and tag_of(0) == 0
    assert index_of(0x0102030405060708) == 0x08
    assert index_of(1 << 56) == 1 and tag_of(1 << 50) == 1
    compactor = Compactor()
    assert compactor.retire(100) is None
    assert compactor.retire(101) is None
    assert compactor.retire(108) is None
    assert compactor.retire(100) is None
    emitted = compactor.retire(109)
    assert emitted == Record(100, 0x81)
    emitted = compactor.retire(108)
    assert emitted == Record(109, 0)
    line = pack_line([Record(5, 3)], 0xABCDE, 2)
    assert unpack_line(line)[:3] == (0xABCDE, 2, 1)
    filt = DuplicateFilter()
    assert filt.cycle([(0, 1), (1, 1)]) == [(0, 1), (1, 1)]
    assert filt.cycle([(0, 1), (2, 1)]) == [(2, 1)]
    assert line_address(ADDR_MASK, 12, 0x1001) == 0
    assert line_address(0, 2, 0x13) == 3


def main(argv):
    arguments = argv[1:]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    package = os.path.join(root, "rtl", "ipf_pkg.sv")
    if "--package" in arguments:
        place = arguments.index("--package")
        package = arguments[place + 1]
        del arguments[place:place + 2]
    if not arguments or arguments[0] not in ("gen", "check"):
        print("usage: ipf_model.py gen [DIRECTORY] [--package FILE] | check")
        return 2
    self_check()
    if arguments[0] == "check":
        print("model self check passed")
        return 0
    directory = arguments[1] if len(arguments) > 1 else os.path.join(root, "tests", "cases")
    os.makedirs(directory, exist_ok=True)
    depth = package_depth(package)
    generator = Generator(directory, depth)
    generator.single()
    generator.traffic()
    generator.index_stream()
    generator.latency()
    generator.wrap()
    generator.fold()
    generator.alias()
    print("DEPTH %d from %s" % (depth, os.path.relpath(package, root)))
    for line in generator.summary:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
