from __future__ import annotations

import bisect
import numbers
from collections import namedtuple
from dataclasses import dataclass, field

# SIZES
LANES = 4
BEATS = 64
CODEWORD_BITS = LANES * BEATS
MAX_EVENTS = 10
LATENCY = 88

# EVENT TABLE
EVENTS = [
    ("+", 1),
    ("+-", 2),
    ("+-+", 3),
    ("+-+-", 4),
    ("+-+-+", 5),
    ("+-+-+-", 6),
    ("+-0+-", 5),
    ("+-+-+-+", 7),
    ("+0+", 3),
    ("+-+0+-+", 7),
]
SYNDROME_CONSTANTS = [0x1, 0x8, 0x5, 0xA, 0x4, 0x3, 0x9, 0x9, 0xC, 0x6]

PATTERNS = [tuple({"+": 1, "-": -1, "0": 0}[ch] for ch in pattern) for pattern, _ in EVENTS]
TAPS = [tuple((i, p) for i, p in enumerate(pattern) if p != 0) for pattern in PATTERNS]

# REGISTER ADDRESSES
REG_INFO = 0x00
REG_CONTROL = 0x01
REG_APPLY = 0x02
REG_EVENT_EN = 0x03
REG_THRESHOLD = 0x04
REG_G0 = 0x08
REG_F0 = 0x10
REG_H0 = 0x18
REG_E0 = 0x20
REG_CNT_CODEWORDS = 0x30
REG_CNT_CORRECTED = 0x31
REG_CNT_UNCORRECTABLE = 0x32
REG_CNT_SHORT = 0x33
REG_CNT_DROPPED = 0x34

# STATUS BITS
STATUS_CORRECTED = 0x10
STATUS_UNCORRECTABLE = 0x20
STATUS_SHORT = 0x40
STATUS_DROPPED = 0x80


# GF(16) ARITHMETIC, g(x) = x^4 + x + 1
def gf_mul_alpha(a: int) -> int:
    a <<= 1
    return a ^ 0x13 if a & 0x10 else a


def alpha_power(u: int) -> int:
    a = 1
    for _ in range(u % 15):
        a = gf_mul_alpha(a)
    return a


def gf_mul(a: int, b: int) -> int:
    product = 0
    for n in range(4):
        if (b >> n) & 1:
            product ^= a
        a = gf_mul_alpha(a)
    return product


ALPHA = [alpha_power(u) for u in range(15)]
CANDIDATE_SYNDROMES = [
    [gf_mul(ALPHA[(-k) % 15], constant) for k in range(15)] for constant in SYNDROME_CONSTANTS
]


def candidate_syndrome(e: int, k: int) -> int:
    return CANDIDATE_SYNDROMES[e][k % 15]


def block_syndrome(bits) -> int:
    syndrome = 0
    for k, bit in enumerate(bits):
        if bit:
            syndrome ^= ALPHA[(CODEWORD_BITS - 1 - k) % 15]
    return syndrome


# SATURATION
def sat7(value: int) -> int:
    return max(-64, min(63, value))


def sat8(value: int) -> int:
    return max(-128, min(127, value))


def to_unsigned(value: int, width: int) -> int:
    return value & ((1 << width) - 1)


def to_signed(value: int, width: int) -> int:
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# COEFFICIENT SET
def _check_range(name, values, low, high):
    for value in values:
        if not isinstance(value, numbers.Integral) or not low <= value <= high:
            raise ValueError(f"{name} value {value!r} outside {low}..{high}")


@dataclass
class Config:
    g: list[int] = field(default_factory=lambda: [0] * 5)
    f: list[int] = field(default_factory=lambda: [16, 0, 0])
    h: list[int] = field(default_factory=lambda: [0] * 7)
    energy: list[int] = field(default_factory=lambda: [0] * MAX_EVENTS)
    threshold: int = 0
    correct_en: bool = False
    event_en: int = (1 << MAX_EVENTS) - 1  # bits from NUM_EVENTS up are ignored

    @staticmethod
    def reset(num_events: int = 7) -> "Config":
        return Config(
            g=[0] * 5,
            f=[16, 0, 0],
            h=[0] * 7,
            energy=[0] * num_events,
            threshold=0,
            correct_en=False,
            event_en=(1 << num_events) - 1,
        )

    def check(self, num_events: int = 7) -> None:
        if not 6 <= num_events <= MAX_EVENTS:
            raise ValueError(f"num_events {num_events} outside 6..{MAX_EVENTS}")
        if len(self.g) != 5 or len(self.f) != 3 or len(self.h) != 7:
            raise ValueError("g, f and h need 5, 3 and 7 taps")
        if len(self.energy) < num_events:
            raise ValueError(f"energy needs {num_events} offsets")
        _check_range("g", self.g, -32, 31)
        _check_range("f", self.f, -32, 31)
        _check_range("h", self.h, -128, 127)
        _check_range("energy", self.energy[:num_events], 0, 32767)
        _check_range("threshold", [self.threshold], -32768, 32767)
        _check_range("event_en", [self.event_en], 0, (1 << MAX_EVENTS) - 1)

    def register_writes(self, num_events: int = 7) -> list[tuple[int, int]]:
        self.check(num_events)
        writes = [
            (REG_CONTROL, int(bool(self.correct_en))),
            (REG_EVENT_EN, self.event_en & ((1 << num_events) - 1)),
            (REG_THRESHOLD, to_unsigned(self.threshold, 16)),
        ]
        writes += [(REG_G0 + i, to_unsigned(tap, 6)) for i, tap in enumerate(self.g)]
        writes += [(REG_F0 + i, to_unsigned(tap, 6)) for i, tap in enumerate(self.f)]
        writes += [(REG_H0 + i, to_unsigned(tap, 8)) for i, tap in enumerate(self.h)]
        writes += [(REG_E0 + e, self.energy[e]) for e in range(num_events)]
        return writes


# PORTS
@dataclass
class Beat:
    valid: bool
    start: bool
    bits: list[int]
    samples: list[int]

    @staticmethod
    def idle() -> "Beat":
        return Beat(False, False, [0] * LANES, [0] * LANES)


OutBeat = namedtuple("OutBeat", "valid start status bits samples residuals")
Candidate = namedtuple("Candidate", "k e m")


def pack_beat(beat: Beat) -> int:
    word = int(bool(beat.valid)) << 37 | int(bool(beat.start)) << 36
    for j in range(LANES):
        word |= (beat.bits[j] & 1) << (32 + j)
        word |= to_unsigned(beat.samples[j], 8) << (8 * j)
    return word


def pack_out(entry: OutBeat) -> int:
    """Data fields that are still undefined (None) pack as 0; see pack_out_mask."""
    word = int(bool(entry.valid)) << 73 | int(bool(entry.start)) << 72 | entry.status << 64
    if entry.bits is not None:
        for j in range(LANES):
            word |= (entry.bits[j] & 1) << (60 + j)
            word |= to_unsigned(entry.samples[j], 8) << (28 + 8 * j)
            word |= to_unsigned(entry.residuals[j], 7) << (7 * j)
    return word


def pack_out_mask(entry: OutBeat) -> int:
    if entry.bits is None:
        return 0x3FF << 64
    return (1 << 74) - 1


# RESULTS
@dataclass
class CodewordRecord:
    index: int
    first_cycle: int
    length: int  # beats
    short: bool
    dropped: bool
    config: Config
    syndrome: int = 0
    bins: list = field(default_factory=lambda: [None] * 16)
    chosen: Candidate | None = None
    corrected: bool = False
    uncorrectable: bool = False
    status: int = 0
    candidates: list = field(default_factory=list)  # every valid candidate, position order


@dataclass
class Trace:
    """Per position 4t + j of cycle t lane j; gap slots hold 0."""

    x: list[int]
    y: list[int]
    r: list[int]
    w: list[int]
    z: list[int]
    xc: list[int]
    r_out: list[int]
    codeword: list[int]  # -1 for a gap


@dataclass
class Result:
    out: list[OutBeat]
    counters: dict
    codewords: list[CodewordRecord]
    trace: Trace


# FRAMING
def _frame(beats):
    """Returns the codeword index of every slot, the codeword spans and the dropped count."""
    slot_codeword = [-1] * len(beats)
    spans = []  # [first cycle, beats, short, dropped]
    open_index = -1
    open_beats = 0
    dropped = 0
    drops_since_start = 0

    for t, beat in enumerate(beats + [Beat.idle()]):
        if not beat.valid:
            if open_index >= 0:
                spans[open_index][2] = True
                open_index = -1
            continue

        if beat.start:
            if open_index >= 0:
                spans[open_index][2] = True
            spans.append([t, 0, False, drops_since_start > 0])
            drops_since_start = 0
            open_index = len(spans) - 1
            open_beats = 0
        elif open_index < 0:
            dropped += 1
            drops_since_start += 1
            continue

        slot_codeword[t] = open_index
        open_beats += 1
        spans[open_index][1] = open_beats
        if open_beats == BEATS:
            open_index = -1

    return slot_codeword, spans, dropped


def _set_for(sets, index):
    positions = [first for first, _ in sets]
    return sets[bisect.bisect_right(positions, index) - 1][1]


def _normalize_sets(sets, num_events):
    if isinstance(sets, Config):
        sets = [(0, sets)]
    sets = list(sets)
    if not sets or sets[0][0] != 0:
        raise ValueError("the first coefficient set must start at codeword 0")
    if any(b[0] <= a[0] for a, b in zip(sets, sets[1:])):
        raise ValueError("coefficient sets must be sorted by codeword index")
    normalized = []
    for first, config in sets:
        config.check(num_events)
        copy = Config(
            g=[int(v) for v in config.g],
            f=[int(v) for v in config.f],
            h=[int(v) for v in config.h],
            energy=[int(v) for v in config.energy],
            threshold=int(config.threshold),
            correct_en=bool(config.correct_en),
            event_en=int(config.event_en),
        )
        normalized.append((first, copy))
    return normalized


def _check_beats(beats):
    for t, beat in enumerate(beats):
        if not beat.valid:
            continue
        if len(beat.bits) != LANES or len(beat.samples) != LANES:
            raise ValueError(f"cycle {t}: a beat has four bits and four samples")
        _check_range(f"cycle {t} bit", beat.bits, 0, 1)
        _check_range(f"cycle {t} sample", beat.samples, -128, 127)


# SIMULATION
def simulate(beats: list[Beat], sets, num_events: int = 7) -> Result:
    beats = list(beats)
    sets = _normalize_sets(sets, num_events)
    _check_beats(beats)

    slot_codeword, spans, dropped = _frame(beats)
    records = []
    for index, (first, length, short, dropped_flag) in enumerate(spans):
        records.append(
            CodewordRecord(index, first, length, short, dropped_flag, _set_for(sets, index))
        )

    # accepted stream
    cycles = len(beats)
    positions = LANES * cycles
    x = [0] * positions
    y = [0] * positions
    position_set = [None] * positions
    for t in range(cycles):
        index = slot_codeword[t]
        if index < 0:
            continue
        config = records[index].config
        for j in range(LANES):
            p = LANES * t + j
            x[p] = 2 * int(beats[t].bits[j]) - 1
            y[p] = int(beats[t].samples[j])
            position_set[p] = config

    # residual
    r = [0] * positions
    for p in range(positions):
        config = position_set[p]
        if config is None:
            continue
        estimate = 0
        for i, tap in enumerate(config.g):
            if p - i >= 0:
                estimate += tap * x[p - i]
        r[p] = sat7(y[p] - estimate)

    # whitening
    w = [0] * positions
    for p in range(positions):
        config = position_set[p]
        if config is None:
            continue
        f = config.f
        total = f[0] * r[p]
        if p >= 1:
            total += f[1] * r[p - 1]
        if p >= 2:
            total += f[2] * r[p - 2]
        w[p] = sat8(total >> 4)

    # matched filter
    w_padded = w + [0] * 6
    z = [0] * positions
    for p in range(positions):
        config = position_set[p]
        if config is None:
            continue
        h = config.h
        total = 0
        for i in range(7):
            total += h[i] * w_padded[p + i]
        z[p] = total >> 6

    # correlators, ranking and decision
    for record in records:
        if record.short:
            record.status = STATUS_SHORT | (STATUS_DROPPED if record.dropped else 0)
            continue
        _decide(record, x, z, num_events)

    # correction and output residuals
    xc = list(x)
    for record in records:
        if record.corrected:
            k, e, _ = record.chosen
            base = LANES * record.first_cycle
            for i, _sign in TAPS[e]:
                xc[base + k + i] = -xc[base + k + i]

    r_out = [0] * positions
    for p in range(positions):
        config = position_set[p]
        if config is None:
            continue
        estimate = 0
        for i, tap in enumerate(config.g):
            if p - i >= 0:
                estimate += tap * xc[p - i]
        r_out[p] = sat7(y[p] - estimate)

    # output ports
    out = []
    held = (None, None, None)
    for t in range(cycles + LATENCY):
        source = t - LATENCY
        if 0 <= source < cycles and slot_codeword[source] >= 0:
            record = records[slot_codeword[source]]
            start = source == record.first_cycle
            base = LANES * source
            held = (
                tuple((xc[base + j] + 1) >> 1 for j in range(LANES)),
                tuple(y[base + j] for j in range(LANES)),
                tuple(r_out[base + j] for j in range(LANES)),
            )
            out.append(OutBeat(True, start, record.status if start else 0, *held))
        else:
            out.append(OutBeat(False, False, 0, *held))

    counters = {
        "codewords": sum(1 for rec in records if not rec.short) % 65536,
        "corrected": sum(1 for rec in records if rec.corrected) % 65536,
        "uncorrectable": sum(1 for rec in records if rec.uncorrectable) % 65536,
        "short": sum(1 for rec in records if rec.short) % 65536,
        "dropped": dropped % 65536,
    }
    position_codeword = [slot_codeword[p // LANES] for p in range(positions)]
    trace = Trace(x, y, r, w, z, xc, r_out, position_codeword)
    return Result(out, counters, records, trace)


def rank_key(candidate: Candidate):
    """Larger key wins: higher metric, then lower position, then lower event."""
    return (candidate.m, -candidate.k, -candidate.e)


def _decide(record: CodewordRecord, x, z, num_events):
    config = record.config
    base = LANES * record.first_cycle
    bits = [(x[base + k] + 1) >> 1 for k in range(CODEWORD_BITS)]
    record.syndrome = block_syndrome(bits)

    events = [e for e in range(num_events) if (config.event_en >> e) & 1]
    bins = record.bins
    best_keys = [None] * 16
    for k in range(CODEWORD_BITS):
        p = base + k
        sign = -x[p]
        for e in events:
            if k + EVENTS[e][1] - 1 > CODEWORD_BITS - 1:
                continue
            taps = TAPS[e]
            if any(x[p + i] != -sign * pattern for i, pattern in taps):
                continue
            correlation = 0
            for i, pattern in taps:
                correlation += pattern * z[p + i]
            correlation *= sign
            metric = max(correlation - config.energy[e], -32768)
            candidate = Candidate(k, e, metric)
            record.candidates.append(candidate)
            sigma = CANDIDATE_SYNDROMES[e][k % 15]
            key = rank_key(candidate)
            if best_keys[sigma] is None or key > best_keys[sigma]:
                best_keys[sigma] = key
                bins[sigma] = candidate

    syndrome = record.syndrome
    if syndrome:
        record.chosen = bins[syndrome]
        record.corrected = (
            record.chosen is not None
            and record.chosen.m > config.threshold
            and bool(config.correct_en)
        )
        record.uncorrectable = not record.corrected
    record.status = (
        syndrome
        | (STATUS_CORRECTED if record.corrected else 0)
        | (STATUS_UNCORRECTABLE if record.uncorrectable else 0)
        | (STATUS_DROPPED if record.dropped else 0)
    )
