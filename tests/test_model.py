import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.channel import channel_samples, inject_event, make_codeword_bits  # noqa: E402
from model.ppp_model import (  # noqa: E402
    EVENTS,
    LATENCY,
    PATTERNS,
    SYNDROME_CONSTANTS,
    Beat,
    Candidate,
    Config,
    OutBeat,
    block_syndrome,
    candidate_syndrome,
    pack_beat,
    pack_out,
    rank_key,
    simulate,
)

TARGET = [8, 14, 10, 4, 1]
MATCHED = [9 * tap for tap in TARGET] + [0, 0]  # largest tap 14 scales to 126


# HELPERS
def poly_syndrome(exponents):
    """Sum of x^n modulo x^4 + x + 1, by long division."""
    value = 0
    for n in exponents:
        value ^= 1 << n
    for bit in range(value.bit_length() - 1, 3, -1):
        if (value >> bit) & 1:
            value ^= 0b10011 << (bit - 4)
    return value


def target_energy(e):
    pattern = PATTERNS[e]
    response = [
        sum(TARGET[j] * pattern[n - j] for j in range(5) if 0 <= n - j < len(pattern))
        for n in range(len(pattern) + 4)
    ]
    return round(9 * sum(value * value for value in response) / 64)


def matched_config(num_events=8, **changes):
    config = Config(
        g=list(TARGET),
        f=[16, 0, 0],
        h=list(MATCHED),
        energy=[target_energy(e) for e in range(num_events)],
        threshold=0,
        correct_en=True,
        event_en=(1 << num_events) - 1,
    )
    for name, value in changes.items():
        setattr(config, name, value)
    return config


def beats_from(bits, samples, starts):
    """One beat per 4 positions; a None bit marks a gap cycle."""
    beats = []
    for t in range(len(bits) // 4):
        if bits[4 * t] is None:
            beats.append(Beat.idle())
        else:
            beats.append(Beat(True, t in starts, bits[4 * t : 4 * t + 4], samples[4 * t : 4 * t + 4]))
    return beats


def codeword_beats(bits, samples, start=True):
    return [
        Beat(True, start and b == 0, bits[4 * b : 4 * b + 4], samples[4 * b : 4 * b + 4])
        for b in range(len(bits) // 4)
    ]


def candidate_at(record, k, e):
    found = [c for c in record.candidates if c.k == k and c.e == e]
    return found[0] if found else None


# SYNDROMES
def test_syndrome_table():
    for e, (pattern, length) in enumerate(EVENTS):
        flipped = [i for i, ch in enumerate(pattern) if ch != "0"]
        assert poly_syndrome([-i % 15 for i in flipped]) == SYNDROME_CONSTANTS[e]
        for k in range(256 - length + 1):
            expected = poly_syndrome([255 - k - i for i in flipped])
            assert candidate_syndrome(e, k) == expected
            assert expected != 0
        for beat in range(64):
            lanes = {candidate_syndrome(e, 4 * beat + j) for j in range(4)}
            assert len(lanes) == 4

    for k in range(256):
        assert candidate_syndrome(6, k) == candidate_syndrome(7, k)

    # hand values: alpha^14 = x^3 + 1, alpha^5 = x^2 + x
    assert candidate_syndrome(0, 0) == 0x1
    assert candidate_syndrome(0, 1) == 0x9
    assert candidate_syndrome(0, 15) == 0x1
    assert candidate_syndrome(1, 0) == 0x8
    assert block_syndrome([0] * 255 + [1]) == 0x1
    assert block_syndrome([0] * 254 + [1, 0]) == 0x2
    assert block_syndrome([0] * 100 + [1] + [0] * 155) == 0x6
    assert block_syndrome([1] * 256) == 0x1


def test_channel_helpers():
    rng = random.Random(3)
    for _ in range(50):
        bits = make_codeword_bits(rng)
        assert block_syndrome(bits) == 0
        e = rng.randrange(10)
        k = rng.choice([0, 3, 120, 256 - EVENTS[e][1]])
        detected = inject_event(bits, k, e)
        assert block_syndrome(bits) == 0
        assert block_syndrome(detected) == candidate_syndrome(e, k)
        for i, p in enumerate(PATTERNS[e]):
            if p:
                assert 2 * detected[k + i] - 1 == (2 * detected[k] - 1) * p

    samples = channel_samples([1, 1, None, 0, 1], TARGET, 0, rng)
    assert samples == [8, 22, 0, 6, -1]


# DATA PATH
def test_error_free_codeword():
    rng = random.Random(11)
    bits = make_codeword_bits(rng)
    samples = channel_samples(bits, TARGET, 0, rng)
    result = simulate(codeword_beats(bits, samples), matched_config())

    record = result.codewords[0]
    assert record.syndrome == 0 and not record.short and not record.corrected
    assert record.status == 0
    assert set(result.trace.r) == {0}
    assert result.counters == {"codewords": 1, "corrected": 0, "uncorrectable": 0, "short": 0, "dropped": 0}

    for b in range(64):
        entry = result.out[b + LATENCY]
        assert entry.valid and entry.start == (b == 0)
        assert list(entry.bits) == bits[4 * b : 4 * b + 4]
        assert list(entry.samples) == samples[4 * b : 4 * b + 4]
        assert entry.residuals == (0, 0, 0, 0)


EDGE_POSITIONS = [0, 1, 2, 3, 250, 251, 252, 253, 254, 255]

# A codeword followed by a gap loses the tail of the event's residual, which
# lies in the gap slots. Noise-free, with w = r, z = floor(9 sum g_j r / 64):
#   event 0 at 255: r = 16, z = 18, c = 18, m = 18 - 53 = -35
#   event 2 at 253: r = 16 12 8, z = 52 29 9, c = 32, m = 32 - 34 = -2
#   event 3 at 252: r = 16 12 8 0, z = 52 29 9 0, c = 32, m = 32 - 32 = 0
# None of these is above the threshold 0, so those codewords stay uncorrectable.
GAP_TAIL_METRICS = {(0, 255): -35, (2, 253): -2, (3, 252): 0}


@pytest.mark.parametrize("num_events", [8, 10])
@pytest.mark.parametrize("gap", [0, 2])
def test_single_event_at_codeword_edges(gap, num_events):
    assert [target_energy(e) for e in range(10)] == [53, 23, 34, 32, 32, 32, 28, 32, 147, 89]

    # each event codeword is followed by a clean one, so no two events meet
    rng = random.Random(7 + gap)
    cases = [(e, k) for e in range(num_events) for k in EDGE_POSITIONS if k + EVENTS[e][1] <= 256]
    true_stream, detected_stream, starts = [], [], set()
    for e, k in cases:
        bits = make_codeword_bits(rng)
        detected = inject_event(bits, k, e)
        clean = make_codeword_bits(rng)
        for true, det in ((bits, detected), (clean, clean)):
            starts.add(len(true_stream) // 4)
            true_stream += true + [None] * (4 * gap)
            detected_stream += det + [None] * (4 * gap)
    samples = channel_samples(true_stream, TARGET, 0, rng)
    result = simulate(beats_from(detected_stream, samples, starts), matched_config(num_events), num_events)

    expected_failures = GAP_TAIL_METRICS if gap else {}
    records = result.codewords
    assert len(records) == 2 * len(cases)
    for (e, k), record, clean in zip(cases, records[0::2], records[1::2]):
        assert record.syndrome == candidate_syndrome(e, k)
        assert clean.syndrome == 0 and clean.status == 0
        if (e, k) in expected_failures:
            assert candidate_at(record, k, e).m == expected_failures[(e, k)]
            assert not record.corrected
            assert record.status == record.syndrome | 0x20
        else:
            assert record.chosen == Candidate(k, e, record.chosen.m)
            assert record.chosen.m > 0
            assert record.status == record.syndrome | 0x10

    assert result.counters["codewords"] == 2 * len(cases)
    assert result.counters["corrected"] == len(cases) - len(expected_failures)
    assert result.counters["uncorrectable"] == len(expected_failures)

    # corrected stream and its residuals, spill into the next codeword included
    trace = result.trace
    spill_seen = 0
    for p, bit in enumerate(true_stream):
        if bit is None:
            continue
        index = trace.codeword[p]
        failed = index % 2 == 0 and cases[index // 2] in expected_failures
        if not failed:
            assert trace.xc[p] == 2 * bit - 1
            assert trace.r_out[p] == 0
        if index % 2 == 1 and p - 4 * records[index].first_cycle < 4 and trace.r[p] != 0:
            spill_seen += 1
    assert spill_seen > 0 if gap == 0 else spill_seen == 0

    outputs = [entry for entry in result.out if entry.valid]
    assert len(outputs) == sum(1 for bit in true_stream[::4] if bit is not None)


def test_residual_saturation():
    # g0 = 1 and x = +1 give r = y - 1 from the first position on
    config = Config(g=[1, 0, 0, 0, 0])
    beats = [Beat(True, True, [1] * 4, [65, 64, -63, -64])]
    assert simulate(beats, config).trace.r == [63, 63, -64, -64]

    high = simulate([Beat(True, True, [1] * 4, [127] * 4)] * 2, Config(g=[-32] * 5))
    assert high.trace.r[7] == 63  # 127 + 160 = 287
    low = simulate([Beat(True, True, [1] * 4, [-128] * 4)] * 2, Config(g=[31] * 5))
    assert low.trace.r[7] == -64  # -128 - 155 = -283


def test_whitening_floor_and_saturation():
    # with g = 0 the residual equals the sample
    beat = Beat(True, True, [0] * 4, [-1, -1, -1, -1])
    assert simulate([beat], Config(f=[1, 0, 0])).trace.w == [-1] * 4  # floor(-1 / 16)
    assert simulate([beat], Config(f=[15, 0, 0])).trace.w == [-1] * 4
    positive = Beat(True, True, [0] * 4, [1] * 4)
    assert simulate([positive], Config(f=[15, 0, 0])).trace.w == [0] * 4

    full = [Beat(True, b == 0, [0] * 4, [63] * 4) for b in range(2)]
    assert simulate(full, Config(f=[31, 31, 31])).trace.w[2:] == [127] * 6  # 5859 / 16 = 366
    assert simulate(full, Config(f=[-32, -32, -32])).trace.w[2:] == [-128] * 6  # -6048 / 16 = -378
    assert simulate(full, Config(f=[8, 0, 0])).trace.w == [31] * 8  # 504 / 16 = 31.5


def test_matched_filter_extremes_are_not_clipped():
    # w is 127 or -128 over four beats; z[4] sees seven equal values
    for sample, expected in ((63, -1778), (-64, 1792)):
        beats = [Beat(True, b == 0, [0] * 4, [sample] * 4) for b in range(4)]
        z = simulate(beats, Config(f=[31, 31, 31], h=[-128] * 7)).trace.z
        assert z[4] == expected
    beats = [Beat(True, True, [0] * 4, [-1, 0, 0, 0])]
    assert simulate(beats, Config(h=[1, 0, 0, 0, 0, 0, 0])).trace.z[0] == -1


def test_metric_floor():
    # g = 0, f0 = 16 and h0 = 64 give z = y, so event 0 on x = -1 has c = y
    samples = [0] * 256
    samples[0:3] = [-2, -1, 0]
    config = Config(h=[64, 0, 0, 0, 0, 0, 0], energy=[32767] * 8, event_en=0x01)
    record = simulate(codeword_beats([0] * 256, samples), config).codewords[0]
    assert candidate_at(record, 0, 0).m == -32768  # -2 - 32767 = -32769
    assert candidate_at(record, 1, 0).m == -32768
    assert candidate_at(record, 2, 0).m == -32767
    assert {c.e for c in record.candidates} == {0}


# RANKING AND DECISION
def isolated_one(position):
    bits = [0] * 256
    bits[position] = 1
    return bits


def test_tie_goes_to_lower_position():
    # all residuals are 0, so every valid candidate has m = 0; S = alpha^155 = 0x6
    # and event 0 falls in bin 6 at k = 10, 25, 40 ...
    config = Config(threshold=-1, correct_en=True)
    result = simulate(codeword_beats(isolated_one(100), [0] * 256), config)
    record = result.codewords[0]
    assert record.syndrome == 0x6
    tied = [c for c in record.candidates if candidate_syndrome(c.e, c.k) == 0x6]
    assert len(tied) > 10 and {c.m for c in tied} == {0}
    assert record.chosen == Candidate(10, 0, 0)
    assert record.corrected and record.status == 0x16
    assert result.trace.xc[10] == 1 and result.trace.xc[100] == 1


def test_tie_goes_to_lower_event():
    # Events 6 and 7 are the only pair with equal syndromes at one position,
    # and they need opposite bits at offset 3, so this tie never reaches the
    # bins from the ports. The rank order is checked directly instead.
    assert PATTERNS[6][3] == -PATTERNS[7][3] != 0
    pairs = {(a, b) for a in range(10) for b in range(a + 1, 10) if SYNDROME_CONSTANTS[a] == SYNDROME_CONSTANTS[b]}
    assert pairs == {(6, 7)}
    assert rank_key(Candidate(40, 2, 5)) > rank_key(Candidate(40, 3, 5))
    assert rank_key(Candidate(40, 3, 5)) > rank_key(Candidate(41, 2, 5))
    assert rank_key(Candidate(41, 2, 6)) > rank_key(Candidate(40, 2, 5))


@pytest.mark.parametrize(
    "threshold, correct_en, status",
    [(0, True, 0x21), (-1, True, 0x11), (-1, False, 0x21)],
)
def test_threshold_and_enable(threshold, correct_en, status):
    # bit 255 alone gives S = 1; every metric is 0 and bin 1 holds event 0 at k = 0
    config = Config(threshold=threshold, correct_en=correct_en)
    result = simulate(codeword_beats(isolated_one(255), [0] * 256), config)
    record = result.codewords[0]
    assert record.chosen == Candidate(0, 0, 0)
    assert record.status == status
    assert result.out[LATENCY].bits[0] == int(status == 0x11)
    assert result.counters["corrected"] == int(status == 0x11)
    assert result.counters["uncorrectable"] == int(status == 0x21)


def test_candidates_stay_inside_codeword():
    # a "+-" at 255 would continue into the next codeword's first bit
    bits = isolated_one(255)
    beats = codeword_beats(bits, [0] * 256) + codeword_beats([0] * 256, [0] * 256)
    record = simulate(beats, Config()).codewords[0]
    assert candidate_at(record, 254, 1) is not None
    assert all(c.k + EVENTS[c.e][1] - 1 <= 255 for c in record.candidates)
    assert candidate_at(record, 255, 1) is None

    disabled = simulate(beats, Config(event_en=0xFE)).codewords[0]
    assert all(c.e != 0 for c in disabled.candidates)


# COEFFICIENT SETS
def test_positions_use_their_own_codeword_set():
    first = Config(h=[0, 0, 0, 0, 0, 0, 64])
    second = Config(g=[0, 0, 0, 0, 1], f=[24, 0, 0])
    samples = [0] * 256
    samples[5] = 20
    beats = codeword_beats([0] * 256, [0] * 256) + codeword_beats([1] * 256, samples)
    result = simulate(beats, [(0, first), (1, second)])
    trace = result.trace

    # r[256] = 0 - x[252] with the second g; w[261] = floor(24 (20 - x[257]) / 16)
    assert trace.r[256] == 1
    assert trace.w[261] == 28
    assert trace.z[255] == 28  # first codeword's h, second codeword's w
    assert trace.z[256 + 255] == 0


def test_correction_spills_into_next_codeword_with_its_own_target():
    # bit 255 alone gives S = 1; with z = y the candidate (255, 0) has c = 10
    samples = [0] * 256
    samples[255] = -10
    first = Config(h=[64, 0, 0, 0, 0, 0, 0], event_en=0x01, correct_en=True)
    second = Config(g=[0, 1, 2, 3, 4])
    beats = codeword_beats(isolated_one(255), samples) + codeword_beats([1] * 256, [0] * 256)
    result = simulate(beats, [(0, first), (1, second)])

    assert result.codewords[0].chosen == Candidate(255, 0, 10)
    assert result.codewords[0].status == 0x11
    assert result.codewords[1].status == 0x21  # all ones give S = 1, h = 0 gives m = 0
    assert result.trace.r[256:261] == [8, 4, -2, -10, -10]
    assert result.trace.r_out[256:261] == [10, 8, 4, -2, -10]
    assert result.out[LATENCY + 64].residuals == (10, 8, 4, -2)
    assert result.out[LATENCY + 63].bits == (0, 0, 0, 0)


# FRAMING
def test_short_codewords_dropped_beats_and_counters():
    ones = Beat(True, False, [1, 0, 1, 0], [1, 2, 3, 4])
    start = Beat(True, True, [1, 0, 1, 0], [1, 2, 3, 4])
    idle = Beat.idle()
    idle_start = Beat(False, True, [1, 1, 1, 1], [9, 9, 9, 9])
    beats = (
        [ones, idle_start, start, ones, ones]  # drop, ignored start, short of 3
        + [start, start]  # two one-beat codewords
        + [Beat(True, True, [0] * 4, [0] * 4)] + [Beat(True, False, [0] * 4, [0] * 4)] * 63  # complete
        + [ones, ones, idle]  # two drops
        + [start, ones, ones, idle]  # short of 3
        + [ones, start]  # drop, short of 1 closed by the end of the stream
    )
    result = simulate(beats, Config())

    assert [(r.first_cycle, r.length) for r in result.codewords] == [
        (2, 3), (5, 1), (6, 1), (7, 64), (74, 3), (79, 1)
    ]
    assert [r.status for r in result.codewords] == [0xC0, 0x40, 0x40, 0x00, 0xC0, 0xC0]
    assert result.counters == {"codewords": 1, "corrected": 0, "uncorrectable": 0, "short": 5, "dropped": 4}

    gaps = {0, 1, 71, 72, 73, 77, 78}
    starts = {2: 0xC0, 5: 0x40, 6: 0x40, 7: 0x00, 74: 0xC0, 79: 0xC0}
    assert len(result.out) == len(beats) + LATENCY
    for t, entry in enumerate(result.out):
        source = t - LATENCY
        accepted = 0 <= source < len(beats) and source not in gaps
        assert entry.valid == accepted
        assert entry.start == (source in starts)
        assert entry.status == starts.get(source, 0)
        if t < LATENCY + 2:
            assert entry.bits is None and entry.samples is None and entry.residuals is None
        elif accepted:
            assert list(entry.bits) == beats[source].bits
            assert list(entry.samples) == beats[source].samples
    assert result.out[LATENCY + 71][3:] == result.out[LATENCY + 70][3:]
    assert result.out[LATENCY + 73].bits == (0, 0, 0, 0)


# REGISTERS AND PACKING
def test_register_writes():
    assert Config.reset(8) == Config(energy=[0] * 8, event_en=0xFF)
    config = Config(
        g=[-1, 2, -32, 31, 0],
        f=[16, -16, 1],
        h=[-128, 127, 0, 1, -1, 0, 0],
        energy=[0, 1, 2, 3, 4, 5, 6, 32767],
        threshold=-2,
        correct_en=True,
        event_en=0x5A,
    )
    assert config.register_writes(8) == [
        (0x01, 0x0001), (0x03, 0x005A), (0x04, 0xFFFE),
        (0x08, 0x3F), (0x09, 0x02), (0x0A, 0x20), (0x0B, 0x1F), (0x0C, 0x00),
        (0x10, 0x10), (0x11, 0x30), (0x12, 0x01),
        (0x18, 0x80), (0x19, 0x7F), (0x1A, 0x00), (0x1B, 0x01), (0x1C, 0xFF), (0x1D, 0x00), (0x1E, 0x00),
        (0x20, 0), (0x21, 1), (0x22, 2), (0x23, 3), (0x24, 4), (0x25, 5), (0x26, 6), (0x27, 32767),
    ]
    writes = dict(Config.reset(10).register_writes(10))
    assert writes[0x03] == 0x3FF and writes[0x10] == 16 and writes[0x29] == 0
    with pytest.raises(ValueError):
        Config(g=[32, 0, 0, 0, 0]).register_writes()


def test_packing():
    beat = Beat(True, False, [1, 0, 0, 1], [-1, 0, 1, -128])
    assert pack_beat(beat) == 1 << 37 | 0b1001 << 32 | 0x800100FF

    entry = OutBeat(True, True, 0xA5, (0, 1, 1, 0), (1, 2, 3, -1), (-1, 0, 63, -64))
    residuals = 0x7F | 0x3F << 14 | 0x40 << 21
    assert pack_out(entry) == 1 << 73 | 1 << 72 | 0xA5 << 64 | 0b0110 << 60 | 0xFF030201 << 28 | residuals
    assert pack_out(OutBeat(False, False, 0, None, None, None)) == 0
