"""Block error rate over AWGN, N = 1024, A = 64 (K = 88), E = 1024.

LLRs are the exact BPSK values scaled by 4 and quantized to 6 bits. The
bounds are broad and only show the expected order. With the seeds below the
runs give a BLER of 0.62, 0.24 and 0.00 at 0, 1 and 2 dB with L = 8, 0.68
at 1 dB with L = 1, and 0.95 for one transmission at -1 dB against 0.01 for
two combined.

Each test was seen to fail with one fault seeded into a copy of the model:
path metrics held at zero, so the list is ranked by candidate number only,
and the combine run with the difference codeword of the wrong RV pair.
"""

import numpy as np
import pytest

import scid_model as code
from scid_block import Block, Descriptor, llrs_to_beats
from transmitter import awgn_llrs, awgn_sigma, with_rv

E = 1024
A = 64
FRAMES = 120


def block_error_rate(ebn0_db, list_size, seed):
    rng = np.random.default_rng(seed)
    sigma = awgn_sigma(ebn0_db, E, A)
    mask = code.frozen_mask(E, A)
    errors = 0
    for _ in range(FRAMES):
        payload = [int(bit) for bit in rng.integers(0, 2, A)]
        llrs = awgn_llrs(code.sci2_encode(payload, E, A), sigma, rng)
        result = code.scl_decode(code.rate_recover(llrs, E, A), mask, A, list_size)
        errors += result.payload != payload or not result.passed
    rate = errors / FRAMES
    print(f"Eb/N0 {ebn0_db:+.1f} dB, L = {list_size}: BLER {rate:.3f} over {FRAMES} frames")
    return rate


@pytest.fixture(scope="module")
def list8_curve():
    return {ebn0: block_error_rate(ebn0, 8, seed=10 + index) for index, ebn0 in enumerate((0.0, 1.0, 2.0))}


def test_bler_falls_with_snr(list8_curve):
    assert list8_curve[0.0] > list8_curve[1.0] > list8_curve[2.0]
    assert list8_curve[0.0] > 0.3
    assert list8_curve[2.0] < 0.1


def test_list_beats_successive_cancellation(list8_curve):
    assert block_error_rate(1.0, 1, seed=20) > list8_curve[1.0] + 0.2


def test_combining_two_transmissions():
    rng = np.random.default_rng(30)
    sigma = awgn_sigma(-1.0, E, A)
    model = Block(list_size=8)
    rv_pos = 20
    single_errors = 0
    combined_errors = 0
    for frame in range(FRAMES):
        base = [int(bit) for bit in rng.integers(0, 2, A)]
        slot = (2 * frame) % 1024
        first = Descriptor(slot=slot, subchannel=1, resv1_offset=1, resv1_subchannel=1,
                           e=E, a=A, rv_pos=rv_pos, initial=True)
        second = Descriptor(slot=(slot + 1) % 1024, subchannel=1, e=E, a=A, rv_pos=rv_pos)

        payload = with_rv(base, rv_pos, 0)
        beats = llrs_to_beats(awgn_llrs(code.sci2_encode(payload, E, A), sigma, rng))
        result = model.process(first.to_int(), beats)
        single_errors += result.data != code.payload_to_int(payload) or not result.status & 1

        model.tick(1)
        payload = with_rv(base, rv_pos, 2)
        beats = llrs_to_beats(awgn_llrs(code.sci2_encode(payload, E, A), sigma, rng))
        result = model.process(second.to_int(), beats)
        assert (result.status >> 1) & 7 == 2
        combined_errors += result.data != code.payload_to_int(payload) or not result.status & 1
        model.tick(1)

    single = single_errors / FRAMES
    combined = combined_errors / FRAMES
    print(f"Eb/N0 -1.0 dB per transmission: BLER {single:.3f} alone, {combined:.3f} combined")
    assert single > 0.7
    assert combined < 0.3
