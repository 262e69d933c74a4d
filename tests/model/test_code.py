"""Code model checks.

The decoder is compared with a second, slow implementation below, which
computes every node's LLRs directly from the channel LLRs and the decided
bits instead of walking the tree with shared state.

Each test was seen to fail with one fault seeded into a copy of the model:
rate-0 nodes skipped after the first information bit as well, no
renormalization in the penalty steps, metric ties broken by descending
candidate number, g without saturation, the repetition sum saturated only
at the end, the two RV bits of the difference payload exchanged, shortened
positions filled with 0 instead of +127, and a late llr_last left
unflagged.
"""

import math
import random

import numpy as np
import pytest

import scid_model as code

ROUND_TRIP_CASES = [
    (32, 8), (28, 2), (64, 16), (62, 2), (50, 24), (144, 40), (106, 16), (92, 64),
    (8192, 8), (205, 16), (164, 64), (4341, 40), (400, 40), (1024, 64), (800, 64), (8192, 64),
]


# Slow reference decoder

def node_llrs(channel, decided, start, size):
    """LLRs of the node over leaves start to start + size - 1."""
    n = len(channel)
    if size == n:
        return np.asarray(channel, dtype=np.int64)
    parent_start = start - start % (2 * size)
    parent = node_llrs(channel, decided, parent_start, 2 * size)
    upper = parent[:size]
    lower = parent[size:]
    if start == parent_start:
        return np.sign(upper + 0.5).astype(np.int64) * np.sign(lower + 0.5).astype(np.int64) \
            * np.minimum(np.abs(upper), np.abs(lower))
    left = np.array(code.polar_encode(decided[parent_start:start]), dtype=np.int64)
    return np.clip(lower + (1 - 2 * left) * upper, -127, 127)


def tree_steps(frozen, start, size):
    if all(frozen[start:start + size]):
        yield "rate0", start, size
    elif size == 1:
        yield "information", start, 1
    else:
        yield from tree_steps(frozen, start, size // 2)
        yield from tree_steps(frozen, start + size // 2, size // 2)


def reference_scl(channel, frozen, a, list_size):
    n = len(channel)
    paths = [([0] * n, 0)]
    started = False
    total_floor = 0
    for kind, start, size in tree_steps(frozen, 0, n):
        if kind == "rate0":
            if not started:
                continue
            llrs = [node_llrs(channel, decided, start, size) for decided, _ in paths]
            for begin in range(0, size, 16):
                stepped = []
                for (decided, metric), values in zip(paths, llrs):
                    penalty = int(-values[begin:begin + 16][values[begin:begin + 16] < 0].sum())
                    stepped.append((decided, min(metric + penalty, 4095)))
                floor = min(metric for _, metric in stepped)
                total_floor += floor
                paths = [(decided, metric - floor) for decided, metric in stepped]
            continue

        started = True
        candidates = []
        for number, (decided, metric) in enumerate(paths):
            llr = int(node_llrs(channel, decided, start, 1)[0])
            hard = 1 if llr < 0 else 0
            for bit in (0, 1):
                cost = abs(llr) if bit != hard else 0
                candidates.append((min(metric + cost, 4095), 2 * number + bit, decided, bit))
        candidates.sort(key=lambda item: (item[0], item[1]))
        survivors = candidates[:list_size]
        best = survivors[0][0]
        paths = []
        for metric, _, decided, bit in survivors:
            extended = list(decided)
            extended[start] = bit
            paths.append((extended, metric - best))

    information = [position for position in range(n) if not frozen[position]]
    blocks = [[decided[position] for position in information] for decided, _ in paths]
    metrics = [metric for _, metric in paths]
    passing = [number for number, block in enumerate(blocks) if code.crc24c_register(block) == 0]
    pool = passing or list(range(len(paths)))
    chosen = min(pool, key=lambda number: (metrics[number], number))
    return blocks[chosen][:a], bool(passing), chosen, metrics, total_floor


def noisy_channel(e, a, rng, sigma, magnitude=6):
    payload = [int(bit) for bit in rng.integers(0, 2, a)]
    bits = np.array(code.sci2_encode(payload, e, a))
    received = (1 - 2 * bits) * magnitude + rng.normal(0, sigma * magnitude, bits.size)
    llrs = [int(value) for value in np.clip(np.rint(received), -32, 31)]
    return payload, code.rate_recover(llrs, e, a)


# Decoder against the reference

@pytest.mark.parametrize("e, a, list_size", [
    (32, 8, 8), (28, 2, 4), (62, 2, 8), (50, 24, 6), (144, 40, 8), (106, 16, 8), (92, 64, 4),
    (205, 16, 8), (164, 64, 8),
])
def test_scl_matches_reference(e, a, list_size):
    rng = np.random.default_rng(e * 100 + a)
    frozen = code.frozen_mask(e, a)
    print(f"E = {e}, A = {a}, L = {list_size}: 6 noisy codewords against the reference")
    for _ in range(6):
        _, channel = noisy_channel(e, a, rng, sigma=1.0)
        model = code.scl_decode(channel, frozen, a, list_size)
        payload, passed, chosen, metrics, _ = reference_scl(channel, frozen, a, list_size)
        assert (model.payload, model.passed, model.path, model.metrics) == \
            (payload, passed, chosen, metrics)


def test_metric_saturation_case():
    """Penalties between information bits 511 and 751 that exceed the metric range."""
    e, a = 8192, 64
    frozen = code.frozen_mask(e, a)
    rng = np.random.default_rng(7)

    # Make every LLR of the rate-0 node at leaves 512 to 639 negative on every path
    channel = np.empty(1024, dtype=np.int64)
    channel[:512] = rng.integers(-6, 7, 512)
    channel[512:640] = -127
    channel[640:] = 127 - rng.integers(0, 8, 384)

    model = code.scl_decode(list(channel), frozen, a, 8)
    payload, passed, chosen, metrics, total_floor = reference_scl(list(channel), frozen, a, 8)
    print(f"penalty shared by every path {total_floor}, final metrics {metrics}")
    assert total_floor > 3 * 4095
    assert len(set(metrics)) > 2
    assert (model.payload, model.passed, model.path, model.metrics) == \
        (payload, passed, chosen, metrics)


def test_ties_rank_by_candidate_number():
    e, a = 1024, 64
    frozen = code.frozen_mask(e, a)
    result = code.scl_decode([0] * 1024, frozen, a, 8)
    assert result.metrics == [0] * 8
    assert result.paths[0] == [0] * 88
    assert result.paths[1] == [0] * 87 + [1]
    assert result.path == 0 and result.passed


# Round trips

@pytest.mark.parametrize("e, a", ROUND_TRIP_CASES)
@pytest.mark.parametrize("list_size", [1, 4, 8])
def test_noiseless_round_trip(e, a, list_size):
    rng = random.Random(e + 7 * a)
    for _ in range(3):
        payload = [rng.getrandbits(1) for _ in range(a)]
        llrs = code.bits_to_llrs(code.sci2_encode(payload, e, a), 4)
        result = code.scl_decode(code.rate_recover(llrs, e, a), code.frozen_mask(e, a), a, list_size)
        assert result.payload == payload and result.passed


def test_every_mother_code_length():
    lengths = {code.code_params(e, a)[1] for e, a in ROUND_TRIP_CASES}
    modes = {code.code_params(e, a)[3] for e, a in ROUND_TRIP_CASES}
    assert lengths == {32, 64, 128, 256, 512, 1024}
    assert modes == {code.MODE_REPEAT, code.MODE_PUNCTURE, code.MODE_SHORTEN}


@pytest.mark.parametrize("e, a", [(28, 2), (50, 24), (92, 64), (164, 64)])
def test_shortened_bits_are_zero(e, a):
    _, n, _, mode = code.code_params(e, a)
    assert mode == code.MODE_SHORTEN
    shortened = code.subblock_map(n)[e:]
    rng = random.Random(a)
    for _ in range(20):
        payload = [rng.getrandbits(1) for _ in range(a)]
        block = payload + code.crc24c(payload)
        coded = code.polar_encode(code.place_information(block, code.frozen_mask(e, a)))
        assert all(coded[position] == 0 for position in shortened)
    channel = code.rate_recover([1] * e, e, a)
    assert all(channel[position] == 127 for position in shortened)


# Code parameters

@pytest.mark.parametrize("e, a, expected", [
    (1024, 64, (10, 1024, 88, code.MODE_REPEAT)),
    (8192, 64, (10, 1024, 88, code.MODE_REPEAT)),
    (300, 64, (9, 512, 88, code.MODE_PUNCTURE)),
    (100, 10, (7, 128, 34, code.MODE_PUNCTURE)),
    (40, 2, (6, 64, 26, code.MODE_SHORTEN)),
    (28, 2, (5, 32, 26, code.MODE_SHORTEN)),
    (1024, 40, (9, 512, 64, code.MODE_REPEAT)),
])
def test_code_params(e, a, expected):
    assert code.code_params(e, a) == expected


def test_puncture_frozen_prefix():
    e, a = 800, 64
    _, n, _, mode = code.code_params(e, a)
    assert mode == code.MODE_PUNCTURE
    mask = code.frozen_mask(e, a)
    assert 4 * e >= 3 * n
    limit = math.ceil(3 * n / 4 - e / 2)
    assert all(mask[:limit])
    assert all(mask[position] for position in code.subblock_map(n)[: n - e])
    assert sum(1 - flag for flag in mask) == 88


# Rate recovery and saturation

def test_repetition_saturates_after_each_add():
    e, a = 8192, 64
    llrs = ([31] * 1024 * 5 + [-32] * 1024 * 3)
    channel = code.rate_recover(llrs, e, a)
    assert channel == [127 - 96] * 1024
    channel = code.rate_recover([-32] * e, e, a)
    assert channel == [-127] * 1024


def test_combine_with_flip_is_symmetric():
    stored = [-127] * 1024
    staged = [-127] * 1024
    difference = [1] * 512 + [0] * 512
    combined = code.combine(stored, staged, difference, copy=False)
    assert combined == [0] * 512 + [-127] * 512
    combined = code.combine([-127] * 4, [100] * 4, [1, 1, 0, 0], copy=False)
    assert combined == [127, 127, 0 - 27, 0 - 27]
    assert code.combine(stored, [5] * 1024, difference, copy=True) == [5] * 1024


def test_all_negative_channel_decodes_like_reference():
    e, a = 8192, 64
    frozen = code.frozen_mask(e, a)
    channel = code.rate_recover([-32] * e, e, a)
    model = code.scl_decode(channel, frozen, a, 8)
    payload, passed, chosen, metrics, _ = reference_scl(channel, frozen, a, 8)
    assert (model.payload, model.passed, model.path, model.metrics) == \
        (payload, passed, chosen, metrics)


def test_early_and_late_llr_last():
    e, a = 100, 10
    llrs = list(range(-30, -30 + e))
    beats = [llrs[start:start + 8] + [0] * (8 - len(llrs[start:start + 8])) for start in range(0, e, 8)]
    assert code.beats_to_llrs(beats, e) == (llrs, False)

    # Early end: the rest count as 0
    received, error = code.beats_to_llrs(beats[:5], e)
    assert error and received == llrs[:40]
    channel = code.rate_recover(received, e, a)
    assert channel == code.rate_recover(llrs[:40] + [0] * 60, e, a)

    # Late end: beats beyond the 13th are dropped
    received, error = code.beats_to_llrs(beats + [[9] * 8, [9] * 8], e)
    assert error and received == llrs


# Combining difference

@pytest.mark.parametrize("e, a, rv_pos", [(1024, 64, 0), (8192, 64, 62), (400, 40, 17), (92, 64, 30), (28, 2, 0)])
def test_difference_codeword(e, a, rv_pos):
    rng = random.Random(rv_pos)
    base = [rng.getrandbits(1) for _ in range(a)]
    mask = code.frozen_mask(e, a)

    def coded(rv):
        bits = list(base)
        bits[rv_pos] = rv >> 1
        bits[rv_pos + 1] = rv & 1
        return code.polar_encode(code.place_information(bits + code.crc24c(bits), mask))

    for first in range(4):
        for second in range(4):
            difference = code.difference_codeword(e, a, rv_pos, first ^ second)
            assert [x ^ y for x, y in zip(coded(first), coded(second))] == difference
    assert code.difference_codeword(e, a, rv_pos, 0) == [0] * len(mask)
