"""Bit-exact model of the SSB engine at its input and result streams."""

import math
from collections import deque

import numpy as np

from .lune import PIXELS, SLICES, FREQUENCIES, from_local, slice_of_frequency

KERNEL_WORDS = 2560
LIST_WORDS = 24
FRAME_WORDS = 29
MASK32 = 0xFFFFFFFF

KERNEL = 1
LISTS = 2
GEOMETRY = 3
CLEAR = 4
FRAME = 5
READOUT = 6
TYPE_NAMES = {KERNEL: "KERNEL", LISTS: "LISTS", GEOMETRY: "GEOMETRY",
              CLEAR: "CLEAR", FRAME: "FRAME", READOUT: "READOUT"}
EXPECTED_LENGTH = {LISTS: LIST_WORDS, GEOMETRY: 1, CLEAR: 0, FRAME: FRAME_WORDS, READOUT: 0}


def sine_table():
    return [int(math.floor(1023 * math.sin(math.pi / 2 * (i + 0.5) / 256) + 0.5))
            for i in range(256)]


SINE = sine_table()
TABLE = np.array(SINE, dtype=np.int64)


def rotate(phase):
    """Cosine and sine (10-bit magnitude) of a 16-bit phase, as the lanes fold them."""
    quadrant = (phase >> 14) & 3
    index = (phase >> 6) & 255
    direct = TABLE[index]
    mirror = TABLE[255 - index]
    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [mirror, -direct, -mirror], direct)
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [direct, mirror, -direct], -mirror)
    return cosine, sine


def round14(product, rounding):
    if rounding == "half_up":
        return (product + 256) >> 9
    floor = product >> 9
    rest = product & 511
    return floor + ((rest > 256) | ((rest == 256) & ((floor & 1) == 1)))


def entry_update(value, local, weight, slice_index, base_x, base_y, rounding="half_up"):
    """One entry's (frequency, real, imag) update in plain integers."""
    qx, qy = from_local(slice_index, local)
    phase = (weight * 256 + qx * base_x + qy * base_y) & 0xFFFF
    quadrant = phase >> 14
    index = (phase >> 6) & 255
    direct = SINE[index]
    mirror = SINE[255 - index]
    cosine, sine = [(mirror, direct), (-direct, mirror), (-mirror, -direct), (direct, -mirror)][quadrant]
    real = round14(value * cosine, rounding)
    imag = round14(value * sine, rounding)
    frequency = (qy << 6) | (qx & 63)
    return frequency, int(real), int(imag)


def unpack_pixels(payload):
    pixels = []
    for word in payload:
        for k in range(5):
            pixels.append((word >> (12 * k)) & 0xFFF)
    return pixels[:PIXELS]


def unpack_counts(word):
    return [(word >> (10 * k)) & 0x3FF for k in range(6)]


def walk(kernel, counts):
    """Words a slice issues per frame, as (address, slots); a slot is (pixel, entry) or None."""
    words = []
    start = 0
    for pixel in range(PIXELS):
        count = counts[pixel]
        for offset in range(0, count, 4):
            address = start + offset // 4
            if address >= KERNEL_WORDS:
                return words
            word = kernel[address]
            slots = tuple((pixel, (word >> (16 * k)) & 0xFFFF) if offset + k < count else None
                          for k in range(4))
            words.append((address, slots))
        start += (count + 3) // 4
    return words


class Engine:
    """Whole engine from the framer to the result port, one input word at a time.

    push() takes a word as the framer sees it. A bench that models the FIFO
    itself calls link_word() on the link side and core_word() for the words that
    reach the parser, and core_reset(), link_reset() or flush() where its resets
    fall. Frames are accumulated whole when their last word is parsed, which is
    what the ordering rules make visible at the ports.
    """

    def __init__(self, rounding="half_up"):
        self.rounding = rounding
        self.kernel = [[0] * KERNEL_WORDS for _ in range(SLICES)]
        self.kernel_written = [[False] * KERNEL_WORDS for _ in range(SLICES)]
        self.counts = [[0] * PIXELS for _ in range(SLICES)]
        self.counts_written = [[False] * LIST_WORDS for _ in range(SLICES)]
        self.real = np.zeros(FREQUENCIES, dtype=np.int64)
        self.imag = np.zeros(FREQUENCIES, dtype=np.int64)
        # a slice's results are known once it was cleared and only ever walked loaded lists
        self.known = [False] * SLICES
        self.armed = False
        self.nx = 64
        self.ny = 64
        self.step_x = 0
        self.step_y = 0
        self.x = 0
        self.y = 0
        self.link_left = 0
        self.state = "sync"
        self.results = []
        self.care = []
        self.frames_accumulated = 0
        self._plans = [None] * SLICES

    # link side: the framer marks headers by following lengths
    def link_word(self, word):
        if self.link_left == 0:
            self.link_left = word & 0xFFFF
            return True
        self.link_left -= 1
        return False

    def framer_reset(self):
        self.link_left = 0

    # core side
    def push(self, word):
        return self.core_word(self.link_word(word), word)

    def push_all(self, words):
        out = []
        for word in words:
            out.extend(self.push(word))
        return out

    def core_reset(self):
        self.state = "sync"
        self.armed = False
        self.x = 0
        self.y = 0

    def flush(self):
        # a partial packet is dropped, so a partial FRAME never accumulates
        self.state = "sync"

    def link_reset(self):
        self.framer_reset()
        self.flush()

    def core_word(self, marker, word):
        if self.state == "sync":
            if not marker:
                return []
            self.state = "header"
        if self.state == "header":
            return self._header(word)
        return self._payload(word)

    def _header(self, word):
        self.type = (word >> 60) & 0xF
        self.length = word & 0xFFFF
        self.slice = (word >> 48) & 7
        self.address = (word >> 32) & 0xFFF
        self.index = 0
        self.buffer = []
        expected = EXPECTED_LENGTH.get(self.type)
        self.skip = self.type not in TYPE_NAMES or (expected is not None and expected != self.length)
        if self.length == 0:
            self.state = "header"
            return [] if self.skip else self._execute()
        self.state = "payload"
        return []

    def _payload(self, word):
        index = self.index
        self.index += 1
        if self.index == self.length:
            self.state = "header"
        if self.skip:
            return []
        if self.type == KERNEL:
            address = self.address + index
            if address < KERNEL_WORDS:
                self.kernel[self.slice][address] = word
                self.kernel_written[self.slice][address] = True
                self._plans[self.slice] = None
            return []
        if self.type == LISTS:
            self.counts[self.slice][6 * index:6 * index + 6] = unpack_counts(word)[:PIXELS - 6 * index]
            self.counts_written[self.slice][index] = True
            self._plans[self.slice] = None
            return []
        self.buffer.append(word)
        if self.index == self.length:
            return self._execute()
        return []

    def _execute(self):
        if self.type == GEOMETRY:
            payload = self.buffer[0]
            self.nx = (payload & 63) + 1
            self.ny = ((payload >> 8) & 63) + 1
            self.step_x = (payload >> 16) & 0xFFFF
            self.step_y = (payload >> 32) & 0xFFFF
            self.x = 0
            self.y = 0
        elif self.type == CLEAR:
            self.real[:] = 0
            self.imag[:] = 0
            self.known = [True] * SLICES
            self.armed = True
            self.x = 0
            self.y = 0
        elif self.type == FRAME:
            if self.armed:
                self.accumulate(unpack_pixels(self.buffer))
        elif self.type == READOUT:
            return self.readout()
        return []

    def readout(self):
        words = [((int(self.imag[f]) & MASK32) << 32) | (int(self.real[f]) & MASK32)
                 for f in range(FREQUENCIES)]
        self.results.extend(words)
        care = [1 if self.known[slice_of_frequency(f)] else 0 for f in range(FREQUENCIES)]
        self.care.extend(care)
        return words

    def plan(self, slice_index):
        """Issued entries of a slice as arrays: pixel, local, weight, and whether all were loaded."""
        if self._plans[slice_index] is None:
            issued = walk(self.kernel[slice_index], self.counts[slice_index])
            pixels, locals_, weights = [], [], []
            loaded = all(self.counts_written[slice_index])
            for address, slots in issued:
                loaded = loaded and self.kernel_written[slice_index][address]
                for slot in slots:
                    if slot is not None:
                        pixels.append(slot[0])
                        locals_.append(slot[1] >> 8)
                        weights.append(slot[1] & 255)
            plan = (np.array(pixels, dtype=np.int64), np.array(locals_, dtype=np.int64),
                    np.array(weights, dtype=np.int64), loaded)
            self._plans[slice_index] = plan
        return self._plans[slice_index]

    def accumulate(self, pixels):
        base_x = (self.x * self.step_x) & 0xFFFF
        base_y = (self.y * self.step_y) & 0xFFFF
        values = np.array(pixels, dtype=np.int64)
        for s in range(SLICES):
            pixel, local, weight, loaded = self.plan(s)
            if not loaded:
                self.known[s] = False
            if len(pixel) == 0:
                continue
            qx = local & 63
            qx = np.where(qx >= 32, qx - 64, qx)
            high = local >> 6
            qy = (high << 3) | (s ^ np.where(high & 1, 7, 0))
            phase = (weight * 256 + qx * base_x + qy * base_y) & 0xFFFF
            cosine, sine = rotate(phase)
            v = values[pixel]
            frequency = (qy << 6) | (qx & 63)
            np.add.at(self.real, frequency, round14(v * cosine, self.rounding))
            np.add.at(self.imag, frequency, round14(v * sine, self.rounding))
        self.real &= MASK32
        self.imag &= MASK32
        self.frames_accumulated += 1
        self.x += 1
        if self.x == self.nx:
            self.x = 0
            self.y += 1
            if self.y == self.ny:
                self.y = 0


# workload figures

def slice_bank_words(kernel, counts):
    """Issued words of a slice as 4-tuples of bank numbers (-1 for an empty slot)."""
    return [tuple(-1 if slot is None else (slot[1] >> 8) & 3 for slot in slots)
            for _, slots in walk(kernel, counts)]


def slice_figures(engine, frames, **options):
    """Per slice: issued words, conflict-free bound, frame periods and stall cycles of back-to-back frames."""
    figures = []
    for s in range(SLICES):
        banks = slice_bank_words(engine.kernel[s], engine.counts[s])
        words, bound = frame_bound(banks)
        periods, stalls, _ = crossbar(banks, frames, **options) if banks else ([], [], 0)
        figures.append((words, bound, periods, stalls))
    return figures


def frame_bound(bank_words):
    """Issued words and the conflict-free lower bound of one frame (one update per bank and cycle)."""
    load = [0] * 4
    for word in bank_words:
        for bank in word:
            if bank >= 0:
                load[bank] += 1
    return len(bank_words), max([len(bank_words)] + load)


POLICIES = ("lowest", "oldest", "arrival")

# Timing of the RTL's walker and crossbar: a word issued in cycle t can be
# granted from cycle t + 8, a lane holds 10 credits, and a pop in cycle g
# credits the walker for an issue in cycle g + 2. With these the crossbar
# model gives the RTL's frame period, as long as the slice never waits for a
# frame buffer.
RTL_TIMING = dict(latency=8, depth=10, credit_delay=2)


class Crossbar:
    """Cycle-approximate walker, lane queues and crossbar of one slice.

    An entry issued in cycle t reaches its lane queue head at t + latency at the
    earliest. Each bank grants one queue head a cycle, chosen by the policy:

    - "lowest": the lowest lane (the base arbiter);
    - "oldest": the head that entered its queue first, lowest lane on a tie;
    - "arrival": the head that reached the head of its queue first, lowest
      lane on a tie (the ECO revision's arbiter). A head arrives when it is in
      the queue and the head before it has gone.

    The walker issues a word only if every lane keeps at most `depth` entries
    issued and not yet credited back, so it stalls instead of the lanes. A
    grant credits its entry back `credit_delay` cycles later, in time for that
    cycle's issue. Words may carry a tag (a frame number, say): `last_grant`
    keeps the cycle of the last grant of each tag. `overtakes` counts the grants
    that went to a lane while a lower lane's head requested the same bank.
    """

    def __init__(self, latency=5, depth=8, policy="lowest", credit_delay=0):
        if policy not in POLICIES:
            raise ValueError(f"unknown crossbar policy {policy!r}")
        self.latency = latency
        self.depth = depth
        self.policy = policy
        self.credit_delay = credit_delay
        self.lanes = [deque() for _ in range(4)]
        self.reserved = [0] * 4
        self.popped = [-1] * 4
        self.returns = deque()
        self.last_grant = {}
        self.overtakes = 0
        self.cycle = 0

    def copy(self):
        other = Crossbar(self.latency, self.depth, self.policy, self.credit_delay)
        other.lanes = [deque(lane) for lane in self.lanes]
        other.reserved = list(self.reserved)
        other.popped = list(self.popped)
        other.returns = deque(self.returns)
        other.last_grant = dict(self.last_grant)
        other.overtakes = self.overtakes
        other.cycle = self.cycle
        return other

    def head_since(self, lane):
        """Cycle in which the lane's present head arrived at the head of its queue."""
        return max(self.lanes[lane][0][0], self.popped[lane] + 1)

    def grant(self):
        busy = set()
        order = range(4)
        if self.policy == "oldest":
            order = sorted(order, key=lambda k: (self.lanes[k][0][0] if self.lanes[k] else self.cycle + 1, k))
        elif self.policy == "arrival":
            order = sorted(order, key=lambda k: (self.head_since(k) if self.lanes[k] else self.cycle + 1, k))
        lowest = {}
        for lane in range(4):
            queue = self.lanes[lane]
            if queue and queue[0][0] <= self.cycle:
                lowest.setdefault(queue[0][1], lane)
        for lane in order:
            queue = self.lanes[lane]
            if queue and queue[0][0] <= self.cycle and queue[0][1] not in busy:
                busy.add(queue[0][1])
                if lowest[queue[0][1]] < lane:
                    self.overtakes += 1
                if queue[0][2] is not None:
                    self.last_grant[queue[0][2]] = self.cycle
                queue.popleft()
                self.popped[lane] = self.cycle
                if self.credit_delay:
                    self.returns.append((self.cycle + self.credit_delay, lane))
                else:
                    self.reserved[lane] -= 1

    def issue(self, word, tag=None):
        """Advance one cycle offering `word`; True if it was issued."""
        while self.returns and self.returns[0][0] <= self.cycle:
            self.reserved[self.returns.popleft()[1]] -= 1
        self.grant()
        issued = all(self.reserved[k] + (word[k] >= 0) <= self.depth for k in range(4))
        if issued:
            for k in range(4):
                if word[k] >= 0:
                    self.lanes[k].append((self.cycle + self.latency, word[k], tag))
                    self.reserved[k] += 1
        self.cycle += 1
        return issued

    def run(self, bank_words, tag=None):
        """Issue all words; returns the cycle of each issue."""
        cycles = []
        for word in bank_words:
            while not self.issue(word, tag):
                pass
            cycles.append(self.cycle - 1)
        return cycles

    def drain(self):
        while any(self.lanes):
            self.grant()
            self.cycle += 1


def crossbar(bank_words, frames=4, latency=5, depth=8, policy="lowest", credit_delay=0):
    """Per-frame cycles (first issue to the next frame's first issue), stall cycles
    and the drain after the last issue, for back-to-back frames of one slice."""
    model = Crossbar(latency, depth, policy, credit_delay)
    starts = []
    last = 0
    for _ in range(frames):
        cycles = model.run(bank_words)
        if cycles:
            starts.append(cycles[0])
            last = cycles[-1]
    starts.append(last + 1)
    model.drain()
    periods = [starts[i + 1] - starts[i] for i in range(len(starts) - 1)]
    stalls = [period - len(bank_words) for period in periods]
    return periods, stalls, model.cycle - 1 - last


def frame_timeline(bank_words, frames, **options):
    """First issue and last grant of each of `frames` back-to-back frames of one
    slice, and the number of grants that went past a lower lane's head."""
    model = Crossbar(**options)
    starts = [model.run(bank_words, tag=frame)[0] for frame in range(frames)]
    model.drain()
    return starts, [model.last_grant[frame] for frame in range(frames)], model.overtakes
