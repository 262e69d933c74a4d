"""SCI-2 polar code reference model."""

import math
import pathlib
import re
from dataclasses import dataclass, field

import numpy as np

MAX_LOG2N = 10
MAX_N = 1 << MAX_LOG2N
CRC_BITS = 24
LLR_MAX = 127
METRIC_MAX = 4095
PENALTY_STEP = 16

MODE_REPEAT = 0
MODE_PUNCTURE = 1
MODE_SHORTEN = 2

CRC24C_POLY = 0x1B2B117

SUBBLOCK_PATTERN = (0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
                    12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31)

ROM_PATH = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "scid_reliability_rom.sv"


# Reliability sequence

def load_reliability_sequence(path=ROM_PATH):
    """Read Q_0..Q_1023 back from the generated reliability ROM."""
    rows = {}
    pattern = re.compile(r"8'd(\d+):\s*positions\s*=\s*\{([^}]*)\};")
    for match in pattern.finditer(pathlib.Path(path).read_text()):
        fields = [int(item.strip().split("'d")[1]) for item in match.group(2).split(",")]
        rows[int(match.group(1))] = fields
    if sorted(rows) != list(range(256)):
        raise ValueError(f"{path}: expected rows 0 to 255")

    sequence = [0] * MAX_N
    for row, fields in rows.items():
        # The concatenation lists j = 3 first
        for j, position in enumerate(reversed(fields)):
            sequence[MAX_N - 1 - 4 * row - j] = position
    if sorted(sequence) != list(range(MAX_N)):
        raise ValueError(f"{path}: positions are not a permutation of 0 to 1023")
    return sequence


RELIABILITY = load_reliability_sequence()


# Code parameters

def ceil_log2(value):
    return (value - 1).bit_length()


def code_params(e, a):
    """Return (log2n, n, k, mode) for a legal E and A."""
    k = a + CRC_BITS
    e_log2 = ceil_log2(e)
    if 16 * e <= 9 * (1 << e_log2) and 16 * k < 9 * e:
        n1 = e_log2 - 1
    else:
        n1 = e_log2
    n2 = ceil_log2(8 * k)
    log2n = max(min(n1, n2, MAX_LOG2N), 5)
    n = 1 << log2n

    if e >= n:
        mode = MODE_REPEAT
    elif 16 * k <= 7 * e:
        mode = MODE_PUNCTURE
    else:
        mode = MODE_SHORTEN
    return log2n, n, k, mode


def descriptor_legal(e, a, rv_pos):
    if a == 0 or a > 64:
        return False
    if e < a + CRC_BITS or e > 8192:
        return False
    return rv_pos + 2 <= a


# Sub-block interleaver

def subblock_map(n):
    """J(i) for i < N: the coded position that interleaved position i holds."""
    size = n // 32
    index = np.arange(n)
    pattern = np.array(SUBBLOCK_PATTERN)
    return pattern[index // size] * size + index % size


def subblock_inverse_map(n):
    """Interleaved position of every coded position q."""
    inverse = np.empty(n, dtype=np.int64)
    inverse[subblock_map(n)] = np.arange(n)
    return inverse


# Frozen set

def frozen_mask(e, a):
    """List of N flags, 1 where the coded position is frozen."""
    _, n, k, mode = code_params(e, a)
    interleave = subblock_map(n)
    excluded = np.zeros(n, dtype=bool)

    # Mark positions removed by rate matching
    if mode == MODE_PUNCTURE:
        excluded[interleave[: n - e]] = True
        if 4 * e >= 3 * n:
            limit = math.ceil(3 * n / 4 - e / 2)
        else:
            limit = math.ceil(9 * n / 16 - e / 4)
        excluded[:limit] = True
    elif mode == MODE_SHORTEN:
        excluded[interleave[e:]] = True

    # Take the K most reliable of the rest
    mask = [1] * n
    chosen = 0
    for position in reversed(RELIABILITY):
        if chosen == k:
            break
        if position < n and not excluded[position]:
            mask[position] = 0
            chosen += 1
    return mask


def information_positions(mask):
    return [position for position, frozen in enumerate(mask) if not frozen]


# CRC-24C

def crc24c_register(bits):
    """CRC-24C register after shifting in the bits, starting from zero."""
    register = 0
    for bit in bits:
        feedback = ((register >> 23) & 1) ^ (int(bit) & 1)
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= CRC24C_POLY & 0xFFFFFF
    return register


def crc24c(bits):
    """Parity bits of CRC-24C, highest power first."""
    register = crc24c_register(bits)
    return [(register >> (CRC_BITS - 1 - index)) & 1 for index in range(CRC_BITS)]


# Polar transform

def polar_transform(u):
    """x = u times the Kronecker power of [[1, 0], [1, 1]]."""
    x = np.array(u, dtype=np.uint8).copy()
    n = x.size
    half = 1
    while half < n:
        view = x.reshape(-1, 2, half)
        view[:, 0, :] ^= view[:, 1, :]
        half *= 2
    return x


def place_information(bits, mask):
    u = np.zeros(len(mask), dtype=np.uint8)
    u[information_positions(mask)] = np.array(bits, dtype=np.uint8)
    return u


def polar_encode(u):
    return [int(bit) for bit in polar_transform(u)]


# Rate matching

def rate_match(coded, e, a):
    """Transmitted bits e_0..e_(E-1) from the N coded bits."""
    _, n, _, mode = code_params(e, a)
    interleaved = np.asarray(coded)[subblock_map(n)]
    if mode == MODE_REPEAT:
        selected = interleaved[np.arange(e) % n]
    elif mode == MODE_PUNCTURE:
        selected = interleaved[n - e:]
    else:
        selected = interleaved[:e]
    return [int(bit) for bit in selected]


def sci2_encode(payload, e, a):
    """Payload bits a_0..a_(A-1) to the E transmitted bits."""
    if len(payload) != a:
        raise ValueError("payload length differs from A")
    mask = frozen_mask(e, a)
    block = list(payload) + crc24c(payload)
    return rate_match(polar_transform(place_information(block, mask)), e, a)


def bits_to_llrs(bits, magnitude=31):
    return [-magnitude if bit else magnitude for bit in bits]


# Rate recovery

def saturate(values):
    return np.clip(values, -LLR_MAX, LLR_MAX)


def beats_to_llrs(beats, e):
    """LLRs in arrival order up to llr_last, and the length-error flag.

    The last beat of the list is the one that carried llr_last.
    """
    expected_beats = (e + 7) // 8
    llrs = [int(value) for beat in beats[:expected_beats] for value in beat]
    return llrs[:e], len(beats) != expected_beats


def rate_recover(llrs, e, a):
    """N channel LLRs in coded order from the received LLRs.

    Missing LLRs, when fewer than E are given, count as 0.
    """
    _, n, _, mode = code_params(e, a)
    received = np.zeros(e, dtype=np.int32)
    count = min(len(llrs), e)
    received[:count] = np.asarray(llrs[:count], dtype=np.int32)

    interleaved = np.zeros(n, dtype=np.int32)
    if mode == MODE_REPEAT:
        # Add one repetition at a time, saturating after each addition
        for start in range(0, e, n):
            chunk = received[start:start + n]
            interleaved[: chunk.size] = saturate(interleaved[: chunk.size] + chunk)
    elif mode == MODE_PUNCTURE:
        interleaved[n - e:] = received
    else:
        interleaved[:e] = received
        interleaved[e:] = LLR_MAX

    channel = np.zeros(n, dtype=np.int32)
    channel[subblock_map(n)] = interleaved
    return [int(value) for value in channel]


# Combining

def difference_codeword(e, a, rv_pos, rv_diff):
    """Coded bits by which two transmissions with RV difference rv_diff differ."""
    payload = [0] * a
    payload[rv_pos] = (rv_diff >> 1) & 1
    payload[rv_pos + 1] = rv_diff & 1
    block = payload + crc24c(payload)
    return polar_encode(place_information(block, frozen_mask(e, a)))


def combine(stored, staged, difference, copy):
    """Combined LLRs, sat(s * B + L), or the staged LLRs for a copy."""
    staged = np.asarray(staged, dtype=np.int32)
    if copy:
        return [int(value) for value in staged]
    sign = 1 - 2 * np.asarray(difference, dtype=np.int32)
    total = sign * np.asarray(stored[: staged.size], dtype=np.int32) + staged
    return [int(value) for value in saturate(total)]


# SCL decoder

@dataclass
class DecodeResult:
    payload: list
    passed: bool
    path: int
    metrics: list
    paths: list = field(repr=False, default_factory=list)


class _ListDecoder:

    def __init__(self, frozen, k, list_size):
        self.frozen = np.asarray(frozen, dtype=bool)
        self.info_prefix = np.concatenate(([0], np.cumsum(~self.frozen)))
        self.list_size = list_size
        self.metrics = np.zeros(1, dtype=np.int64)
        self.bits = np.zeros((1, k), dtype=np.uint8)
        self.decided = 0

    def rate0(self, start, size):
        return self.info_prefix[start + size] == self.info_prefix[start]

    def renormalize(self, reference):
        self.metrics -= reference

    def penalize(self, llrs):
        size = llrs.shape[1]
        negative = np.where(llrs < 0, -llrs, 0)
        for begin in range(0, size, PENALTY_STEP):
            penalty = negative[:, begin:begin + PENALTY_STEP].sum(axis=1)
            self.metrics = np.minimum(self.metrics + penalty, METRIC_MAX)
            self.renormalize(self.metrics.min())

    def decide(self, llr):
        paths = self.metrics.size
        hard = (llr < 0).astype(np.int64)
        cost = np.abs(llr)

        # Candidates 2p and 2p + 1 for bits 0 and 1
        metrics = np.empty(2 * paths, dtype=np.int64)
        for bit in (0, 1):
            metrics[bit::2] = np.minimum(self.metrics + np.where(hard != bit, cost, 0), METRIC_MAX)

        # Rank by metric, then candidate number
        order = np.argsort(metrics, kind="stable")[: min(self.list_size, 2 * paths)]
        parents = order // 2
        new_bits = (order % 2).astype(np.uint8)

        self.bits = self.bits[parents]
        self.bits[:, self.decided] = new_bits
        self.decided += 1
        self.metrics = metrics[order]
        self.renormalize(self.metrics[0])
        return new_bits.reshape(-1, 1), parents

    def node(self, llrs, start):
        """Decode one node; return its codeword per path and the parent of each path."""
        paths, size = llrs.shape
        identity = np.arange(paths)

        if self.rate0(start, size):
            if self.decided > 0:
                self.penalize(llrs)
            return np.zeros((paths, size), dtype=np.uint8), identity

        if size == 1:
            return self.decide(llrs[:, 0])

        half = size // 2
        upper = llrs[:, :half]
        lower = llrs[:, half:]

        # Left child, min-sum f
        magnitude = np.minimum(np.abs(upper), np.abs(lower))
        left_llrs = np.where((upper < 0) ^ (lower < 0), -magnitude, magnitude)
        left_code, left_parents = self.node(left_llrs, start)

        # Right child, g with the left partial sums
        upper = upper[left_parents]
        lower = lower[left_parents]
        right_llrs = saturate(np.where(left_code == 1, lower - upper, lower + upper))
        right_code, right_parents = self.node(right_llrs, start + half)

        left_code = left_code[right_parents]
        code = np.concatenate((left_code ^ right_code, right_code), axis=1)
        return code, left_parents[right_parents]


def scl_decode(channel_llrs, frozen, a, list_size=8):
    """CRC-aided SCL decoding of N channel LLRs with the frozen mask."""
    k = a + CRC_BITS
    frozen = np.asarray(frozen, dtype=bool)
    if int((~frozen).sum()) != k:
        raise ValueError("frozen mask does not leave K information positions")

    decoder = _ListDecoder(frozen, k, list_size)
    llrs = np.asarray(channel_llrs, dtype=np.int64).reshape(1, -1)
    decoder.node(llrs, 0)

    # Select the best path whose CRC remainder is zero
    metrics = [int(value) for value in decoder.metrics]
    paths = [[int(bit) for bit in row] for row in decoder.bits]
    passing = [index for index, bits in enumerate(paths) if crc24c_register(bits) == 0]
    candidates = passing if passing else list(range(len(paths)))
    chosen = min(candidates, key=lambda index: (metrics[index], index))
    return DecodeResult(payload=paths[chosen][:a], passed=bool(passing), path=chosen,
                        metrics=metrics, paths=paths)


def payload_to_int(bits):
    return sum(int(bit) << index for index, bit in enumerate(bits))


def int_to_payload(value, a):
    return [(value >> index) & 1 for index in range(a)]
