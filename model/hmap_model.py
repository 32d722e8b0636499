import heapq
from dataclasses import dataclass

import numpy as np

# TRELLIS

BITS = 4096
WORDS = BITS // 8
STATES = 16
BRANCHES = 32
WIDTH = 14
BRANCH_LIMIT = 511
DISTANCE_LIMIT = 63
LLR_LIMIT = 127

BRANCH = np.arange(BRANCHES)
INPUT_BIT = BRANCH >> 4
PREVIOUS_STATE = BRANCH & 15
FIRST_BRANCH = 2 * np.arange(STATES)  # {s, 0}
SECOND_BRANCH = FIRST_BRANCH + 1  # {s, 1}


def channel_output(bits, history=(0, 0, 0, 0)):
    """Noiseless E2PR4 output of a bit sequence, history given oldest first."""
    symbols = 2 * np.concatenate([np.asarray(history), np.asarray(bits)]).astype(np.int64) - 1
    return symbols[4:] + 2 * symbols[3:-1] - 2 * symbols[1:-3] - symbols[:-4]


def nominal_target(branch):
    bits = [(branch >> position) & 1 for position in range(5)]
    return 16 * int(channel_output(bits[4:], history=bits[:4])[0])


# REGISTER TABLE

class Table:
    def __init__(self, targets=None, offsets=None):
        if targets is None:
            targets = [nominal_target(branch) for branch in range(BRANCHES)]
        if offsets is None:
            offsets = [0] * BRANCHES
        self.targets = np.array(targets, dtype=np.int64)
        self.offsets = np.array(offsets, dtype=np.int64)
        assert self.targets.shape == (BRANCHES,) and self.offsets.shape == (BRANCHES,)
        assert np.all((self.targets >= -128) & (self.targets <= 127))
        assert np.all((self.offsets >= 0) & (self.offsets <= 255))

    def registers(self):
        """TARGET0 to 7, then OFFSET0 to 7."""
        words = []
        for values in (self.targets, self.offsets):
            for register in range(8):
                word = 0
                for byte in range(4):
                    word |= (int(values[4 * register + byte]) & 0xFF) << (8 * byte)
                words.append(word)
        return words


DEFAULT_TABLE = Table()


# BRANCH METRICS

def branch_metrics(samples, apriori, table):
    samples = np.asarray(samples, dtype=np.int64)[:, None]
    apriori = np.asarray(apriori, dtype=np.int64)[:, None]
    distance = np.minimum(np.abs(samples - table.targets), DISTANCE_LIMIT)
    square = distance * distance // 16
    apriori_cost = np.where(INPUT_BIT == 1, np.maximum(0, -apriori), np.maximum(0, apriori))
    return np.minimum(BRANCH_LIMIT, square + table.offsets + apriori_cost)


# METRIC ARITHMETIC

# f(delta) for delta = 0 to 21, then 0 from 22 on
CORRECTION = np.array([6, 5, 5, 4, 4, 3, 3, 3, 3, 2, 2, 2, 2] + [1] * 9 + [0], dtype=np.int64)


def correction(delta):
    return CORRECTION[np.minimum(delta, len(CORRECTION) - 1)]


class Arithmetic:
    """Metric operations at a given width, or on plain integers when width is None.

    The plain form gives the true differences, which must stay within
    2^(width-1) - 1 for the wrapped form to agree with it.
    """

    def __init__(self, width=WIDTH):
        self.width = width
        self.largest_difference = 0

    def wrap(self, value):
        if self.width is None:
            return value
        return value & ((1 << self.width) - 1)

    def signed(self, value):
        if self.width is None:
            return value
        half = 1 << (self.width - 1)
        return ((value + half) & (2 * half - 1)) - half

    def difference(self, first, second):
        delta = self.signed(first - second)
        if np.size(delta):
            self.largest_difference = max(self.largest_difference, int(np.max(np.abs(delta))))
        return delta

    def minimum(self, first, second):
        return np.where(self.difference(first, second) < 0, first, second)

    def max_star(self, first, second):
        delta = self.difference(first, second)
        smaller = np.where(delta < 0, first, second)
        return self.wrap(smaller - correction(np.abs(delta)))


# DETECTOR

class Detector:
    """Extend, update array and collect, pass after pass as the pipeline runs them.

    The candidate registers are the only state of one pass that reaches the
    next. A flush step adds 0 to every branch, so after four of them every
    state metric equals the lowest state metric m of the last data step, and
    the next pass starts from 32 candidates equal to m instead of the 0 that a
    core reset leaves. Every later candidate, survivor and tree output of that
    pass is then the reset value plus m, modulo 2^14, because add, compare and
    max-star only see differences. The LLR takes S0 - S1, in which m cancels,
    so each pass's LLRs are independent of the passes before it. This holds
    while the compares are exact, which the width bound guarantees.
    """

    def __init__(self, columns, width=WIDTH):
        self.columns = columns
        self.arithmetic = Arithmetic(width)
        self.reset()

    def reset(self):
        self.candidates = np.zeros(BRANCHES, dtype=np.int64)

    def run_pass(self, samples, apriori=None, table=DEFAULT_TABLE):
        bits = len(samples)
        if apriori is None:
            apriori = np.zeros(bits, dtype=np.int64)
        apriori = np.asarray(apriori, dtype=np.int64)

        # steps of samples, then W + 4 flush steps
        gamma = np.zeros((bits + self.columns + 4, BRANCHES), dtype=np.int64)
        gamma[:bits] = branch_metrics(samples, apriori, table)

        candidates = self.extend(gamma)

        # Column j sees bit k in step k + 5 + j, so all bits can pass one
        # column at a time with exactly the values that the pipeline gives.
        survivors = candidates[4:bits + 4].reshape(bits, STATES, 2)
        for column in range(self.columns):
            survivors = self.update(survivors, gamma[column + 5:column + 5 + bits])

        return self.collect(survivors, apriori)

    def extend(self, gamma):
        history = np.empty_like(gamma)
        candidates = self.candidates
        for step in range(len(gamma)):
            state_metrics = self.arithmetic.minimum(candidates[0::2], candidates[1::2])
            candidates = self.arithmetic.wrap(state_metrics[PREVIOUS_STATE] + gamma[step])
            history[step] = candidates
        self.candidates = candidates
        return history

    def update(self, survivors, gamma):
        first = survivors[:, FIRST_BRANCH & 15, :] + gamma[:, FIRST_BRANCH, None]
        second = survivors[:, SECOND_BRANCH & 15, :] + gamma[:, SECOND_BRANCH, None]
        return self.arithmetic.max_star(self.arithmetic.wrap(first), self.arithmetic.wrap(second))

    def collect(self, survivors, apriori):
        totals = survivors
        while totals.shape[1] > 1:
            totals = self.arithmetic.max_star(totals[:, 0::2], totals[:, 1::2])
        llr = self.arithmetic.difference(totals[:, 0, 0], totals[:, 0, 1])
        return np.clip(llr - apriori, -LLR_LIMIT, LLR_LIMIT)


# WORD LAYOUT

def pack_words(values):
    """Eight signed bytes per 64-bit word, value 8w + i in bits 8i+7 to 8i."""
    values = np.asarray(values, dtype=np.int64).reshape(-1, 8) & 0xFF
    return [sum(int(value) << (8 * index) for index, value in enumerate(row)) for row in values]


def unpack_words(words):
    values = []
    for word in words:
        for index in range(8):
            byte = (word >> (8 * index)) & 0xFF
            values.append(byte - 256 if byte > 127 else byte)
    return np.array(values, dtype=np.int64)


# PASS TIMING

def pass_period(columns):
    return BITS + columns + 4


def latency(columns):
    return 22 + 2 * columns


def pass_duration(columns):
    """First sample read to the write of extrinsic word 511, inclusive."""
    return 4111 + 2 * columns


# CONTEXT SEQUENCING

SAMPLE_SLOTS = 4
LLR_SLOTS = 2
FILL_BEATS = 1024


@dataclass
class Timing:
    """Hand-over delays in cycles that the sequencing rules leave open."""

    fill_gap: int = 0  # equalizer idle between codewords
    queue_delay: int = 1  # event to pass queued
    start_delay: int = 1  # pass queued to first read, detector idle
    stream_delay: int = 1  # pass end to first extrinsic beat
    apriori_delay: int = 1  # last extrinsic beat to first a priori beat


@dataclass
class Stream:
    codeword: int
    pass_number: int
    slot: int
    final: bool
    first_beat: int
    last_beat: int

    def code(self):
        return self.codeword << 4 | (self.pass_number & 3) << 2 | self.slot << 1 | int(self.final)


@dataclass
class Context:
    codeword: int
    sample_slot: int
    passes: int
    passes_ended: int = 0


class Sequencer:
    """Slots, queues and streams, every port ready and a priori returned after each stream."""

    def __init__(self, passes, columns, timing=None):
        self.passes = max(1, passes)
        self.columns = columns
        self.timing = timing or Timing()

    def run(self, codewords):
        self.codewords = codewords
        self.events = []
        self.sequence = 0
        self.now = 0
        self.sample_state = ["FREE"] * SAMPLE_SLOTS
        self.llr_slot = [None] * LLR_SLOTS
        self.waiting = []
        self.streams = []
        self.next_codeword = 0
        self.equalizer_busy = True
        self.last_start = None
        self.port_free = 0

        self.schedule(0, self.start_fill, None)
        while self.events:
            time, _, action, argument = heapq.heappop(self.events)
            self.now = time
            action(argument)

        assert all(state == "FREE" for state in self.sample_state)
        assert all(context is None for context in self.llr_slot)
        return self.streams

    def schedule(self, time, action, argument):
        heapq.heappush(self.events, (time, self.sequence, action, argument))
        self.sequence += 1

    # equalizer
    def start_fill(self, _):
        if self.next_codeword >= self.codewords or "FREE" not in self.sample_state:
            self.equalizer_busy = False
            return
        slot = self.sample_state.index("FREE")
        self.sample_state[slot] = "FILLING"
        self.schedule(self.now + FILL_BEATS - 1, self.fill_done, (slot, self.next_codeword))
        self.next_codeword += 1

    def fill_done(self, argument):
        slot, codeword = argument
        self.sample_state[slot] = "WAITING"
        self.waiting.append(Context(codeword, slot, self.passes))
        self.schedule(self.now + 1 + self.timing.fill_gap, self.start_fill, None)
        self.assign()

    # LLR slots
    def assign(self):
        while self.waiting and None in self.llr_slot:
            slot = self.llr_slot.index(None)
            context = self.waiting.pop(0)
            self.llr_slot[slot] = context
            self.sample_state[context.sample_slot] = "ITERATING"
            self.queue_pass(slot)

    def queue_pass(self, slot):
        # Passes start in queue order, so a start time is known at queueing.
        start = self.now + self.timing.queue_delay + self.timing.start_delay
        if self.last_start is not None:
            start = max(start, self.last_start + pass_period(self.columns))
        self.last_start = start
        self.schedule(start + pass_duration(self.columns) - 1, self.pass_end, slot)

    def pass_end(self, slot):
        context = self.llr_slot[slot]
        context.passes_ended += 1
        final = context.passes_ended == context.passes
        if final:
            self.sample_state[context.sample_slot] = "FREE"
            if not self.equalizer_busy:
                self.equalizer_busy = True
                self.schedule(self.now + 1 + self.timing.fill_gap, self.start_fill, None)

        first = max(self.now + self.timing.stream_delay, self.port_free)
        last = first + WORDS - 1
        self.port_free = last + 1
        self.streams.append(Stream(context.codeword, context.passes_ended - 1, slot, final, first, last))
        self.schedule(last, self.stream_end, (slot, final))

    def stream_end(self, argument):
        slot, final = argument
        if final:
            self.llr_slot[slot] = None
            self.assign()
        else:
            last_apriori = self.now + self.timing.apriori_delay + WORDS - 1
            self.schedule(last_apriori, self.apriori_done, slot)

    def apriori_done(self, slot):
        self.queue_pass(slot)
