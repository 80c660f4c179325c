"""Nerite-HTF reference model."""

import re
from dataclasses import dataclass, field

import numpy as np

LAYERS = 5
COLUMNS = 128
TILES = 4
TILE_COLUMNS = 32
REACH = 27
WINDOW = 86
KEEP = 8
GAIN = (9387, 12673, 15958, 19244, 23468)
SEARCH = (0, -1, 1, -2, 2, -3, 3)
NO_OFFSET = 0b100
SIZE_MAX = 15
FRAME_MASK = (1 << 24) - 1
HIT_MASK = (1 << COLUMNS) - 1

RING_FRAMES = 204
LOST_AGE = 200
TRACK_LATENCY = 17
QUEUE_DEPTH = 4
DROPPED_MAX = 255


def read_rows(path):
    """Return ROWS from the tile's single localparam line."""
    with open(path) as handle:
        text = handle.read()
    found = re.findall(r"^\s*localparam\s+(?:integer\s+)?ROWS\s*=\s*(\d+)\s*;", text, re.M)
    if len(found) != 1:
        raise SystemExit(f"{path}: expected one 'localparam ROWS = N;' line, found {len(found)}")
    rows = int(found[0])
    if not 12 <= rows <= 24:
        raise SystemExit(f"{path}: ROWS = {rows} lies outside 12 to 24")
    return rows


def shift_table(rows):
    """shift[s][r], nearest integer with halves away from zero."""
    divisor = 1024 * (rows - 1)
    table = []
    for gain in GAIN:
        line = []
        for row in range(rows):
            q = 2 * row + 1 - rows
            magnitude = (2 * gain * abs(q) + divisor) // (2 * divisor)
            line.append(magnitude if q >= 0 else -magnitude)
        table.append(line)
    return table


def track_beats(words):
    """Pack eight 32-bit track words into four 64-bit beats."""
    return [words[2 * j] | (words[2 * j + 1] << 32) for j in range(4)]


@dataclass
class Candidate:
    column: int
    row: int
    size: int
    offsets: int
    tile: int = 0

    @property
    def phi(self):
        return TILE_COLUMNS * self.tile + self.column

    def tile_bits(self):
        return (1 << 29) | (self.column << 24) | (self.row << 19) | (self.size << 15) | self.offsets

    def word(self):
        return (1 << 31) | (self.phi << 24) | (self.row << 19) | (self.size << 15) | self.offsets


class Plane:
    """Hough plane of one model instance, fixed ROWS."""

    def __init__(self, rows):
        self.rows = rows
        self.full = (1 << rows) - 1
        self.shift = shift_table(rows)
        self.weights = np.array([1 << r for r in range(rows)], dtype=np.int64)

    # column operations
    def dil(self, v):
        return (v | (v << 1) | (v >> 1)) & self.full

    @staticmethod
    def fill(x, m):
        y = x & m
        while True:
            grown = (y | (y << 1) | (y >> 1)) & x
            if grown == y:
                return y
            y = grown

    def counts(self, layer_hits):
        """Superlayer count of every cell, shape (rows, 128)."""
        total = np.zeros((self.rows, COLUMNS), dtype=np.int8)
        index = np.arange(COLUMNS)
        for s in range(LAYERS):
            bits = np.array([(layer_hits[s] >> i) & 1 for i in range(COLUMNS)], dtype=np.int8)
            if not bits.any():
                continue
            for r in range(self.rows):
                total[r] += bits[(index + self.shift[s][r]) % COLUMNS]
        return total

    def active_columns(self, counts, threshold):
        level = max(threshold, 1)
        active = (counts >= level).astype(np.int64)
        return [int(v) for v in self.weights @ active]

    def column_candidate(self, columns, g):
        """Candidate seeded in global column g, or None."""
        x = [columns[(g + k) % COLUMNS] for k in range(-1, 4)]
        x_left, x0, x1, x2, x3 = x
        if x0 == 0:
            return None
        low = x0 & -x0
        seed = self.fill(x0, low)
        reference = low.bit_length() - 1
        e1 = self.fill(x1, self.dil(seed))
        e2 = self.fill(x2, self.dil(e1))
        e3 = self.fill(x3, self.dil(e2))
        w2 = self.fill(x2, self.dil(e1) | self.dil(e3))
        w1 = self.fill(x1, self.dil(seed) | self.dil(w2))
        w0 = self.fill(x0, seed | self.dil(w1))
        if w0 & self.dil(x_left):
            return None
        size = bin(w0).count("1") + bin(w1).count("1") + bin(w2).count("1") + bin(e3).count("1")
        return reference, min(size, SIZE_MAX)

    def trackback(self, layer_hits, tile, column, row):
        offsets = 0
        base = TILE_COLUMNS * tile - REACH
        for s in range(LAYERS):
            start = column + REACH + self.shift[s][row]
            code = NO_OFFSET
            for d in SEARCH:
                i = start + d
                if not 0 <= i < WINDOW:
                    raise ValueError(f"track-back position {i} of tile {tile} lies outside its window")
                if (layer_hits[s] >> ((base + i) % COLUMNS)) & 1:
                    code = d & 7
                    break
            offsets |= code << (3 * s)
        return offsets

    def tile_candidates(self, layer_hits, columns, tile):
        found = []
        for c in range(TILE_COLUMNS):
            result = self.column_candidate(columns, TILE_COLUMNS * tile + c)
            if result is not None:
                found.append((c, result[0], result[1]))
        found.sort(key=lambda item: (-item[2], item[0]))
        kept = []
        for c, row, size in found[:KEEP]:
            offsets = self.trackback(layer_hits, tile, c, row)
            kept.append(Candidate(c, row, size, offsets, tile))
        return kept

    def candidates(self, layer_hits, threshold, counts=None):
        """Kept candidates of each tile."""
        if counts is None:
            counts = self.counts(layer_hits)
        columns = self.active_columns(counts, threshold)
        return [self.tile_candidates(layer_hits, columns, t) for t in range(TILES)]

    @staticmethod
    def sort_tracks(per_tile):
        merged = [c for tile in per_tile for c in tile]
        merged.sort(key=lambda c: (-c.size, c.phi))
        words = [c.word() for c in merged[:KEEP]]
        return words + [0] * (KEEP - len(words))

    def track_words(self, layer_hits, threshold, counts=None):
        return self.sort_tracks(self.candidates(layer_hits, threshold, counts))

    def all_thresholds(self, layer_hits):
        """Track beats for thresholds 0 to 7, with the tile lists."""
        counts = self.counts(layer_hits)
        beats = []
        lists = []
        for threshold in range(8):
            per_tile = self.candidates(layer_hits, threshold, counts)
            lists.append(per_tile)
            beats.append(track_beats(self.sort_tracks(per_tile)))
        return beats, lists

    def active_map(self, layer_hits, threshold):
        return self.active_columns(self.counts(layer_hits), threshold)


# Frame header

def header_word(number, tags, received, error, first_missing, truncated, threshold, lost=False, dropped=0):
    word = (number & FRAME_MASK) << 40
    for k in range(5):
        word |= (tags[k] & 7) << (25 + 3 * k)
    word |= (received & 0x1F) << 20
    word |= int(lost) << 19
    word |= int(error) << 18
    word |= int(first_missing) << 17
    word |= int(truncated) << 16
    word |= (threshold & 7) << 13
    word |= min(dropped, DROPPED_MAX) << 5
    return word


def lost_header(number, dropped=0):
    return ((number & FRAME_MASK) << 40) | (1 << 19) | (min(dropped, DROPPED_MAX) << 5)


@dataclass
class Config:
    threshold: int = 4
    offset: int = 16
    length: int = 4


@dataclass
class Frame:
    gid: int
    number: int
    start: int
    epoch: int
    beats: list = field(default_factory=lambda: [None] * 5)
    tags: list = field(default_factory=lambda: [0] * 5)
    received: int = 0
    error: bool = False
    last_received: int = -1

    @property
    def end(self):
        return self.start + 4

    @property
    def first_missing(self):
        return not self.received & 1

    @property
    def truncated(self):
        return self.received != 0x1F

    def layer_hits(self):
        hits = [0] * LAYERS
        for k in range(5):
            if self.received >> k & 1:
                hits[self.tags[k]] |= self.beats[k]
        return hits

    def segment_entries(self):
        return [self.beats[k] if self.received >> k & 1 else 0 for k in range(5)]

    def header(self, threshold):
        return header_word(self.number, self.tags, self.received, self.error,
                           self.first_missing, self.truncated, threshold)

    def segment_words(self):
        words = []
        for entry in self.segment_entries():
            words.append(entry & ((1 << 64) - 1))
            words.append(entry >> 64)
        return words


@dataclass
class Cycle:
    """One trg_clk cycle at the pins; queue is 1 for an accept that a full queue
    may drop and 2 for one that it must drop."""
    valid: int = 0
    first: int = 0
    layer: int = 0
    hits: int = 0
    accept: int = 0
    ready: int = 1
    trg_reset_n: int = 1
    queue: int = 0


class TriggerDomain:
    """Cycle model of the trigger domain from the input pins.

    ready(n) tells whether the domain takes transfers in cycle n, and
    versions(n) gives the range of configuration versions that may be in
    effect in cycle n.
    """

    def __init__(self, ready, versions, configs):
        self.ready = ready
        self.versions = versions
        self.configs = configs
        self.frames = []
        self.accepts = []
        self.errors = 0
        self.frames_opened = 0
        self.accepts_taken = 0
        self.accepts_dropped = 0
        self.pending_dropped = 0
        self.error_cycles = []

    def _error(self, n, epoch):
        self.errors += 1
        self.error_cycles.append((n, epoch))

    def run(self, cycles):
        epoch = 0
        epoch_base = 0
        slot = None
        last_end = None
        beat_after_end = False
        was_reset = False
        newest = []
        counters = {}
        for n, cycle in enumerate(cycles):
            if not cycle.trg_reset_n:
                if not was_reset:
                    if self.pending_dropped:
                        raise ValueError(f"trg_rst_n in cycle {n} meets {self.pending_dropped} dropped accepts "
                                         "that no event has reported yet")
                    epoch += 1
                    epoch_base = len(self.frames)
                    self.errors = 0
                    self.frames_opened = 0
                    self.accepts_taken = 0
                    self.accepts_dropped = 0
                slot = None
                last_end = None
                was_reset = True
                newest.append(None)
                continue
            was_reset = False
            if not self.ready(n):
                newest.append(self._newest(epoch_base, n))
                continue

            # slot tracking
            if slot is not None:
                k = n - slot.start
                if cycle.valid:
                    if cycle.first or cycle.layer > 4:
                        self._error(n, epoch)
                        slot.error = True
                    else:
                        self._receive(slot, k, cycle, n)
                if k == 4:
                    last_end = n
                    beat_after_end = False
                    slot = None
            elif cycle.valid and cycle.first:
                slot = self._open(n, epoch, epoch_base)
                if cycle.layer > 4:
                    self._error(n, epoch)
                    slot.error = True
                else:
                    self._receive(slot, 0, cycle, n)
            elif cycle.valid and last_end is not None and n == last_end + 2 and not beat_after_end:
                slot = self._open(n - 1, epoch, epoch_base)
                if cycle.layer > 4:
                    self._error(n, epoch)
                    slot.error = True
                else:
                    self._receive(slot, 1, cycle, n)
            elif cycle.valid:
                self._error(n, epoch)
            if last_end is not None and n == last_end + 1 and cycle.valid:
                beat_after_end = True

            # accepts
            if cycle.accept and cycle.queue == 2:
                self.accepts_dropped += 1
                self.pending_dropped += 1
            elif cycle.accept:
                self._accept(n, epoch_base, optional=cycle.queue == 1)
            newest.append(self._newest(epoch_base, n))
        self.newest = newest
        return self

    def _open(self, start, epoch, epoch_base):
        self.frames_opened += 1
        frame = Frame(gid=len(self.frames), number=(len(self.frames) - epoch_base) & FRAME_MASK,
                      start=start, epoch=epoch)
        self.frames.append(frame)
        return frame

    @staticmethod
    def _receive(frame, k, cycle, n):
        frame.beats[k] = cycle.hits
        frame.tags[k] = cycle.layer
        frame.received |= 1 << k
        frame.last_received = n

    def _newest(self, epoch_base, n):
        """Newest frame of the epoch whose slot has begun by cycle n."""
        for frame in reversed(self.frames[epoch_base:]):
            if frame.start <= n:
                return frame.number
        return None

    def _accept(self, n, epoch_base, optional=False):
        # Before the epoch's first frame ends, the newest frame is number -1, since numbering
        # restarts at 0 after a trg_rst_n and wraps modulo 2**24.
        completed = [f for f in self.frames[epoch_base:] if f.end <= n]
        newest = completed[-1].number if completed else -1
        lo, hi = self.versions(n)
        alternatives = []
        sources = []
        for v in range(lo, hi + 1):
            config = self.configs[v]
            length = max(config.length, 1)
            last = newest - config.offset
            window = []
            for i in range(length):
                number = last - length + 1 + i
                gid = epoch_base + number if number >= 0 else None
                window.append((number & FRAME_MASK, gid))
            if window not in alternatives:
                alternatives.append(window)
                sources.append([])
            sources[alternatives.index(window)].append(v)
        self.accepts_taken += 1
        self.accepts.append((n, alternatives, optional, self.pending_dropped, sources))
        self.pending_dropped = 0

    def track_schedule(self, cycles):
        """Expected (gid, beat) on the track bus in each cycle, or None."""
        schedule = [None] * len(cycles)
        resets = [n for n, c in enumerate(cycles) if not c.trg_reset_n]
        for frame in self.frames:
            for j in range(4):
                n = frame.end + TRACK_LATENCY + j
                if n >= len(cycles):
                    raise ValueError(f"frame {frame.gid} ends too close to the end of the run")
                if any(frame.start <= r < n for r in resets):
                    continue
                schedule[n] = (frame.gid, j)
        return schedule
