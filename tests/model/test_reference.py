"""Model against the py3gpp package.

py3gpp 0.6.0 implements rate matching and recovery for repetition only, and
its encoder always takes the information set without rate-matching
exclusions. Puncturing and shortening are therefore checked here through the
interleaver and encoder that py3gpp does have, and by round trips in
test_code.py.

Each test was seen to fail with one fault seeded into a copy of the model
and ROM: two positions of one ROM row swapped, two entries of the sub-block
pattern exchanged, the lowest bit of the CRC polynomial cleared, the polar
butterfly run from the upper half into the lower one, and repetitions added
at a rotated position.
"""

import random
import sys

import numpy as np
import pytest

import py3gpp
from py3gpp.helper import frozen_pos_table, generate_5g_ranking
from py3gpp.nrRateMatchPolar import nrRateMatchPolar, subblock_interleaving
from py3gpp.nrRateRecoverPolar import nrRateRecoverPolar

import scid_model as code

# The package exports a function under the module's name
polar_encoder_module = sys.modules["py3gpp.nrPolarEncode"]

REPETITION_CASES = [(32, 8), (64, 16), (144, 40), (1024, 64), (4341, 40), (8192, 64), (8192, 8)]
PUNCTURE_CASES = [(62, 2), (106, 16), (205, 16), (400, 40), (800, 64)]
SHORTEN_CASES = [(28, 2), (50, 24), (92, 64), (164, 64)]


def test_reliability_sequence():
    print("comparing the generated ROM with Table 5.3.1.2-1 of py3gpp")
    assert code.RELIABILITY == [int(position) for position in frozen_pos_table]


@pytest.mark.parametrize("n", [32, 64, 128, 256, 512, 1024])
def test_subblock_pattern(n):
    print(f"sub-block interleaver, N = {n}")
    assert list(code.subblock_map(n)) == list(subblock_interleaving(np.arange(n)))
    assert list(code.subblock_inverse_map(n)[code.subblock_map(n)]) == list(range(n))


@pytest.mark.parametrize("length", [2, 24, 40, 64])
def test_crc24c(length):
    rng = random.Random(length)
    for _ in range(20):
        payload = [rng.getrandbits(1) for _ in range(length)]
        reference = py3gpp.nrCRCEncode(np.array(payload), "24C").ravel()
        assert payload + code.crc24c(payload) == [int(bit) for bit in reference]
        assert code.crc24c_register(payload + code.crc24c(payload)) == 0


@pytest.mark.parametrize("e, a", REPETITION_CASES)
def test_repetition_chain(e, a):
    log2n, n, k, mode = code.code_params(e, a)
    assert mode == code.MODE_REPEAT
    print(f"E = {e}, A = {a}, N = {n}: frozen set, encoder and rate matching")

    # Frozen set without exclusions
    _, information = generate_5g_ranking(k, n)
    assert code.information_positions(code.frozen_mask(e, a)) == [int(p) for p in information]

    rng = random.Random(e + a)
    payload = [rng.getrandbits(1) for _ in range(a)]
    block = np.array(payload + code.crc24c(payload))
    reference = py3gpp.nrPolarEncode(block, e, nmax=log2n, iil=False)
    coded = code.polar_encode(code.place_information(block, code.frozen_mask(e, a)))
    assert coded == [int(bit) for bit in reference]

    assert code.rate_match(coded, e, a) == [int(bit) for bit in nrRateMatchPolar(reference, k, e)]
    assert code.sci2_encode(payload, e, a) == code.rate_match(coded, e, a)


@pytest.mark.parametrize("e, a", [(64, 16), (1024, 64), (4341, 40), (8192, 8)])
def test_repetition_recovery(e, a):
    _, n, k, _ = code.code_params(e, a)
    rng = np.random.default_rng(e)

    # Keep sums below the saturation limit, which py3gpp does not apply
    bound = max(1, 127 // (-(-e // n)))
    llrs = rng.integers(-bound, bound + 1, e)
    reference = nrRateRecoverPolar(llrs.astype(float), k, n, discardRepetition=False)
    assert code.rate_recover(list(llrs), e, a) == [int(value) for value in reference]


@pytest.mark.parametrize("e, a", PUNCTURE_CASES + SHORTEN_CASES)
def test_transform_with_exclusions(e, a, monkeypatch):
    log2n, n, k, mode = code.code_params(e, a)
    mask = code.frozen_mask(e, a)
    print(f"E = {e}, A = {a}, N = {n}, mode {mode}: encoder with the model's frozen set")

    # Hand the model's information set to the py3gpp encoder
    information = np.array(code.information_positions(mask))
    monkeypatch.setattr(polar_encoder_module, "generate_5g_ranking",
                        lambda k, n, sort=True: [None, information])
    rng = random.Random(e * a)
    payload = [rng.getrandbits(1) for _ in range(a)]
    block = np.array(payload + code.crc24c(payload))
    reference = py3gpp.nrPolarEncode(block, e, nmax=log2n, iil=False)
    assert code.polar_encode(code.place_information(block, mask)) == [int(bit) for bit in reference]

    # Select from the py3gpp interleaver output
    interleaved = reference[subblock_interleaving(np.arange(n))]
    selected = interleaved[n - e:] if mode == code.MODE_PUNCTURE else interleaved[:e]
    assert code.sci2_encode(payload, e, a) == [int(bit) for bit in selected]
