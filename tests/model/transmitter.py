"""SCI-2 test transmitter."""

import random

import numpy as np

import scid_model as code
from scid_block import Descriptor, llrs_to_beats


def random_payload(a, rng):
    return [rng.getrandbits(1) for _ in range(a)]


def with_rv(payload, rv_pos, rv):
    bits = list(payload)
    bits[rv_pos] = (rv >> 1) & 1
    bits[rv_pos + 1] = rv & 1
    return bits


def noiseless_beats(payload, e, a, magnitude=8):
    return llrs_to_beats(code.bits_to_llrs(code.sci2_encode(payload, e, a), magnitude))


def awgn_sigma(ebn0_db, e, a):
    """Noise deviation for unit-energy BPSK, Eb counted on the A payload bits."""
    esn0_db = ebn0_db + 10 * np.log10(a / e)
    return float(np.sqrt(1 / (2 * 10 ** (esn0_db / 10))))


def awgn_llrs(bits, sigma, rng, scale=4.0):
    """BPSK over AWGN, exact LLRs scaled and quantized to signed 6 bits."""
    symbols = 1.0 - 2.0 * np.asarray(bits, dtype=float)
    received = symbols + sigma * rng.standard_normal(symbols.size)
    llrs = scale * 2 * received / sigma ** 2
    return [int(value) for value in np.clip(np.rint(llrs), -32, 31)]


class Sender:
    """One transport block sent with the default RV sequence 0, 2, 3, 1."""

    RV_SEQUENCE = (0, 2, 3, 1)

    def __init__(self, e=256, a=40, rv_pos=6, seed=1):
        self.e = e
        self.a = a
        self.rv_pos = rv_pos
        self.base = random_payload(a, random.Random(seed))

    def payload(self, index):
        return with_rv(self.base, self.rv_pos, self.RV_SEQUENCE[index])

    def beats(self, index, magnitude=8):
        return noiseless_beats(self.payload(index), self.e, self.a, magnitude)

    def descriptor(self, slot, subchannel=0, reservations=(), initial=False, e=None):
        """Descriptor word; reservations are (offset, subchannel) pairs."""
        fields = dict(slot=slot % 1024, subchannel=subchannel, e=e or self.e, a=self.a,
                      rv_pos=self.rv_pos, initial=initial)
        for number, (offset, resv_subchannel) in enumerate(reservations, start=1):
            fields[f"resv{number}_offset"] = offset
            fields[f"resv{number}_subchannel"] = resv_subchannel
        return Descriptor(**fields).to_int()

    def expected(self, index):
        return code.payload_to_int(self.payload(index))
