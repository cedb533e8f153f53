from __future__ import annotations

import math

from model.ppp_model import ALPHA, CODEWORD_BITS, EVENTS, PATTERNS, TAPS, block_syndrome, gf_mul


def _fix_parity(bits, base, first):
    """Flips bits first..first+3 of the codeword at base so that its syndrome is 0."""
    syndrome = block_syndrome(bits[base : base + CODEWORD_BITS])
    if syndrome == 0:
        return

    # position first + 3 - n contributes alpha^(offset + n)
    offset = (CODEWORD_BITS - 1 - (first + 3)) % 15
    weights = gf_mul(syndrome, ALPHA[(-offset) % 15])
    for n in range(4):
        if (weights >> n) & 1:
            bits[base + first + 3 - n] ^= 1


def make_codeword_bits(rng) -> list[int]:
    bits = [rng.getrandbits(1) for _ in range(CODEWORD_BITS - 4)] + [0, 0, 0, 0]
    _fix_parity(bits, 0, CODEWORD_BITS - 4)
    return bits


def channel_samples(bits_stream, g, noise_sigma, rng) -> list[int]:
    """Samples of the target g for a stream of bits; a None entry is a gap (x = 0, sample 0)."""
    samples = []
    history = [0] * len(g)
    for bit in bits_stream:
        x = 0 if bit is None else 2 * bit - 1
        history = [x] + history[:-1]
        if bit is None:
            samples.append(0)
            continue
        ideal = sum(tap * value for tap, value in zip(g, history))
        if noise_sigma > 0:
            ideal += rng.gauss(0.0, noise_sigma)
        samples.append(max(-128, min(127, math.floor(ideal + 0.5))))
    return samples


def inject_event(bits, k, e) -> list[int]:
    """Returns the detected bits for error event e at stream position k.

    bits holds the transmitted codewords (a multiple of 256 bits) and is
    changed in place where needed: the event's positions are given the
    pattern's shape, with the sign of the bit at k, and four parity bits away
    from the event restore a zero syndrome. Make the samples from bits after
    this call. The detected bits then pass the candidate's match rule at k and
    their block syndrome is the candidate's syndrome.
    """
    length = EVENTS[e][1]
    base = k - k % CODEWORD_BITS
    position = k - base
    if position + length > CODEWORD_BITS or base + CODEWORD_BITS > len(bits):
        raise ValueError(f"event {e} at {k} does not fit its codeword")

    # transmitted shape
    x_first = 2 * bits[k] - 1
    changed = False
    for i, pattern in enumerate(PATTERNS[e]):
        if pattern == 0:
            continue
        bit = (x_first * pattern + 1) >> 1
        if bits[k + i] != bit:
            bits[k + i] = bit
            changed = True
    if changed:
        parity_first = CODEWORD_BITS - 4 if position + length <= CODEWORD_BITS - 4 else 0
        _fix_parity(bits, base, parity_first)

    detected = list(bits)
    for i, _ in TAPS[e]:
        detected[k + i] ^= 1
    return detected
