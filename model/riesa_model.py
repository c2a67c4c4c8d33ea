import json
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
CODE_TABLE = ROOT / "model" / "code_table.json"

ROWS = 3
COLUMNS = 18
Z = 32
N = COLUMNS * Z
CHECKS = ROWS * Z
EDGES = ROWS * COLUMNS * Z
INFO_BITS = 480
ITERATION_LIMIT = 6

IN_WORD_BITS = 144
OUT_WORD_BITS = 120
WORDS = 4
LATENCY = 18  # word 0 in to word 3 out, top ports
TILE_LATENCY = 16  # one register stage fewer on each side
COUNTER_BITS = 48
COUNTER_MAX = (1 << COUNTER_BITS) - 1
COUNT_DELAY = 16  # latest counter update after word 3 out


# CODE

class Code:
    def __init__(self, shifts, known_positions):
        self.shifts = [list(row) for row in shifts]
        self.known_positions = list(known_positions)

        # edge 32 * (18 r + c) + i joins check 32 r + i and variable 32 c + (i + shift) mod 32
        block = np.arange(ROWS * COLUMNS)
        row, column = np.divmod(block, COLUMNS)
        offset = np.arange(Z)
        shift = np.array(self.shifts).reshape(-1)
        self.edge_check = (Z * row[:, None] + offset[None, :]).reshape(-1)
        self.edge_variable = (Z * column[:, None] + (offset[None, :] + shift[:, None]) % Z).reshape(-1)

        self.check_edges = np.argsort(self.edge_check, kind="stable").reshape(CHECKS, COLUMNS)
        self.variable_edges = np.argsort(self.edge_variable, kind="stable").reshape(N, ROWS)
        self.check_variables = self.edge_variable[self.check_edges]

        # the variable's two other edges, for the variable-to-check majority
        slot = np.empty(EDGES, dtype=np.int64)
        slot[self.variable_edges] = np.arange(ROWS)[None, :]
        siblings = self.variable_edges[self.edge_variable]
        self.other_edges = np.stack([siblings[np.arange(EDGES), (slot + 1) % ROWS],
                                     siblings[np.arange(EDGES), (slot + 2) % ROWS]], axis=1)

        self.parity_check = np.zeros((CHECKS, N), dtype=np.uint8)
        self.parity_check[self.edge_check, self.edge_variable] = 1
        self._build_encoder()

    @classmethod
    def from_table(cls, path=CODE_TABLE):
        table = json.loads(Path(path).read_text())
        if table["z"] != Z:
            raise ValueError(f"circulant size {table['z']}, expected {Z}")
        return cls(table["shifts"], table["known_positions"])

    def _build_encoder(self):
        self.parity_positions = [j for j in range(INFO_BITS, N) if j not in self.known_positions]
        parity = self.parity_check[:, self.parity_positions].astype(bool)
        information = self.parity_check[:, :INFO_BITS].astype(bool)

        # Gauss-Jordan on the parity part, carrying the information part along
        rank = 0
        for column in range(parity.shape[1]):
            candidates = np.nonzero(parity[rank:, column])[0]
            if candidates.size == 0:
                raise ValueError(f"parity part is singular at parity column {column}")
            pivot = rank + candidates[0]
            parity[[rank, pivot]] = parity[[pivot, rank]]
            information[[rank, pivot]] = information[[pivot, rank]]
            rows = np.nonzero(parity[:, column])[0]
            rows = rows[rows != rank]
            parity[rows] ^= parity[rank]
            information[rows] ^= information[rank]
            rank += 1

        # The two dependent checks must reduce to nothing, or some information words have no codeword.
        if information[rank:].any():
            raise ValueError("parity part does not span the column space of H")
        self.rank = rank
        self.encoder = information[:rank].astype(np.uint8)
        self.encoder_taps = [np.nonzero(row)[0] for row in self.encoder]

    def syndrome(self, words):
        words = np.asarray(words, dtype=np.uint8)
        return (words[..., self.check_variables].sum(axis=-1) & 1).astype(np.uint8)

    def encode(self, information):
        information = np.atleast_2d(np.asarray(information, dtype=np.uint8))
        frames = information.shape[0]
        packed = pack_frames(information)
        parity = np.stack([np.bitwise_xor.reduce(packed[taps], axis=0) for taps in self.encoder_taps])
        codewords = np.zeros((frames, N), dtype=np.uint8)
        codewords[:, :INFO_BITS] = information
        codewords[:, self.parity_positions] = unpack_frames(parity, frames)
        return codewords

    def random_codewords(self, count, rng):
        return self.encode(rng.integers(0, 2, size=(count, INFO_BITS), dtype=np.uint8))

    def virus_word(self, column, complement=False):
        word = np.zeros(N, dtype=np.uint8)
        word[Z * column:Z * (column + 1)] = 1
        return word ^ np.uint8(complement)


_default_code = None


def default_code():
    global _default_code
    if _default_code is None:
        _default_code = Code.from_table()
    return _default_code


# CHANNEL

def add_errors(codewords, rng=None, weight=None, positions=None):
    received = np.array(np.atleast_2d(codewords), dtype=np.uint8)
    if positions is not None:
        received[:, list(positions)] ^= 1
        return received

    # flip the weight lowest of N random keys in each frame
    frames = received.shape[0]
    weights = np.broadcast_to(np.asarray(weight, dtype=np.int64), (frames,))
    heaviest = int(weights.max(initial=0))
    if heaviest == 0:
        return received
    keys = rng.random((frames, N))
    lowest = np.argpartition(keys, heaviest - 1, axis=1)[:, :heaviest]
    lowest = np.take_along_axis(lowest, np.argsort(np.take_along_axis(keys, lowest, axis=1), axis=1), axis=1)
    rows, slots = np.nonzero(np.arange(heaviest)[None, :] < weights[:, None])
    received[rows, lowest[rows, slots]] ^= 1
    return received


# DECODER

@dataclass
class Trace:
    # First axis is k = 0..6, with C(0) the load and X(0) the channel word. Steps after a frame's
    # stop are filled in all the same and never reach the ports.
    messages: np.ndarray  # C(k), frames x 1728
    variable_messages: np.ndarray  # V that forms C(k), zero at k = 0
    decisions: np.ndarray  # X(k), frames x 576
    syndromes: np.ndarray  # S(k), frames x 96


@dataclass
class Result:
    channel: np.ndarray
    decisions: np.ndarray  # X at the stop, all 576 bits
    fail: np.ndarray
    iterations: np.ndarray
    corrected: np.ndarray
    trace: Trace = None

    @property
    def information(self):
        return self.decisions[:, :INFO_BITS]


def pack_frames(bits):
    # frames x width bits to width x words, frame f in bit f mod 64 of word f div 64
    bits = np.asarray(bits, dtype=np.uint8)
    frames = bits.shape[0]
    padded = np.zeros((-(-frames // 64) * 64, bits.shape[1]), dtype=np.uint8)
    padded[:frames] = bits
    return np.ascontiguousarray(np.packbits(padded.T, axis=1, bitorder="little")).view("<u8")


def unpack_frames(words, frames):
    raw = np.ascontiguousarray(words).view(np.uint8)
    return np.unpackbits(raw, axis=-1, bitorder="little")[..., :frames].swapaxes(-1, -2).copy()


def decode(channel, code=None, limit=ITERATION_LIMIT, trace=False):
    # Frames are bit-sliced 64 to a word, so every step below is a bitwise operation over all frames.
    code = code or default_code()
    channel = np.array(np.atleast_2d(channel), dtype=np.uint8)
    frames = channel.shape[0]
    ch = pack_frames(channel)
    ch_edges = ch[code.edge_variable]
    zero = np.zeros_like(ch_edges)

    messages = ch_edges.copy()
    decisions = ch.copy()
    syndromes = np.bitwise_xor.reduce(decisions[code.check_variables], axis=1)
    running = np.bitwise_or.reduce(syndromes, axis=0)
    final = decisions.copy()
    stops = []
    history = [(messages, zero, decisions, syndromes)]

    for k in range(1, limit + 1):
        if not trace and not running.any():
            break
        first = messages[code.other_edges[:, 0]]
        second = messages[code.other_edges[:, 1]]
        variable = (ch_edges & first) | (ch_edges & second) | (first & second)
        parity = np.bitwise_xor.reduce(variable[code.check_edges], axis=1)
        messages = parity[code.edge_check] ^ variable

        incoming = messages[code.variable_edges]
        any_one = incoming[:, 0] | incoming[:, 1] | incoming[:, 2]
        all_one = incoming[:, 0] & incoming[:, 1] & incoming[:, 2]
        decisions = (ch & any_one) | (~ch & all_one)
        syndromes = np.bitwise_xor.reduce(decisions[code.check_variables], axis=1)

        final = (final & ~running) | (decisions & running)
        stopped = running & ~np.bitwise_or.reduce(syndromes, axis=0)
        stops.append(stopped)
        running = running & ~stopped
        if trace:
            history.append((messages, variable, decisions, syndromes))

    fail = unpack_frames(running[None], frames)[:, 0]
    iterations = limit * fail.astype(np.int64)
    for k, stopped in enumerate(stops, start=1):
        iterations[unpack_frames(stopped[None], frames)[:, 0] == 1] = k
    final_bits = unpack_frames(final, frames)
    corrected = (final_bits ^ channel).sum(axis=1, dtype=np.int64)

    result = Result(channel, final_bits, fail, iterations, corrected)
    if trace:
        result.trace = Trace(*(np.stack([unpack_frames(step[part], frames) for step in history])
                               for part in range(4)))
    return result


# WORDS

def bits_to_int(bits):
    return int.from_bytes(np.packbits(np.asarray(bits, dtype=np.uint8), bitorder="little").tobytes(), "little")


def int_to_bits(value, width):
    value = int(value) & ((1 << width) - 1)
    raw = np.frombuffer(value.to_bytes((width + 7) // 8, "little"), dtype=np.uint8)
    return np.unpackbits(raw, bitorder="little")[:width].copy()


def input_words(channel):
    return [bits_to_int(channel[IN_WORD_BITS * k:IN_WORD_BITS * (k + 1)]) for k in range(WORDS)]


def output_words(information):
    return [bits_to_int(information[OUT_WORD_BITS * k:OUT_WORD_BITS * (k + 1)]) for k in range(WORDS)]


def frame_stream(channels, gaps=0):
    # cycle-by-cycle (valid, sof, data) for whole frames separated by idle cycles
    stream = []
    gaps = np.broadcast_to(np.asarray(gaps), (len(channels),))
    for channel, gap in zip(channels, gaps):
        for k, word in enumerate(input_words(channel)):
            stream.append((1, int(k == 0), word))
        stream.extend([(0, 0, 0)] * int(gap))
    return stream


# LANE

@dataclass
class LaneFrame:
    start: int  # cycle of input word 0
    channel: np.ndarray
    information: np.ndarray = None
    fail: int = 0
    iterations: int = 0
    corrected: int = 0
    out_cycles: list = field(default_factory=list)
    out_words: list = field(default_factory=list)


def accept_frames(stream):
    frames = []
    words, start = [], None
    for cycle, (valid, sof, data) in enumerate(stream):
        if not valid:
            words, start = [], None
            continue
        if sof:
            words, start = [data], cycle
        elif start is not None:
            words.append(data)
        else:
            continue
        if len(words) == WORDS:
            channel = np.concatenate([int_to_bits(word, IN_WORD_BITS) for word in words])
            frames.append(LaneFrame(start, channel))
            words, start = [], None
    return frames


def run_lane(stream, code=None, latency=LATENCY):
    frames = accept_frames(stream)
    if not frames:
        return frames
    result = decode(np.stack([frame.channel for frame in frames]), code)
    for index, frame in enumerate(frames):
        frame.information = result.information[index].copy()
        frame.fail = int(result.fail[index])
        frame.iterations = int(result.iterations[index])
        frame.corrected = int(result.corrected[index])
        frame.out_cycles = [frame.start + latency - WORDS + 1 + k for k in range(WORDS)]
        frame.out_words = output_words(frame.information)
    return frames


def output_trace(frames, cycles):
    # (valid, sof, fail, data) per cycle; idle cycles are all zero
    trace = [(0, 0, 0, 0)] * cycles
    for frame in frames:
        for k, (cycle, word) in enumerate(zip(frame.out_cycles, frame.out_words)):
            if cycle < cycles:
                trace[cycle] = (1, int(k == 0), frame.fail, word)
    return trace


# COUNTERS

class LaneCounters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.corrected = self.failed = self.iterations = 0
        self.snapshot_corrected = self.snapshot_failed = self.snapshot_iterations = 0

    def count(self, fail, iterations, corrected):
        if not fail:
            self.corrected = min(self.corrected + corrected, COUNTER_MAX)
        self.failed = min(self.failed + int(bool(fail)), COUNTER_MAX)
        self.iterations = min(self.iterations + iterations, COUNTER_MAX)

    def snapshot(self):
        self.snapshot_corrected, self.snapshot_failed, self.snapshot_iterations = (
            self.corrected, self.failed, self.iterations)
        self.corrected = self.failed = self.iterations = 0
        return self.snapshot_corrected, self.snapshot_failed, self.snapshot_iterations

    def registers(self):
        # CORRECTED_LO/HI, FAILED_LO/HI, ITERATIONS_LO/HI at 0x10 + 8l onwards
        words = []
        for value in (self.snapshot_corrected, self.snapshot_failed, self.snapshot_iterations):
            words += [value & 0xFFFFFFFF, value >> 32]
        return words


def lane_snapshots(frames, snapshot_cycles, count_delay=COUNT_DELAY):
    # A frame lands in the counters count_delay cycles after its word 3 leaves. A frame that lands
    # in the cycle of a snapshot goes to the new count, so the snapshot is taken first.
    counters = LaneCounters()
    events = [(cycle, 0, None) for cycle in snapshot_cycles]
    events += [(frame.out_cycles[-1] + count_delay, 1, frame) for frame in frames]
    snapshots = []
    for _, kind, frame in sorted(events, key=lambda event: (event[0], event[1])):
        if kind == 0:
            snapshots.append(counters.snapshot())
        else:
            counters.count(frame.fail, frame.iterations, frame.corrected)
    return snapshots, counters
