#!/usr/bin/env python3
"""Testbench case generator."""

import argparse
import copy
import pathlib
import sys
from dataclasses import dataclass

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import scid_block as block  # noqa: E402
import scid_model as code  # noqa: E402

LIST_SIZES = (4, 6, 8)

# Command codes of the testbench
OP_END = 0x00
OP_DESC = 0x01
OP_CODEWORD = 0x02
OP_WAIT_RESULTS = 0x03
OP_WAIT_CYCLES = 0x04
OP_WAIT_SENT = 0x05
OP_WAIT_CODEWORD = 0x06
OP_AXI_WRITE = 0x10
OP_AXI_READ = 0x11
OP_AXI_WAIT = 0x12
OP_WINDOW_PROBE = 0x13
OP_RES_READY = 0x20
OP_GAPS = 0x21
OP_AXI_READY = 0x22
OP_CORE_RESET = 0x30
OP_CORE_RELEASE = 0x31
OP_AXI_RESET = 0x32
OP_MEASURE = 0x40
OP_WATCHDOG = 0x41
OP_NOTE = 0x50

# Testbench memory depths
COMMAND_DEPTH = 4096
BEAT_DEPTH = 1 << 17
RESULT_DEPTH = 1024

ALWAYS = 256
SLOT_LEN_MAX = 0xFFFFF

# Flush timing in core_clk edges, measured with probes on the RTL. After
# a waiting AXI access the next command starts in a known axi_clk phase. A descriptor
# queued there with gap g is accepted at edge 2 + g, and a CTRL write queued an even
# number k of cycles later takes effect at edge k + 8. The idle tracker scans the
# table of that descriptor on edges 8 to 27 after its handshake and chooses at 28.
HANDSHAKE_EDGE = 2
FLUSH_EDGE = 8
SCAN_FIRST_EDGE = 8
SCAN_LAST_EDGE = 27
CHOICE_EDGE = 28

# Commit of a restart of an N = 64, A = 12 entry by E = 60, after its handshake
RESTART_COMMIT_EDGE = 448

# After a waiting write of SLOT_LEN = 0, ticks are applied on every edge from the
# one before the next command
FIRST_TICK_EDGE = 0

# Ticks across a decision, measured with a probe on the RTL. After the waiting write of
# SLOT_LEN = 0, ticks come on every edge from FIRST_TICK_EDGE - 1, one edge before they are
# applied. A descriptor queued next with gap 0 holds the table through
# DECISION_FROZEN_EDGES of those ticks, which wait, and a SLOT_LEN write queued k cycles
# later lets the last tick come at edge k + TICK_LAST_EDGE.
DECISION_FROZEN_EDGES = 30
TICK_LAST_EDGE = 10
DECISION_TICK_WAIT = 66
DECISION_TICK_MARGIN = 12

# Ticks on every edge through decisions close together, measured with a probe on the RTL.
# BACKLOG_DECISIONS jobs decoded alone and then an opener are queued behind a waiting write of
# SLOT_LEN = 1. A SLOT_LEN write queued BACKLOG_WRITE_WAIT cycles after the opener's last LLR beat
# lets the last tick come BACKLOG_COMMIT_LEAD edges before the opener's commit. The entry is read
# open, and again after BACKLOG_AGING more ticks, which leave it open only if no tick that came
# before the commit aged it; a drift of the stop by BACKLOG_TICK_MARGIN ticks either way keeps
# both reads.
BACKLOG_DECISIONS = 4
BACKLOG_WRITE_WAIT = 144
BACKLOG_COMMIT_LEAD = 11
BACKLOG_AGING = 40
BACKLOG_TICK_MARGIN = 12

CTRL_ENABLE = 0x1
CTRL_FLUSH = 0x2
CTRL_LENERR_PASS = 0x4

# Register bits that the interface defines
READ_MASKS = {
    block.ADDRESS_ID: 0xFFFFFFFF,
    block.ADDRESS_CTRL: 0x7,
    block.ADDRESS_RV_SEQ: 0xFF,
    block.ADDRESS_SLOT_LEN: 0xFFFFF,
    block.ADDRESS_STATUS: 0x1FFFFF,
    block.ADDRESS_DECODED: 0xFFFFFFFF,
    block.ADDRESS_CRC_FAIL: 0xFFFFFFFF,
    block.ADDRESS_RESTARTS: 0xFFFFFFFF,
    block.ADDRESS_EVICTIONS: 0xFFFFFFFF,
    block.ADDRESS_ERRORS: 0xFFFFFFFF,
    block.ADDRESS_SB_ENTRY: 0xF,
    block.ADDRESS_METAL_REV: 0xFFFFFFFF,
}
CORE_ADDRESSES = (block.ADDRESS_CTRL, block.ADDRESS_RV_SEQ, block.ADDRESS_SLOT_LEN, block.ADDRESS_STATUS,
                  block.ADDRESS_DECODED, block.ADDRESS_CRC_FAIL, block.ADDRESS_RESTARTS,
                  block.ADDRESS_EVICTIONS, block.ADDRESS_ERRORS)
COUNTERS = (block.ADDRESS_DECODED, block.ADDRESS_CRC_FAIL, block.ADDRESS_RESTARTS,
            block.ADDRESS_EVICTIONS, block.ADDRESS_ERRORS)

STATUS_FIELDS = {
    "passed": (0, 1), "count": (1, 3), "length_error": (4, 1), "desc_error": (5, 1),
    "restart": (6, 1), "entry_valid": (7, 1), "entry": (8, 4), "index": (12, 2), "rv": (14, 2),
}


class ScenarioError(Exception):
    pass


def window_address(word):
    return block.WINDOW_BASE + 4 * word


def descriptor(slot, subchannel, e, a, rv_pos=0, initial=False, resv1=(0, 0), resv2=(0, 0)):
    return block.Descriptor(slot=slot % block.SLOT_COUNT, subchannel=subchannel,
                            resv1_offset=resv1[0], resv1_subchannel=resv1[1],
                            resv2_offset=resv2[0], resv2_subchannel=resv2[1],
                            e=e, a=a, rv_pos=rv_pos, initial=initial)


def status_field(status, name):
    low, width = STATUS_FIELDS[name]
    return (status >> low) & ((1 << width) - 1)


class TransportBlock:
    """One SCI-2 payload, sent in one or more transmissions."""

    def __init__(self, case, a, rv_pos=None, random=None):
        random = random if random is not None else case.random
        self.a = a
        self.rv_pos = rv_pos if rv_pos is not None else int(random.integers(0, a - 1))
        self.payload = [int(bit) for bit in random.integers(0, 2, a)]

    def bits(self, rv):
        payload = list(self.payload)
        payload[self.rv_pos] = (rv >> 1) & 1
        payload[self.rv_pos + 1] = rv & 1
        return payload


@dataclass
class Pending:
    """A descriptor and its codeword, queued on the ports ahead of the model."""
    word: int
    beats: list
    first_beat: int
    jobs: dict = None


class Case:
    """Commands, LLR beats and expected results of one testbench run."""

    def __init__(self, name, seed, list_sizes):
        self.name = name
        self.random = np.random.default_rng(seed)
        self.list_sizes = list_sizes
        self.blocks = {size: block.Block(size) for size in list_sizes}
        self.commands = {size: [] for size in list_sizes}
        self.results = {size: [] for size in list_sizes}
        self.beats = []
        self.sent = 0

    @property
    def model(self):
        return self.blocks[self.list_sizes[-1]]

    def emit(self, op, a=0, b=0, c=0, by_size=None):
        for size in self.list_sizes:
            fields = by_size(size) if by_size else (a, b, c)
            self.commands[size].append((op, *fields))

    # Control of the run

    def note(self, text):
        print(f"  {self.name}: {text}")
        if len(text) > 12:
            raise ScenarioError(f"{self.name}: label {text!r} is longer than 12 characters")
        raw = text.encode("ascii").ljust(12, b"\0")
        value = int.from_bytes(raw, "big")
        self.emit(OP_NOTE, b=value >> 64, c=value & ((1 << 64) - 1))

    def watchdog(self, kilocycles):
        self.emit(OP_WATCHDOG, a=kilocycles)

    def wait_results(self, count=None):
        self.emit(OP_WAIT_RESULTS, a=self.sent if count is None else count)

    def wait_cycles(self, cycles):
        self.emit(OP_WAIT_CYCLES, a=cycles)

    def wait_sent(self):
        self.emit(OP_WAIT_SENT)

    def wait_codeword(self, count):
        self.emit(OP_WAIT_CODEWORD, a=count)

    def res_ready(self, chance):
        self.emit(OP_RES_READY, a=chance)

    def gaps(self, llr_chance, desc_chance):
        self.emit(OP_GAPS, a=llr_chance | desc_chance << 8)

    def axi_ready(self, chance):
        self.emit(OP_AXI_READY, a=chance)

    def measure_interval(self, first, last):
        self.emit(OP_MEASURE, a=1, b=first, c=last)

    def measure_latency(self, first, last):
        self.emit(OP_MEASURE, a=2, b=first, c=last)

    def end(self):
        self.emit(OP_END, b=self.sent)

    # Stimulus

    def channel(self, bits, amplitude=6.0, sigma=6.0):
        """6-bit LLRs of BPSK bits through Gaussian noise."""
        signs = 1.0 - 2.0 * np.asarray(bits, dtype=float)
        values = np.rint(amplitude * signs + sigma * self.random.normal(size=len(bits)))
        return [int(value) for value in np.clip(values, -32, 31)]

    def junk(self, count):
        return [int(value) for value in self.random.integers(-32, 32, count)]

    def make_beats(self, llrs, early=0, late=0):
        """Beats of eight LLRs, with junk in the lanes past E and in extra beats."""
        lanes = list(llrs) + self.junk(-len(llrs) % 8)
        beats = [lanes[start:start + 8] for start in range(0, len(lanes), 8)]
        if early:
            beats = beats[:max(1, len(beats) - early)]
        for _ in range(late):
            beats.append(self.junk(8))
        return beats

    def send(self, word, beats, gap=0, expect=None):
        """Queue a descriptor with its codeword, and take every model's result."""
        pending = self.offer(word, beats, gap)
        self.decide(pending)
        return self.conclude(pending, expect)

    def offer(self, word, beats, gap=0, codeword=True):
        """Queue a descriptor, and its codeword unless deliver() sends it later."""
        pending = Pending(word, beats, len(self.beats))
        for number, lanes in enumerate(beats):
            last = number == len(beats) - 1
            self.beats.append(block.pack_beat(lanes) | int(last) << 48)
        self.emit(OP_DESC, a=gap, c=word)
        if codeword:
            self.deliver(pending)
        return pending

    def deliver(self, pending):
        self.emit(OP_CODEWORD, a=len(pending.beats), b=pending.first_beat)

    def decide(self, pending, accepted_before_flush=False):
        """Start the job in every model, on its side of the last flush."""
        pending.jobs = {size: model.start(pending.word, accepted_before_flush)
                        for size, model in self.blocks.items()}

    def conclude(self, pending, expect=None):
        """Finish a decided job in every model and take its result."""
        statuses = {}
        crc_zero = {}
        for size, model in self.blocks.items():
            result = model.finish(pending.jobs[size], pending.beats)
            self.results[size].append((result.data, result.status))
            statuses[size] = result.status
            crc_zero[size] = int(result.decode is not None and result.decode.passed)
        self.sent += 1

        # Check that the scenario reaches the case it was written for, "crc" being the CRC check alone
        for name, value in (expect or {}).items():
            for size, status in statuses.items():
                seen = crc_zero[size] if name == "crc" else status_field(status, name)
                if seen != value:
                    raise ScenarioError(f"{self.name}: result {self.sent - 1} (L = {size}) has {name} "
                                        f"{seen}, the scenario expects {value}; status {status:04x}")
        return statuses[self.list_sizes[-1]]

    def transmission(self, tb, slot, subchannel, e, index=0, initial=False, resv1=(0, 0), resv2=(0, 0),
                     amplitude=6.0, sigma=6.0, llrs=None, early=0, late=0, rv=None, reserved=False):
        """Descriptor and beats of one transmission of a transport block, with the RV of its index."""
        if rv is None:
            rv = self.model.rv_of_index(index)
        if llrs is None:
            llrs = self.channel(code.sci2_encode(tb.bits(rv), e, tb.a), amplitude, sigma)
        word = descriptor(slot, subchannel, e, tb.a, tb.rv_pos, initial, resv1, resv2).to_int()
        word |= int(reserved) << 63
        return word, self.make_beats(llrs, early, late)

    def transmit(self, tb, slot, subchannel, e, gap=0, expect=None, **fields):
        """Send one transmission of a transport block."""
        word, beats = self.transmission(tb, slot, subchannel, e, **fields)
        return self.send(word, beats, gap, expect)

    def sync(self):
        """Wait for an AXI read, so that the next command starts in a known axi_clk phase."""
        self.read(block.ADDRESS_ID)

    def send_with_flush(self, word, beats, offset, value=CTRL_ENABLE | CTRL_FLUSH, commit=None, expect=None):
        """Send a descriptor to the idle block and write CTRL so that the flush takes effect
        offset edges after the handshake. commit: the edge of the job's commit, where known."""
        self.sync()

        # Wait an even number of cycles to stay in the axi_clk phase, and move the handshake instead
        ahead = offset + HANDSHAKE_EDGE - FLUSH_EDGE
        wait = max(ahead + ahead % 2, 0)
        pending = self.offer(word, beats, gap=wait - ahead)
        if wait:
            self.wait_cycles(wait)

        # Run the model in the order of handshake, choice, commit and flush
        after_commit = commit is not None and offset > commit
        if offset > CHOICE_EDGE:
            self.decide(pending)
        if after_commit:
            status = self.conclude(pending, expect)
        self.write(block.ADDRESS_CTRL, value, nowait=True)
        if offset <= CHOICE_EDGE:
            self.decide(pending, accepted_before_flush=offset >= 0)
        if not after_commit:
            status = self.conclude(pending, expect)
        return status

    # Registers

    def read_expectation(self, model, address):
        data, response = model.read_register(address)
        aligned = address & 0xFFC
        if response == block.SLVERR:
            in_reset = model.core_in_reset and (aligned in CORE_ADDRESSES or aligned >= block.WINDOW_BASE)
            return data, response, 0xFFFFFFFF if in_reset else 0
        if aligned >= block.WINDOW_BASE:
            return data, response, 0xFFFFFFFF
        return data, response, READ_MASKS[aligned]

    def read(self, address, nowait=False, mask=None, expect=None):
        def fields(size):
            data, response, default_mask = self.read_expectation(self.blocks[size], address)
            if expect is not None:
                data = expect
            flags = address | response << 16 | int(nowait) << 20
            if address == block.ADDRESS_ID:
                flags |= 1 << 23
            return flags, data, default_mask if mask is None else mask
        self.emit(OP_AXI_READ, by_size=fields)

    def read_either(self, address, before, after, first):
        """Window read during a combine pass: the buffer before or after the pass."""
        flags = address | 1 << 21 | int(first) << 22
        self.emit(OP_AXI_READ, a=flags, b=before, c=after << 32)

    def window_probe(self, word, before, after, nowait=False):
        """Read a window word until a read waits on the combine pass of the last codeword."""
        self.emit(OP_WINDOW_PROBE, a=word | int(nowait) << 8, b=before, c=after << 32 | self.sent)

    def write(self, address, value, strobe=0xF, order=0, nowait=False):
        responses = {size: model.write_register(address, value, strobe) for size, model in self.blocks.items()}
        response = responses[self.list_sizes[-1]]
        self.emit(OP_AXI_WRITE, a=address | strobe << 12 | response << 16 | order << 18 | int(nowait) << 20,
                  b=value)

    def read_counters(self):
        for address in COUNTERS:
            self.read(address)

    def tick(self, count):
        for model in self.blocks.values():
            model.tick(count)

    def idle_ticks(self, count, slot_length=64, spread=3):
        """Let about count slot ticks pass while idle, with a short slot."""
        for delta in (-spread, spread):
            trial = copy.deepcopy(self.model)
            trial.tick(count + delta)
            reference = copy.deepcopy(self.model)
            reference.tick(count)
            if trial.status_register() != reference.status_register():
                raise ScenarioError(f"{self.name}: entries differ between {count} and {count + delta} ticks")
        self.wait_results()
        self.write(block.ADDRESS_SLOT_LEN, slot_length)
        self.wait_cycles(count * max(slot_length, 1))
        self.write(block.ADDRESS_SLOT_LEN, SLOT_LEN_MAX)
        self.tick(count)

    def window(self, entry):
        return [self.model.read_window(entry, word) for word in range(block.WINDOW_WORDS)]

    # Resets

    def core_reset(self, hold=8):
        """Assert core_rst_n; every result from here on is counted after the reset."""
        self.emit(OP_CORE_RESET, a=hold, b=self.sent)
        for model in self.blocks.values():
            model.hold_core_reset(True)

    def core_release(self, offered=True, at_once=False):
        """Release core_rst_n; at_once ends a reset of hold 0 after one sampled edge."""
        self.emit(OP_CORE_RELEASE, a=int(offered) | int(at_once) << 1)
        for model in self.blocks.values():
            model.hold_core_reset(False)

    def axi_reset(self, hold=4, first_read=None):
        """Assert axi_rst_n alone for hold + 1 AXI cycles, or hold + 3 with first_read offered through it."""
        for model in self.blocks.values():
            model.reset_axi()
        self.emit(OP_AXI_RESET, a=hold | int(first_read is not None) << 23)
        if first_read is not None:
            first_read()

    # Output

    def write_files(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        if len(self.beats) > BEAT_DEPTH or self.sent > RESULT_DEPTH:
            raise ScenarioError(f"{self.name}: {len(self.beats)} beats and {self.sent} results exceed the testbench")
        header = f"// Generated by tests/gen_cases.py from the reference model, case {self.name}. Do not edit.\n"
        with open(folder / "beats.hex", "w") as handle:
            handle.write(header)
            for beat in self.beats:
                handle.write(f"{beat:013x}\n")
        for size in self.list_sizes:
            commands = self.commands[size]
            if len(commands) >= COMMAND_DEPTH:
                raise ScenarioError(f"{self.name}: {len(commands)} commands exceed the testbench")
            with open(folder / f"commands_l{size}.hex", "w") as handle:
                handle.write(header)
                for op, a, b, c in commands:
                    handle.write(f"{op:02x}{a:06x}{b:08x}{c:016x}\n")
            with open(folder / f"results_l{size}.hex", "w") as handle:
                handle.write(header)
                for data, status in self.results[size]:
                    handle.write(f"{1 << 80 | status << 64 | data:021x}\n")


# Code choices

def find_e(a, n, mode, not_multiple_of_8=True, low=None):
    """Smallest E (from low) with mother code length n and the given rate-matching mode."""
    k = a + code.CRC_BITS
    for e in range(low or k, 8193):
        if not_multiple_of_8 and e % 8 == 0:
            continue
        _, length, _, chosen = code.code_params(e, a)
        if length == n and chosen == mode:
            return e
    return None


def codes_of(n, mode, e_limit=None):
    """Every (A, E) with mother code length n and the given mode, E up to e_limit."""
    found = []
    for a in range(2, 65):
        for e in range(a + code.CRC_BITS, min(8192, e_limit or 2 * n) + 1):
            _, length, _, chosen = code.code_params(e, a)
            if length == n and chosen == mode:
                found.append((a, e))
    return found


def spread(items, count):
    """Up to count items picked evenly from a list."""
    if len(items) <= count:
        return list(items)
    return [items[round(index * (len(items) - 1) / (count - 1))] for index in range(count)]


SUBBLOCK_CODES = (
    (32, 26, 2), (32, 29, 2), (32, 27, 2), (32, 30, 2), (32, 28, 2), (32, 31, 2),
    (64, 33, 9), (64, 49, 3), (64, 41, 2), (64, 57, 2), (64, 45, 2), (64, 53, 2), (64, 37, 2), (64, 61, 3),
    (64, 60, 2), (64, 39, 2), (64, 43, 2), (64, 47, 2), (64, 51, 2), (64, 55, 2), (64, 35, 2), (64, 59, 2),
    (64, 62, 4),
    (128, 66, 41), (128, 98, 39), (128, 79, 55), (128, 115, 42), (128, 89, 15), (128, 106, 42), (128, 71, 47),
    (128, 106, 22), (128, 123, 30), (128, 73, 6), (128, 84, 13), (128, 75, 10), (128, 93, 17), (128, 110, 42),
    (128, 119, 42), (128, 99, 10), (128, 102, 21), (128, 124, 30), (128, 82, 12), (128, 86, 14), (128, 67, 43),
    (256, 131, 64), (256, 188, 59), (256, 156, 45), (256, 199, 64), (256, 202, 64), (256, 172, 52),
    (256, 129, 63), (256, 142, 58), (256, 165, 47), (256, 181, 56), (256, 145, 20), (256, 158, 47),
    (256, 135, 53), (256, 190, 60), (256, 197, 29),
    (512, 289, 64), (1024, 577, 62),
)


def difference_pairs(e, a, rv_pos, difference):
    """(bit, low bit) pairs where the difference vector has a one on an information position
    whose low bit is set: CRC bits 0 to 23, then the two RV bits as 24 and 25."""
    information = code.information_positions(code.frozen_mask(e, a))
    payload = [0] * a
    payload[rv_pos] = (difference >> 1) & 1
    payload[rv_pos + 1] = difference & 1
    ones = [(number, information[a + number]) for number, bit in enumerate(code.crc24c(payload)) if bit]
    ones += [(24 + number, information[rv_pos + number]) for number in range(2) if payload[rv_pos + number]]
    return {(number, low) for number, position in ones for low in range(3) if (position >> low) & 1}


# Runs

def case_workload(case):
    """Sustained N = 1,024, K = 88 codewords, the largest E among them."""
    a = 64
    case.watchdog(200)
    case.res_ready(ALWAYS)
    case.note("sustained")
    sizes = [8192, 8192, 8192, 4096, 8192, 8192, 8192, 8192, 8192, 2000, 8192, 4096]
    slot = 40
    for number in range(0, len(sizes), 3):
        tb = TransportBlock(case, a)
        subchannel = number // 3
        case.transmit(tb, slot, subchannel, sizes[number], index=0, initial=True,
                      resv1=(2, subchannel), resv2=(4, subchannel), amplitude=3, sigma=8)
        case.transmit(tb, slot + 2, subchannel, sizes[number + 1], index=1, resv1=(2, subchannel),
                      amplitude=3, sigma=8, expect={"count": 2})
        case.transmit(tb, slot + 4, subchannel, sizes[number + 2], index=2, amplitude=3, sigma=8,
                      expect={"count": 3})
        slot += 8
    case.measure_interval(2, case.sent - 1)
    case.wait_results()
    case.read(block.ADDRESS_STATUS)
    case.read(block.ADDRESS_DECODED)
    case.read(block.ADDRESS_CRC_FAIL)
    case.end()


def case_redecode(case):
    """Re-decodes with nothing else in the block, one at a time."""
    a = 64
    case.watchdog(200)
    case.res_ready(ALWAYS)
    first = case.sent
    for number, e in enumerate((600, 8192, 1100, 577, 3000)):
        tb = TransportBlock(case, a)
        case.note(f"E {e}")
        case.transmit(tb, 100 + 10 * number, number, e, index=0, initial=True, resv1=(3, number),
                      amplitude=4, sigma=6)
        case.wait_results()
        case.transmit(tb, 103 + 10 * number, number, e, index=1, amplitude=4, sigma=6,
                      expect={"count": 2})
        case.wait_results()
    case.measure_latency(first, case.sent - 1)
    case.end()


def case_combine(case):
    a = 40
    case.watchdog(300)
    case.res_ready(ALWAYS)

    # Two transmissions, the last reserving nothing (R1)
    case.note("R1 two")
    e = find_e(a, 256, code.MODE_PUNCTURE)
    tb = TransportBlock(case, a)
    case.transmit(tb, 10, 1, e, index=0, initial=True, resv1=(5, 2), amplitude=2, sigma=7,
                  expect={"count": 1, "entry_valid": 1, "entry": 0, "index": 0})
    case.transmit(tb, 15, 2, e, index=1, amplitude=2, sigma=7,
                  expect={"count": 2, "entry_valid": 1, "entry": 0, "index": 1})
    case.wait_results()
    case.read(block.ADDRESS_STATUS)

    # Three transmissions (R1)
    case.note("R1 three")
    e = find_e(a, 512, code.MODE_REPEAT)
    tb = TransportBlock(case, a)
    case.transmit(tb, 20, 3, e, index=0, initial=True, resv1=(4, 3), resv2=(8, 4), amplitude=2, sigma=8,
                  expect={"count": 1, "entry": 0})
    case.transmit(tb, 24, 3, e, index=1, resv1=(4, 4), amplitude=2, sigma=8, expect={"count": 2, "index": 1})
    case.transmit(tb, 28, 4, e, index=2, amplitude=2, sigma=8, expect={"count": 3, "index": 2, "rv": 3})
    case.wait_results()
    case.read(block.ADDRESS_STATUS)

    # First transmission missed: later ones are decoded alone (R2)
    case.note("R2 no first")
    e = find_e(a, 128, code.MODE_SHORTEN)
    tb = TransportBlock(case, a)
    case.transmit(tb, 34, 5, e, index=1, resv1=(4, 6), expect={"count": 1, "entry_valid": 0, "index": 0})
    case.transmit(tb, 38, 6, e, index=2, expect={"count": 1, "entry_valid": 0})

    # Second transmission missed: the third combines at index 2 (R2)
    case.note("R2 no second")
    tb = TransportBlock(case, a)
    case.transmit(tb, 40, 7, e, index=0, initial=True, resv1=(3, 7), resv2=(6, 8), amplitude=2, sigma=7)
    case.transmit(tb, 46, 8, e, index=2, amplitude=2, sigma=7, expect={"count": 2, "index": 2, "rv": 3})

    # E changes above N and combines, below N and restarts (R3)
    case.note("R3 E above N")
    tb = TransportBlock(case, a)
    e_first = find_e(a, 512, code.MODE_REPEAT, low=600)
    e_second = find_e(a, 512, code.MODE_REPEAT, low=e_first + 100)
    case.transmit(tb, 50, 9, e_first, index=0, initial=True, resv1=(2, 9), amplitude=2, sigma=8)
    case.transmit(tb, 52, 9, e_second, index=1, amplitude=2, sigma=8, expect={"count": 2, "restart": 0})
    case.note("R3 E below N")
    tb = TransportBlock(case, a)
    e_first = find_e(a, 512, code.MODE_PUNCTURE)
    e_second = find_e(a, 512, code.MODE_PUNCTURE, low=e_first + 20)
    case.transmit(tb, 60, 10, e_first, index=0, initial=True, resv1=(2, 10), resv2=(4, 10))
    case.transmit(tb, 62, 10, e_second, index=1, resv1=(2, 10), expect={"count": 1, "restart": 1})
    case.transmit(tb, 64, 10, e_second, index=2, expect={"count": 2, "restart": 0})

    # E = N and E just above N fall in different powers of two and still combine
    case.note("E octaves")
    slot = 170
    for n in (64, 128, 256, 512, 1024):
        pairs = {}
        for width, length in codes_of(n, code.MODE_REPEAT, e_limit=n + 64):
            pairs.setdefault(width, []).append(length)
        width = next(width for width, lengths in sorted(pairs.items()) if n in lengths and len(lengths) > 1)
        above = next(length for length in pairs[width] if length > n)
        tb = TransportBlock(case, width)
        case.transmit(tb, slot, 20, n, index=0, initial=True, resv1=(2, 20), resv2=(4, 20), amplitude=2, sigma=7)
        case.transmit(tb, slot + 2, 20, above, index=1, resv1=(2, 20), amplitude=2, sigma=7,
                      expect={"count": 2, "restart": 0})
        case.transmit(tb, slot + 4, 20, n, index=2, amplitude=2, sigma=7, expect={"count": 3, "restart": 0})
        slot += 8

    # A differs: restart
    case.note("A differs")
    tb = TransportBlock(case, a, rv_pos=4)
    other = TransportBlock(case, 30, rv_pos=4)
    case.transmit(tb, 70, 11, 300, index=0, initial=True, resv1=(2, 11))
    case.transmit(other, 72, 11, 300, index=1, expect={"count": 1, "restart": 1, "entry_valid": 1})
    case.wait_results()
    case.read(block.ADDRESS_RESTARTS)

    # LLRs of -32 repeated eight times, combined with a flip (R4)
    case.note("R4 -32 x8")
    tb = TransportBlock(case, 8, rv_pos=2)
    e = 2048
    if code.code_params(e, 8)[1] != 256:
        raise ScenarioError("R4 case needs N = 256")
    case.transmit(tb, 80, 12, e, index=0, initial=True, resv1=(1, 12), llrs=[-32] * e)
    case.transmit(tb, 81, 12, e, index=1, llrs=[-32] * e, expect={"count": 2, "rv": 2})

    # A long chain: count stops at 7 and index at 3
    case.note("count to 7")
    tb = TransportBlock(case, 12, rv_pos=3)
    e = 72
    for number in range(10):
        last = number == 9
        expect = {"count": min(number + 1, 7), "index": min(number, 3)}
        case.transmit(tb, 90 + number, 13, e, index=min(number, 3), initial=number == 0,
                      resv1=(0, 0) if last else (1, 13), amplitude=1, sigma=8, expect=expect)

    # Puncturing, shortening and repetition chains at small N
    case.note("modes")
    for n, mode, slot in ((32, code.MODE_SHORTEN, 110), (64, code.MODE_PUNCTURE, 120),
                          (128, code.MODE_REPEAT, 130), (1024, code.MODE_PUNCTURE, 140)):
        a_small = 2 if n == 64 else (6 if n == 32 else 20)
        if n == 1024:
            a_small = 64
        e = find_e(a_small, n, mode) or find_e(a_small, n, mode, not_multiple_of_8=False)
        tb = TransportBlock(case, a_small, rv_pos=0)
        case.transmit(tb, slot, 14, e, index=0, initial=True, resv1=(2, 15), amplitude=1, sigma=6)
        case.transmit(tb, slot + 2, 15, e, index=1, amplitude=1, sigma=6, expect={"count": 2})

    # Combining disabled leaves the tracker as it was
    case.note("CTRL off")
    tb = TransportBlock(case, a)
    e = find_e(a, 256, code.MODE_PUNCTURE)
    case.transmit(tb, 150, 16, e, index=0, initial=True, resv1=(2, 16), resv2=(4, 16))
    case.wait_results()
    case.write(block.ADDRESS_CTRL, 0)
    case.transmit(tb, 152, 16, e, index=1, resv1=(2, 16), expect={"count": 1, "entry_valid": 0})
    case.transmit(TransportBlock(case, a), 153, 18, e, index=0, initial=True, resv1=(4, 18),
                  expect={"count": 1, "entry_valid": 0})
    case.wait_results()
    case.read(block.ADDRESS_STATUS)
    case.write(block.ADDRESS_CTRL, 1)
    case.transmit(tb, 154, 16, e, index=2, expect={"count": 2, "index": 2})

    # Only the second reservation field is set
    case.note("resv2 only")
    tb = TransportBlock(case, a)
    case.transmit(tb, 160, 17, e, index=0, initial=True, resv2=(3, 19), expect={"entry_valid": 1})
    case.transmit(tb, 163, 19, e, index=1, expect={"count": 2, "index": 1})

    case.wait_results()
    case.read(block.ADDRESS_STATUS)
    case.read_counters()
    case.end()


def case_rates(case):
    """Every N with repetition, puncturing and shortening, E mostly not a multiple of 8."""
    case.watchdog(300)
    case.res_ready(ALWAYS)
    choices = []
    for log2n in range(5, 11):
        n = 1 << log2n
        for mode in (code.MODE_REPEAT, code.MODE_PUNCTURE, code.MODE_SHORTEN):
            for a in (2, 7, 13, 24, 40, 64):
                e = find_e(a, n, mode) or find_e(a, n, mode, not_multiple_of_8=False)
                if e is not None:
                    choices.append((n, mode, a, e))
                    break
    choices.append((1024, code.MODE_REPEAT, 64, 8191))
    choices.append((1024, code.MODE_REPEAT, 64, 8192))
    choices.append((256, code.MODE_REPEAT, 8, 8189))
    names = {code.MODE_REPEAT: "rep", code.MODE_PUNCTURE: "punc", code.MODE_SHORTEN: "short"}
    for number, (n, mode, a, e) in enumerate(choices):
        if code.code_params(e, a)[1] != n or code.code_params(e, a)[3] != mode:
            raise ScenarioError(f"rates: E {e} A {a} does not give N {n}")
        case.note(f"E{e} {names[mode]}")
        tb = TransportBlock(case, a)
        case.transmit(tb, number, number % 32, e, amplitude=3, sigma=6, expect={"count": 1},
                      reserved=number % 2 == 1)

    # Spread of puncturing and shortening lengths, each job with another N or E than the last
    case.note("E sweep")
    slot = 100
    for n in (32, 64, 128, 256, 512):
        for mode in (code.MODE_PUNCTURE, code.MODE_SHORTEN):
            choices = [(a, e) for a, e in codes_of(n, mode) if e % 8]
            for a, e in spread(sorted(choices, key=lambda pair: (pair[1], pair[0])), 4):
                case.transmit(TransportBlock(case, a), slot, slot % 32, e, amplitude=8, sigma=5)
                slot += 1

    # Codes (N, E, A) picked by a search over the model so that a wrong interleaved
    # sub-block for any one coded sub-block, in any one of the four positions that
    # the frozen-set unit takes per cycle, changes at least one of their frozen sets
    case.note("subblocks")
    for n, e, a in SUBBLOCK_CODES:
        if code.code_params(e, a)[1] != n:
            raise ScenarioError(f"rates: E {e} A {a} does not give N {n}")
        case.transmit(TransportBlock(case, a), slot, slot % 32, e, amplitude=8, sigma=5)
        slot += 1
    case.wait_results()
    case.read(block.ADDRESS_DECODED)
    case.read(block.ADDRESS_CRC_FAIL)
    case.end()


def length_error_codeword(case, slot, subchannel, a, e, early=0, late=0, **fields):
    """Descriptor and beats of a codeword that ends early or late and still decodes with a zero CRC."""
    return case.transmission(TransportBlock(case, a), slot, subchannel, e, early=early, late=late,
                             amplitude=8, sigma=3, **fields)


def case_errors(case):
    case.watchdog(300)
    case.res_ready(ALWAYS)

    # An entry to keep across the illegal descriptors
    case.note("open entry")
    keep = TransportBlock(case, 20, rv_pos=5)
    keep_e = find_e(20, 128, code.MODE_PUNCTURE)
    case.transmit(keep, 300, 4, keep_e, index=0, initial=True, resv1=(10, 4), resv2=(20, 4),
                  expect={"entry": 0})

    # Illegal descriptors take their codeword and change nothing
    case.note("illegal")
    illegal = [
        descriptor(305, 1, 200, 0),
        descriptor(306, 1, 200, 65),
        descriptor(307, 1, 8000, 127, rv_pos=3),
        descriptor(308, 1, 43, 20, rv_pos=2),
        descriptor(309, 1, 8193, 20, rv_pos=2),
        descriptor(310, 1, 16383, 64, rv_pos=2),
        descriptor(311, 1, 300, 5, rv_pos=4),
        descriptor(312, 1, 300, 30, rv_pos=63),
        descriptor(313, 2, 300, 1, rv_pos=0, initial=True, resv1=(5, 2)),
        descriptor(310, 4, 100, 20, rv_pos=19, resv1=(10, 4)),
        descriptor(300, 4, 4, 40, rv_pos=2, initial=True, resv1=(3, 9)),
    ]

    # E of 8 or less, whose code length would come from the smallest powers of two
    illegal += [descriptor(314, 1, e, 64, rv_pos=2) for e in (0, 1, 2, 3, 5, 6, 7, 8)]
    for number, word in enumerate(illegal):
        beats = case.make_beats(case.junk(8 * (1 + number * 3)))
        case.send(word.to_int(), beats, expect={"desc_error": 1, "count": 0, "entry_valid": 0})
    case.wait_results()
    case.read(block.ADDRESS_STATUS)

    # The entry still combines
    case.transmit(keep, 310, 4, keep_e, index=1, resv1=(10, 4), expect={"count": 2, "entry": 0})

    # Early and late llr_last on codewords decoded alone (R7)
    case.note("early last")
    tb = TransportBlock(case, 30)
    e = find_e(30, 512, code.MODE_REPEAT)
    case.transmit(tb, 400, 6, e, early=1, expect={"length_error": 1, "count": 1})
    case.transmit(tb, 401, 6, e, early=1000, expect={"length_error": 1})
    case.transmit(tb, 402, 6, e, expect={"length_error": 0})
    case.note("late last")
    case.transmit(tb, 403, 6, e, late=1, expect={"length_error": 1})
    case.transmit(tb, 404, 6, e, late=7, expect={"length_error": 1})
    case.transmit(tb, 405, 6, e, expect={"length_error": 0})

    # Length error on a first transmission: no entry opens (S2)
    case.note("S2 first")
    tb = TransportBlock(case, 30)
    e = find_e(30, 256, code.MODE_PUNCTURE)
    case.transmit(tb, 500, 7, e, index=0, initial=True, resv1=(2, 7), early=2,
                  expect={"length_error": 1, "entry_valid": 0})
    case.wait_results()
    case.read(block.ADDRESS_STATUS)
    case.transmit(tb, 502, 7, e, index=1, expect={"count": 1, "entry_valid": 0})

    # Length error on a second transmission: the third combines with the first (S2)
    case.note("S2 second")
    tb = TransportBlock(case, 30)
    case.transmit(tb, 510, 8, e, index=0, initial=True, resv1=(2, 8), resv2=(4, 8), expect={"count": 1})
    case.transmit(tb, 512, 8, e, index=1, resv1=(2, 8), late=3, expect={"length_error": 1, "entry_valid": 0})
    case.transmit(tb, 514, 8, e, index=2, expect={"count": 2, "index": 2})
    case.wait_results()
    case.read(block.ADDRESS_STATUS)

    # Length error on a matched transmission whose entry would restart
    case.note("S2 restart")
    tb = TransportBlock(case, 30)
    case.transmit(tb, 520, 9, e, index=0, initial=True, resv1=(2, 9), resv2=(4, 9))
    other_e = find_e(30, 256, code.MODE_PUNCTURE, low=e + 10)
    case.transmit(tb, 522, 9, other_e, index=1, resv1=(2, 9), early=1, expect={"length_error": 1})
    case.transmit(tb, 524, 9, e, index=2, expect={"count": 2, "restart": 0})

    # Back-to-back short and long codewords with errors
    case.note("mixed")
    for number in range(6):
        tb = TransportBlock(case, 16)
        e = find_e(16, 64 << (number % 3), code.MODE_SHORTEN) or 100
        case.transmit(tb, 600 + number, 10, e, early=number % 2, late=(number + 1) % 2 * (number % 3))

    case.wait_results()
    case.read(block.ADDRESS_STATUS)
    case.read_counters()
    errors_length_pass(case)
    case.end()


def errors_length_pass(case):
    """Length errors with a zero CRC, with CTRL bit 2 clear and set."""
    repeat_e = find_e(30, 512, code.MODE_REPEAT)
    shorten_e = find_e(30, 128, code.MODE_SHORTEN)
    puncture_e = find_e(30, 256, code.MODE_PUNCTURE)
    slot = 700
    for value in (CTRL_ENABLE, CTRL_ENABLE | CTRL_LENERR_PASS):
        passed = int(bool(value & CTRL_LENERR_PASS))
        error = {"length_error": 1, "crc": 1, "passed": passed, "count": 1, "entry_valid": 0}
        case.note(f"lenerr b2 {passed}")
        case.write(block.ADDRESS_CTRL, value)
        case.read(block.ADDRESS_CTRL)

        # Codewords that end early
        case.send(*length_error_codeword(case, slot, 11, 30, repeat_e, early=1), expect=error)
        case.send(*length_error_codeword(case, slot + 1, 11, 30, shorten_e, early=1), expect=error)
        case.send(*length_error_codeword(case, slot + 2, 11, 30, puncture_e, early=2), expect=error)

        # Codewords that end late
        case.send(*length_error_codeword(case, slot + 3, 12, 30, repeat_e, late=1), expect=error)
        case.send(*length_error_codeword(case, slot + 4, 12, 30, shorten_e, late=4), expect=error)

        # No length error, a CRC that fails, and an illegal descriptor
        case.send(*length_error_codeword(case, slot + 5, 13, 30, shorten_e),
                  expect={"length_error": 0, "crc": 1, "passed": 1})
        case.transmit(TransportBlock(case, 30), slot + 6, 13, shorten_e, early=1, amplitude=0, sigma=31,
                      expect={"length_error": 1, "crc": 0, "passed": 0})
        case.send(descriptor(slot + 7, 13, 20, 30).to_int(), case.make_beats(case.junk(24), early=1),
                  expect={"desc_error": 1, "passed": 0})

        # A retransmission with a length error leaves its entry, which then combines
        tb = TransportBlock(case, 30)
        case.transmit(tb, slot + 8, 14, puncture_e, index=0, initial=True, resv1=(2, 14), resv2=(4, 14),
                      amplitude=8, sigma=3, expect={"entry_valid": 1, "passed": 1})
        case.transmit(tb, slot + 10, 14, puncture_e, index=1, resv1=(2, 14), early=1, amplitude=8, sigma=3,
                      expect=error)
        case.transmit(tb, slot + 12, 14, puncture_e, index=2, amplitude=8, sigma=3,
                      expect={"entry_valid": 1, "count": 2, "index": 2, "passed": 1})

        case.wait_results()
        case.read(block.ADDRESS_CRC_FAIL)
        case.read(block.ADDRESS_DECODED)
        case.read(block.ADDRESS_ERRORS)
        case.read(block.ADDRESS_STATUS)
        slot += 20
    case.write(block.ADDRESS_CTRL, CTRL_ENABLE)
    case.read(block.ADDRESS_CTRL)


def case_tracker(case):
    case.watchdog(400)
    case.res_ready(ALWAYS)
    a = 12
    e = 72

    def tb():
        return TransportBlock(case, a, rv_pos=3)

    # An initial transmission on another entry's reservation is not combined (S1)
    case.note("S1")
    first = tb()
    second = tb()
    case.transmit(first, 10, 3, e, index=0, initial=True, resv1=(4, 3), resv2=(8, 3), expect={"entry": 0})
    case.transmit(second, 14, 3, e, index=0, initial=True, resv1=(5, 7),
                  expect={"entry": 1, "count": 1, "index": 0})
    case.transmit(first, 14, 3, e, index=1, resv1=(4, 3), expect={"entry": 0, "count": 2, "index": 1})
    case.transmit(second, 19, 7, e, index=1, expect={"entry": 1, "count": 2})
    case.transmit(first, 18, 3, e, index=2, expect={"entry": 0, "count": 3})
    case.wait_results()
    case.read(block.ADDRESS_STATUS)

    # Two entries hit: narrowed by their remaining reservations (S4)
    case.note("S4")
    third = tb()
    fourth = tb()
    case.transmit(third, 100, 1, e, index=0, initial=True, resv1=(10, 5), resv2=(20, 6), expect={"entry": 0})
    case.transmit(fourth, 105, 2, e, index=0, initial=True, resv1=(5, 5), resv2=(9, 9), expect={"entry": 1})
    stranger = tb()
    case.transmit(stranger, 110, 5, e, index=1, resv1=(15, 3), expect={"entry_valid": 0, "count": 1})
    case.transmit(stranger, 110, 5, e, index=1, expect={"entry_valid": 0, "count": 1})
    case.transmit(third, 110, 5, e, index=1, resv1=(10, 6), expect={"entry": 0, "count": 2})
    case.transmit(fourth, 110, 5, e, index=1, resv1=(4, 9), expect={"entry": 1, "count": 2})
    case.transmit(third, 120, 6, e, index=2, expect={"entry": 0, "count": 3})
    case.transmit(fourth, 114, 9, e, index=2, expect={"entry": 1, "count": 3})

    # Remaining reservations that differ only by subchannel
    case.note("S4 subch")
    fifth = tb()
    sixth = tb()
    case.transmit(fifth, 300, 1, e, index=0, initial=True, resv1=(5, 10), resv2=(9, 7), expect={"entry": 0})
    case.transmit(sixth, 301, 2, e, index=0, initial=True, resv1=(4, 10), resv2=(8, 8), expect={"entry": 1})
    case.transmit(tb(), 305, 10, e, index=1, resv1=(4, 9), expect={"entry_valid": 0})
    case.transmit(sixth, 305, 10, e, index=1, resv1=(4, 8), expect={"entry": 1, "count": 2})
    case.transmit(fifth, 305, 10, e, index=1, resv1=(4, 7), expect={"entry": 0, "count": 2})
    case.transmit(fifth, 309, 7, e, index=2, expect={"entry": 0, "count": 3})
    case.transmit(sixth, 309, 8, e, index=2, expect={"entry": 1, "count": 3})

    # Two own reservations never equal one remaining reservation
    case.note("S4 two")
    seventh = tb()
    eighth = tb()
    case.transmit(seventh, 320, 3, e, index=0, initial=True, resv1=(4, 11), resv2=(8, 12), expect={"entry": 0})
    case.transmit(eighth, 321, 4, e, index=0, initial=True, resv1=(3, 11), resv2=(6, 13), expect={"entry": 1})
    case.transmit(tb(), 324, 11, e, index=1, resv1=(4, 12), resv2=(6, 14), expect={"entry_valid": 0})
    case.transmit(tb(), 324, 11, e, index=1, resv1=(6, 14), resv2=(4, 12), expect={"entry_valid": 0})
    case.transmit(seventh, 324, 11, e, index=1, resv1=(4, 12), expect={"entry": 0, "count": 2})
    case.transmit(eighth, 324, 11, e, index=1, resv1=(3, 13), expect={"entry": 1, "count": 2})
    case.transmit(seventh, 328, 12, e, index=2, expect={"entry": 0, "count": 3})
    case.transmit(eighth, 327, 13, e, index=2, expect={"entry": 1, "count": 3})
    case.wait_results()
    case.read(block.ADDRESS_STATUS)

    # Equal remaining reservations: decoded alone, both entries kept
    twin_a = tb()
    twin_b = tb()
    case.transmit(twin_a, 200, 1, e, index=0, initial=True, resv1=(2, 4), expect={"entry": 0})
    case.transmit(twin_b, 201, 2, e, index=0, initial=True, resv1=(1, 4), expect={"entry": 1})
    case.transmit(twin_a, 202, 4, e, index=1, expect={"entry_valid": 0})
    case.wait_results()
    case.read(block.ADDRESS_STATUS)

    # Fill the table
    case.note("R5 fill")
    due_new = None
    due_old = None
    filled = {}
    for number in range(2, 16):
        opener = tb()
        if number == 5:
            # Due in slot 500, and its other reservation is the furthest from it
            resv = ((30, 5), (20, 6))
            slot = 470
            due_new = opener
        elif number == 9:
            resv = ((30, 9), (29, 10))
            slot = 480
            due_old = opener
        else:
            resv = ((10 + number, number), (0, 0))
            slot = 480 + number
        case.transmit(opener, slot, number, e, index=0, initial=True, resv1=resv[0], resv2=resv[1],
                      expect={"entry": number})
        filled[number] = (opener, slot, resv)
    case.wait_results()
    case.read(block.ADDRESS_STATUS)

    # New TB before the due retransmission in one slot (R5)
    case.note("R5 new first")
    newcomer = tb()
    case.transmit(newcomer, 500, 20, e, index=0, initial=True, resv1=(31, 20), expect={"entry": 4})
    case.transmit(due_new, 500, 5, e, index=1, resv1=(5, 6), expect={"entry": 5, "count": 2})

    # Due retransmission before the new TB (R5)
    case.note("R5 due first")
    case.transmit(due_old, 510, 9, e, index=1, resv1=(1, 10), expect={"entry": 9, "count": 2})
    case.transmit(tb(), 510, 21, e, index=0, initial=True, resv1=(30, 21), expect={"entry": 8})
    case.wait_results()
    case.read(block.ADDRESS_STATUS)
    case.read(block.ADDRESS_EVICTIONS)

    # Entries age on slot ticks: short timers expire, long ones stay
    case.note("expiry")
    case.idle_ticks(40)
    case.read(block.ADDRESS_STATUS)
    case.read(block.ADDRESS_SLOT_LEN)
    case.transmit(twin_a, 202, 4, e, index=1, expect={"entry_valid": 0})
    case.transmit(newcomer, 531, 20, e, index=1, expect={"entry": 4, "count": 2})

    # Entry left open past the slot wrap is not matched (R8)
    case.note("R8 wrap")
    wrapped = tb()
    case.transmit(wrapped, 1023, 31, e, index=0, initial=True, resv1=(7, 11), expect={"entry_valid": 1})
    case.transmit(wrapped, 6, 11, e, index=1, resv1=(10, 11), expect={"count": 2})
    stale = tb()
    case.transmit(stale, 1018, 12, e, index=0, initial=True, resv1=(12, 12), expect={"entry_valid": 1})
    case.idle_ticks(80)
    case.read(block.ADDRESS_STATUS)
    case.transmit(stale, 6, 12, e, index=1, expect={"entry_valid": 0})
    case.transmit(wrapped, 16, 11, e, index=2, expect={"entry_valid": 0})

    # Every entry due in the slot: the new TB is decoded alone
    case.note("all due")
    openers = []
    for number in range(16):
        opener = tb()
        case.transmit(opener, 880 + number, number, e, index=0, initial=True, resv1=(20 - number, number),
                      expect={"entry": number})
        openers.append(opener)
    case.transmit(tb(), 900, 30, e, index=0, initial=True, resv1=(5, 30), expect={"entry_valid": 0})
    case.transmit(openers[3], 900, 3, e, index=1, expect={"entry": 3, "count": 2})
    case.wait_results()
    case.read(block.ADDRESS_STATUS)

    # A slot length of 0 ticks every cycle
    case.note("slot len 0")
    case.idle_ticks(400, slot_length=0, spread=0)
    case.read(block.ADDRESS_STATUS)

    # Equal distances evict the lowest entry
    case.note("R5 tie")
    for number in range(16):
        offset = 19 if number in (6, 11) else number + 1
        case.transmit(tb(), 780, number, e, index=0, initial=True, resv1=(offset, number),
                      expect={"entry": number})
    case.transmit(tb(), 800, 20, e, index=0, initial=True, resv1=(5, 20), expect={"entry": 6})
    case.transmit(tb(), 800, 21, e, index=0, initial=True, resv1=(5, 21), expect={"entry": 11})
    case.wait_results()
    case.read(block.ADDRESS_STATUS)
    case.read_counters()
    tracker_flush(case, tb, e)
    tracker_decision_ticks(case, tb, e)
    tracker_tick_backlog(case, tb, e)
    case.end()


def tracker_flush(case, tb, e):
    """Flush against the boundary in descriptor order."""
    case.watchdog(400)
    alone = {"entry_valid": 0, "count": 1, "index": 0}

    def open_entries(count, slot, subchannel=0):
        openers = []
        for number in range(count):
            opener = tb()
            case.transmit(opener, slot + number, subchannel + number, e, index=0, initial=True,
                          resv1=(2, subchannel + number), resv2=(4, subchannel + number),
                          expect={"entry": number})
            openers.append(opener)
        case.wait_results()
        return openers

    def flush(value=CTRL_ENABLE | CTRL_FLUSH):
        case.write(block.ADDRESS_CTRL, value)
        case.read(block.ADDRESS_STATUS)

    # A full table is freed and nothing is counted
    case.note("flush full")
    flush()
    case.read_counters()

    # Four descriptors queued behind a decided job whose codeword is held back (F1)
    case.note("F1 queued")
    held = open_entries(2, 600)[0]
    decided = case.offer(*case.transmission(held, 602, 0, e, index=1, resv1=(2, 0)), codeword=False)
    case.decide(decided)
    openers = [tb() for _ in range(4)]
    queued = [case.offer(*case.transmission(opener, 610 + number, 8 + number, e, index=0, initial=True,
                                            resv1=(3, 8 + number)), codeword=False)
              for number, opener in enumerate(openers)]
    case.wait_sent()
    case.wait_cycles(100)
    case.read(block.ADDRESS_STATUS, mask=0xFFFF)
    case.write(block.ADDRESS_CTRL, CTRL_ENABLE | CTRL_FLUSH)
    case.read(block.ADDRESS_STATUS, mask=0xFFFF)
    for pending in [decided] + queued:
        case.deliver(pending)
    case.conclude(decided, expect={"entry": 0, "count": 2, "index": 1})
    for pending in queued:
        case.decide(pending, accepted_before_flush=True)
        case.conclude(pending, expect=alone)
    case.wait_results()
    case.read(block.ADDRESS_STATUS)
    case.transmit(openers[0], 613, 8, e, index=1, expect=alone)
    case.transmit(held, 604, 0, e, index=2, expect=alone)

    # Handshake at the edge of the flush counts before it, one edge later after it (F1)
    case.note("F1 same edge")
    open_entries(2, 620)
    opener = tb()
    case.send_with_flush(*case.transmission(opener, 625, 4, e, index=0, initial=True, resv1=(2, 4)), 0,
                         expect=alone)
    case.wait_results()
    case.transmit(opener, 627, 4, e, index=1, expect=alone)
    case.note("F1 next edge")
    open_entries(2, 630)
    opener = tb()
    case.send_with_flush(*case.transmission(opener, 635, 4, e, index=0, initial=True, resv1=(2, 4)), -1,
                         expect={"entry": 0})
    case.wait_results()
    case.transmit(opener, 637, 4, e, index=1, expect={"entry": 0, "count": 2})

    # Flush on the first scan cycle, while entry 0 is fetched (F2)
    case.note("F2 scan 1st")
    first = open_entries(2, 640)[0]
    case.send_with_flush(*case.transmission(first, 642, 0, e, index=1, resv1=(2, 0)), SCAN_FIRST_EDGE,
                         expect=alone)
    case.wait_results()
    case.read(block.ADDRESS_STATUS)

    # Flush on the last scan cycle, every entry read and entry 9 hit (F2)
    case.note("F2 scan last")
    ninth = open_entries(10, 650)[9]
    case.send_with_flush(*case.transmission(ninth, 661, 9, e, index=1, resv1=(2, 9)), SCAN_LAST_EDGE,
                         expect=alone)
    case.wait_results()
    case.read(block.ADDRESS_STATUS)
    case.transmit(ninth, 663, 9, e, index=2, expect=alone)

    # Flush at the edge of the choice, where a full table would evict (F2)
    case.note("F2 choice")
    open_entries(16, 670)
    case.send_with_flush(*case.transmission(tb(), 700, 20, e, index=0, initial=True, resv1=(3, 20)),
                         CHOICE_EDGE, expect=alone)
    case.wait_results()
    case.read(block.ADDRESS_STATUS)
    case.read(block.ADDRESS_EVICTIONS)

    # Flush one edge after the choice: the eviction stands, its update and count are dropped
    case.note("F2 decided")
    open_entries(16, 710)
    newcomer = tb()
    case.send_with_flush(*case.transmission(newcomer, 740, 20, e, index=0, initial=True, resv1=(3, 20)),
                         CHOICE_EDGE + 1, expect={"entry_valid": 1, "count": 1})
    case.wait_results()
    case.read(block.ADDRESS_STATUS)
    case.read(block.ADDRESS_EVICTIONS)
    case.transmit(newcomer, 743, 20, e, index=1, expect=alone)

    # Flush while a combine waits for its commit, with the window on another entry
    case.note("commit pend")
    openers = open_entries(4, 750)
    case.write(block.ADDRESS_SB_ENTRY, 3)
    for word in range(16):
        case.read(window_address(word))
    case.send_with_flush(*case.transmission(openers[0], 752, 0, e, index=1, resv1=(2, 0)), 200,
                         expect={"entry": 0, "count": 2, "index": 1})
    case.wait_results()
    case.read(block.ADDRESS_STATUS)
    case.transmit(openers[0], 754, 0, e, index=2, expect=alone)

    # Soft buffers keep their contents: entry 3 as before, entry 0 as the dropped combine left it
    case.note("window")
    case.read(block.ADDRESS_SB_ENTRY)
    for word in range(16):
        case.read(window_address(word))
    case.write(block.ADDRESS_SB_ENTRY, 0)
    for word in range(16):
        case.read(window_address(word))
    later = tb()
    case.transmit(later, 760, 5, e, index=0, initial=True, resv1=(2, 5), expect={"entry": 0})
    case.wait_results()
    for word in range(16):
        case.read(window_address(word))
    case.transmit(later, 762, 5, e, index=1, expect={"entry": 0, "count": 2})

    # Flush one edge before, at and one edge after the commit of a restart
    for offset in (-1, 0, 1):
        case.note(f"commit {offset:+d}")
        opener = open_entries(1, 770 + 4 * offset)[0]
        case.send_with_flush(*case.transmission(opener, 772 + 4 * offset, 0, 60, index=1, resv1=(2, 0)),
                             RESTART_COMMIT_EDGE + offset, commit=RESTART_COMMIT_EDGE,
                             expect={"entry": 0, "restart": 1, "count": 1})
        case.wait_results()
        case.read(block.ADDRESS_STATUS)
        case.read(block.ADDRESS_RESTARTS)
        case.transmit(opener, 774 + 4 * offset, 0, e, index=2, expect=alone)

    # Flush at the edge where a tick expires entry 0 and ages entries 1 and 2
    case.note("tick edge")
    expiring = tb()
    case.transmit(expiring, 800, 0, e, index=0, initial=True, resv1=(1, 0), expect={"entry": 0})
    lasting = [tb(), tb()]
    for number, opener in enumerate(lasting):
        case.transmit(opener, 800, 1 + number, e, index=0, initial=True, resv1=(31, 1 + number),
                      expect={"entry": 1 + number})
    case.wait_results()
    timer = 1 + block.EXPIRY_SLOTS
    wait = FIRST_TICK_EDGE + timer - 1 - FLUSH_EDGE
    if wait % 2:
        raise ScenarioError("tracker: the flush must be written an even number of cycles after the slot length")
    case.sync()
    case.write(block.ADDRESS_SLOT_LEN, 0)
    case.tick(timer - 1)
    case.wait_cycles(wait)
    case.write(block.ADDRESS_CTRL, CTRL_ENABLE | CTRL_FLUSH, nowait=True)
    case.write(block.ADDRESS_SLOT_LEN, SLOT_LEN_MAX)
    case.read(block.ADDRESS_STATUS)
    case.transmit(lasting[0], 831, 1, e, index=1, expect=alone)

    # Flush with combining disabled
    case.note("CTRL 2")
    openers = open_entries(2, 840)
    flush(CTRL_FLUSH)
    case.read(block.ADDRESS_CTRL)
    case.transmit(openers[0], 842, 0, e, index=1, resv1=(2, 0), expect=alone)
    case.write(block.ADDRESS_CTRL, CTRL_ENABLE)
    case.transmit(openers[1], 843, 1, e, index=1, expect=alone)
    case.wait_results()
    case.read(block.ADDRESS_STATUS)

    # Flush during a core reset answers SLVERR and changes nothing
    case.note("core reset")
    open_entries(1, 850)
    case.core_reset(hold=8)
    case.write(block.ADDRESS_CTRL, CTRL_FLUSH)
    case.read(block.ADDRESS_STATUS)
    opener = tb()
    case.transmit(opener, 860, 3, e, index=0, initial=True, resv1=(2, 3), expect={"entry": 0})
    case.core_release()
    case.read(block.ADDRESS_CTRL)
    case.transmit(opener, 862, 3, e, index=1, expect={"entry": 0, "count": 2})
    case.wait_results()
    case.read(block.ADDRESS_STATUS)
    case.read_counters()


def tracker_decision_ticks(case, tb, e):
    """Slot ticks that come while a decision reads the table wait, and every one of them is applied."""
    case.watchdog(100)
    alone = {"entry_valid": 0, "count": 1, "index": 0}

    # Open an entry with the longest timer, then let ticks come on every edge across the
    # decision of a job decoded alone, and stop them before the timer runs out unless the
    # ticks that waited through the decision are applied too
    case.note("scan ticks")
    aging = tb()
    offset = 31
    case.transmit(aging, 900, 4, e, index=0, initial=True, resv1=(offset, 4), expect={"entry": 0})
    case.wait_results()
    case.read(block.ADDRESS_STATUS)
    case.write(block.ADDRESS_SLOT_LEN, 0)
    alone_job = case.offer(*case.transmission(tb(), 905, 9, e, index=0, initial=True))
    case.wait_cycles(DECISION_TICK_WAIT)
    case.write(block.ADDRESS_SLOT_LEN, SLOT_LEN_MAX)
    ticks = DECISION_TICK_WAIT + TICK_LAST_EDGE - (FIRST_TICK_EDGE - 1) + 1

    # With a margin on both sides, all the ticks free the entry and those outside the decision do not
    for count, freed in ((ticks - DECISION_TICK_MARGIN, True),
                         (ticks - DECISION_FROZEN_EDGES + DECISION_TICK_MARGIN, False)):
        trial = copy.deepcopy(case.model)
        trial.tick(count)
        if trial.entries[0].open == freed:
            raise ScenarioError(f"tracker: {count} ticks {'leave the entry open' if freed else 'free the entry'}")

    case.decide(alone_job)
    case.conclude(alone_job, expect=alone)
    case.tick(ticks)
    case.wait_results()
    case.read(block.ADDRESS_STATUS)
    case.transmit(aging, 900 + offset, 4, e, index=1, expect=alone)
    case.wait_results()
    case.read(block.ADDRESS_STATUS)


def tracker_tick_backlog(case, tb, e):
    """Ticks that wait through decisions close together are applied, and no tick is lost."""
    case.watchdog(100)
    alone = {"entry_valid": 0, "count": 1, "index": 0}

    # From an empty table, let ticks come on every edge through the decisions of jobs decoded
    # alone, queued back to back, and of an opener, and stop them shortly before its commit.
    # Each decision holds the table through 30 ticks. Ticks that came before the commit age
    # no entry, so the opener's entry keeps its whole timer for the slow ticks that follow.
    case.note("tick backlog")
    case.write(block.ADDRESS_CTRL, CTRL_ENABLE | CTRL_FLUSH)
    case.write(block.ADDRESS_SLOT_LEN, 1)
    for number in range(BACKLOG_DECISIONS):
        case.transmit(tb(), 940 + number, 2, e, index=0, expect=alone)
    opener = tb()
    offset = 31
    opening = case.offer(*case.transmission(opener, 940 + BACKLOG_DECISIONS, 1, e, index=0, initial=True,
                                            resv1=(offset, 1)))
    case.wait_codeword(case.sent + 1)
    case.wait_cycles(BACKLOG_WRITE_WAIT)
    case.write(block.ADDRESS_SLOT_LEN, SLOT_LEN_MAX, nowait=True)
    case.decide(opening)
    case.conclude(opening, expect={"entry": 0})
    timer = case.model.entries[0].timer

    # Up to the margin of ticks after the commit, if the stop drifts past it, leaves both reads as they are
    for late in (0, BACKLOG_TICK_MARGIN):
        trial = copy.deepcopy(case.model)
        trial.tick(late + BACKLOG_AGING)
        if not trial.entries[0].open:
            raise ScenarioError(f"tracker: {late} ticks after the commit and {BACKLOG_AGING} more free the entry")
    # A tracker that applies the ticks of the earlier decisions to the entry, up to 63, leaves it at most
    # the lead and the margin, which the aging ticks, three fewer at worst, must use up
    if BACKLOG_COMMIT_LEAD + BACKLOG_TICK_MARGIN > BACKLOG_AGING - 3 or timer <= BACKLOG_AGING:
        raise ScenarioError("tracker: the aging ticks do not tell a tracker that loses ticks from one that does not")
    case.wait_results()
    case.read(block.ADDRESS_STATUS)
    case.idle_ticks(BACKLOG_AGING)
    case.read(block.ADDRESS_STATUS)
    case.idle_ticks(timer - BACKLOG_AGING + BACKLOG_TICK_MARGIN)
    case.read(block.ADDRESS_STATUS)
    case.transmit(opener, 940 + BACKLOG_DECISIONS + offset, 1, e, index=1, expect=alone)
    case.wait_results()
    case.read(block.ADDRESS_STATUS)


def case_backpressure(case):
    case.watchdog(400)
    case.axi_ready(ALWAYS)

    # Random result ready and producer gaps
    case.note("random ready")
    case.res_ready(80)
    case.gaps(64, 96)
    slot = 0
    for number in range(8):
        a = (16, 40, 64, 24)[number % 4]
        n = (64, 256, 1024, 128)[number % 4]
        e = find_e(a, n, (code.MODE_PUNCTURE, code.MODE_REPEAT)[number % 2]) or find_e(a, n, code.MODE_SHORTEN)
        tb = TransportBlock(case, a)
        case.transmit(tb, slot, number, e, index=0, initial=True, resv1=(1, number), amplitude=2, sigma=7)
        case.transmit(tb, slot + 1, number, e, index=1, amplitude=2, sigma=7, expect={"count": 2})
        slot += 2
    case.wait_results()

    # Long stall: the pipeline fills and stops, then drains in order
    case.note("stall")
    case.res_ready(0)
    case.gaps(0, 0)
    first = case.sent
    for number in range(12):
        tb = TransportBlock(case, 20)
        e = find_e(20, 128, code.MODE_PUNCTURE)
        case.transmit(tb, 100 + number, number, e, amplitude=3, sigma=6)
    case.wait_cycles(12000)
    case.read(block.ADDRESS_STATUS, mask=0x1D0000, expect=4 << 18 | 1 << 16)
    case.res_ready(ALWAYS)
    case.wait_results(first + 1)
    case.res_ready(30)
    case.wait_results()

    # Ready held low for a while between every result
    case.note("slow ready")
    case.res_ready(8)
    for number in range(4):
        tb = TransportBlock(case, 64)
        case.transmit(tb, 200 + number, number, 1100, amplitude=3, sigma=6)
    case.wait_results()
    case.res_ready(ALWAYS)
    case.read(block.ADDRESS_DECODED)
    backpressure_length_pass(case)
    case.end()


# A lone codeword of N = 1,024 and E = 8,192 gives its result 1,516 cycles after its last
# beat on the RTL, so a CTRL write queued 400 cycles after that beat lands in
# its decode, about 1,100 cycles before the path scan ends
DECODE_WRITE_WAIT = 400


def backpressure_length_pass(case):
    """CTRL bit 2 written while length-error results wait at the port and while one is decoded."""
    case.gaps(0, 0)
    short_e = find_e(20, 128, code.MODE_PUNCTURE)
    error = {"length_error": 1, "crc": 1}
    settings = ((CTRL_ENABLE, CTRL_ENABLE | CTRL_LENERR_PASS), (CTRL_ENABLE | CTRL_LENERR_PASS, CTRL_ENABLE))
    slot = 300
    for before, after in settings:
        old = int(bool(before & CTRL_LENERR_PASS))
        new = int(bool(after & CTRL_LENERR_PASS))

        # One result on the port, one in the held slot, and the write in the decode of a fourth
        case.note(f"b2 held {old}{new}")
        case.write(block.ADDRESS_CTRL, before)
        case.res_ready(0)
        case.send(*length_error_codeword(case, slot, 6, 20, short_e, early=1), expect=dict(error, passed=old))
        case.send(*length_error_codeword(case, slot + 1, 6, 20, short_e, late=1), expect=dict(error, passed=old))

        # The third is formed while the port and the held slot are full, about 1,900
        # cycles before the write, so it keeps the pass of its scan end
        case.send(*length_error_codeword(case, slot + 2, 6, 20, short_e, late=2), expect=dict(error, passed=old))
        decoding = case.offer(*length_error_codeword(case, slot + 4, 6, 64, 8192, early=2))
        case.decide(decoding)
        case.wait_codeword(case.sent + 1)
        case.wait_cycles(DECODE_WRITE_WAIT)
        case.write(block.ADDRESS_CTRL, after)
        case.read(block.ADDRESS_CTRL)
        case.wait_cycles(3000)
        case.res_ready(ALWAYS)
        case.conclude(decoding, expect=dict(error, passed=new))
        case.wait_results()
        case.read(block.ADDRESS_CRC_FAIL)

        # The write lands while the job is decoded
        case.note(f"b2 decode {old}{new}")
        case.write(block.ADDRESS_CTRL, before)
        decoding = case.offer(*length_error_codeword(case, slot + 3, 7, 64, 8192, early=2))
        case.decide(decoding)
        case.wait_codeword(case.sent + 1)
        case.wait_cycles(DECODE_WRITE_WAIT)
        case.write(block.ADDRESS_CTRL, after)
        case.conclude(decoding, expect=dict(error, passed=new))
        case.wait_results()
        case.read(block.ADDRESS_CRC_FAIL)
        case.read(block.ADDRESS_ERRORS)
        slot += 10
    case.write(block.ADDRESS_CTRL, CTRL_ENABLE)
    case.read(block.ADDRESS_CTRL)


def combine_into_entry(case, tb, slot, subchannel, e, entry):
    """Open an entry with one transmission and return it for a later combine."""
    case.transmit(tb, slot, subchannel, e, index=0, initial=True, resv1=(2, subchannel), resv2=(4, subchannel),
                  amplitude=3, sigma=6, expect={"entry": entry})


def case_axi(case):
    case.watchdog(400)
    case.res_ready(ALWAYS)
    case.axi_ready(ALWAYS)

    # Reset values
    case.note("reset values")
    for address in (block.ADDRESS_ID, block.ADDRESS_CTRL, block.ADDRESS_RV_SEQ, block.ADDRESS_SLOT_LEN,
                    block.ADDRESS_STATUS, block.ADDRESS_SB_ENTRY, block.ADDRESS_METAL_REV):
        case.read(address)
    case.read_counters()

    # Writes with byte strobes and in every channel order
    case.note("strobes")
    case.axi_ready(100)
    case.write(block.ADDRESS_RV_SEQ, 0xFFFFFF1B, strobe=0x1)
    case.read(block.ADDRESS_RV_SEQ)
    case.write(block.ADDRESS_RV_SEQ, 0x000000E4, strobe=0xE, order=1)
    case.read(block.ADDRESS_RV_SEQ)
    case.write(block.ADDRESS_SLOT_LEN, 0x00ABCDEF, strobe=0x4, order=2)
    case.read(block.ADDRESS_SLOT_LEN)
    case.write(block.ADDRESS_SLOT_LEN, 0x12345678, strobe=0x3)
    case.read(block.ADDRESS_SLOT_LEN)
    case.write(block.ADDRESS_SLOT_LEN, block.SLOT_LEN_RESET, order=1)
    case.write(block.ADDRESS_CTRL, 0xFFFFFFFE, order=2)
    case.read(block.ADDRESS_CTRL)
    case.write(block.ADDRESS_CTRL | 0x2, 0x00000001, strobe=0x1)
    case.read(block.ADDRESS_CTRL | 0x1)
    case.write(block.ADDRESS_SB_ENTRY, 0xFFFFFFF7)
    case.read(block.ADDRESS_SB_ENTRY)
    case.write(block.ADDRESS_RV_SEQ, 0xFFFFFFFF, strobe=0x0)
    case.read(block.ADDRESS_RV_SEQ)
    case.write(block.ADDRESS_RV_SEQ, block.RV_SEQ_RESET)

    # Error responses, with no effect
    case.note("SLVERR")
    for address in (0x028, 0x03C, 0x048, 0x100, 0x7FC, 0xC00, 0xFFC):
        case.read(address)
        case.write(address, 0xFFFFFFFF)
    case.write(block.ADDRESS_METAL_REV, 0xFFFFFFFF)
    case.read(block.ADDRESS_METAL_REV)
    for address in (block.ADDRESS_ID, block.ADDRESS_STATUS, block.ADDRESS_DECODED, block.ADDRESS_ERRORS,
                    window_address(0), window_address(255)):
        case.write(address, 0x00000000, order=1)
        if address < block.WINDOW_BASE:
            case.read(address)
    case.read(block.ADDRESS_ID)

    # A write and a read waiting together: the write goes first
    case.note("write, read")
    case.axi_ready(ALWAYS)
    case.write(block.ADDRESS_SB_ENTRY, 0x3, nowait=True)
    case.read(block.ADDRESS_SB_ENTRY)
    case.write(block.ADDRESS_CTRL, 0x0, nowait=True)
    case.read(block.ADDRESS_CTRL)
    case.write(block.ADDRESS_CTRL, 0x1, nowait=True)
    case.read(block.ADDRESS_CTRL)
    axi_length_pass_bit(case)

    # Fill entries 0 (macro 0), 1 (macro 0) and 2 (macro 1)
    case.note("fill entries")
    a = 64
    e = 8192
    blocks = [TransportBlock(case, a) for _ in range(3)]
    for entry, tb in enumerate(blocks):
        combine_into_entry(case, tb, 10 + entry, entry, e, entry)
    case.wait_results()

    # Window contents after the copy
    case.note("window copy")
    case.axi_ready(120)
    case.write(block.ADDRESS_SB_ENTRY, 0)
    for word in (0, 1, 2, 3, 127, 128, 200, 254, 255):
        case.read(window_address(word))
    case.write(block.ADDRESS_SB_ENTRY, 2)
    for word in (0, 77, 255):
        case.read(window_address(word))
    case.axi_ready(ALWAYS)

    # Window reads of the combining entry wait for its pass
    case.note("read in pass")
    case.write(block.ADDRESS_SB_ENTRY, 0)
    before = case.window(0)
    case.transmit(blocks[0], 12, 0, e, index=1, resv1=(2, 0), amplitude=3, sigma=6, expect={"count": 2})
    after = case.window(0)
    case.window_probe(255, before[255], after[255])
    words = [0, 255, 1, 254, 2, 253, 128, 127, 3, 252, 100, 20]
    for number, word in enumerate(words):
        case.read_either(window_address(word), before[word], after[word], number == 0)
    case.wait_results()
    for word in (0, 5, 64, 127, 128, 255):
        case.read(window_address(word))

    # The other entry of the macro waits too, and keeps its data
    case.note("same macro")
    case.write(block.ADDRESS_SB_ENTRY, 1)
    entry_one = case.window(1)
    case.transmit(blocks[0], 14, 0, e, index=2, amplitude=3, sigma=6, expect={"count": 3})
    case.window_probe(7, entry_one[7], entry_one[7])
    for word in (0, 255, 7, 128):
        case.read(window_address(word))

    # Another macro is read during the pass
    case.note("other macro")
    case.write(block.ADDRESS_SB_ENTRY, 2)
    case.transmit(blocks[1], 13, 1, e, index=1, resv1=(2, 1), amplitude=3, sigma=6, expect={"count": 2})
    case.wait_codeword(case.sent)
    for word in (1, 254, 3, 200):
        case.read(window_address(word))
    case.wait_results()
    case.write(block.ADDRESS_SB_ENTRY, 1)
    for word in (0, 128, 255):
        case.read(window_address(word))

    case.wait_results()
    case.read(block.ADDRESS_STATUS)
    case.read_counters()
    case.end()


def axi_length_pass_bit(case):
    """CTRL bit 2 beside bits 0 and 1, with and without byte 0 strobed, and in flush writes."""
    def write_and_read(value, reads, strobe=0xF, order=0):
        case.write(block.ADDRESS_CTRL, value, strobe=strobe, order=order)
        if case.model.read_register(block.ADDRESS_CTRL) != (reads, block.OKAY):
            raise ScenarioError(f"axi: CTRL written {value:x} with strobe {strobe:x} should read {reads:x}")
        case.read(block.ADDRESS_CTRL)

    case.note("CTRL bit 2")
    for value in (0x4, 0x5, 0x7, 0x6, 0x0):
        write_and_read(value, value & 0x5)

    # Writes without byte 0 leave bits 2 to 0 as they were
    write_and_read(0xFFFFFF05, 0x0, strobe=0xE)
    write_and_read(0xFFFFFF05, 0x5, strobe=0x1, order=1)
    write_and_read(0x00000000, 0x5, strobe=0xE, order=2)
    write_and_read(0x00000000, 0x5, strobe=0x0)

    # Flush writes with bit 2 clear and set
    write_and_read(CTRL_ENABLE | CTRL_FLUSH, CTRL_ENABLE)
    write_and_read(CTRL_ENABLE | CTRL_FLUSH | CTRL_LENERR_PASS, CTRL_ENABLE | CTRL_LENERR_PASS)
    write_and_read(CTRL_FLUSH, 0x0)
    write_and_read(CTRL_FLUSH | CTRL_LENERR_PASS, CTRL_LENERR_PASS, order=2)

    # A write and a read waiting together, then the reset value back
    case.write(block.ADDRESS_CTRL, 0x5, nowait=True)
    case.read(block.ADDRESS_CTRL)
    case.write(block.ADDRESS_CTRL, CTRL_ENABLE, nowait=True)
    case.read(block.ADDRESS_CTRL)


def case_core_reset(case):
    case.watchdog(400)
    case.res_ready(ALWAYS)
    case.axi_ready(ALWAYS)
    a = 64

    # Non-default registers, to see them return to reset
    case.write(block.ADDRESS_RV_SEQ, 0x1B)
    case.write(block.ADDRESS_SLOT_LEN, 1000)
    case.write(block.ADDRESS_SB_ENTRY, 5)

    # Traffic with open entries
    case.note("traffic")
    e = find_e(a, 1024, code.MODE_REPEAT, low=8000)
    early = [TransportBlock(case, a) for _ in range(3)]
    for number, tb in enumerate(early):
        case.transmit(tb, 20 + number, number, e, index=0, initial=True, resv1=(10, number), amplitude=3, sigma=6)
    for number in range(3):
        case.transmit(TransportBlock(case, a), 30 + number, 8, e, amplitude=3, sigma=6)

    # Reset in the middle of a codeword, with traffic offered at its edge (R6, R7)
    case.wait_results(2)
    case.wait_codeword(4)
    case.wait_cycles(300)
    case.note("core reset")
    case.core_reset(hold=6)
    case.read(block.ADDRESS_CTRL)
    case.read(window_address(3))
    case.read(block.ADDRESS_ID)
    case.read(block.ADDRESS_METAL_REV)
    case.read(block.ADDRESS_SB_ENTRY)
    case.write(block.ADDRESS_CTRL, 0)
    case.write(block.ADDRESS_SB_ENTRY, 6)
    case.read(block.ADDRESS_DECODED)

    # Producers restart with a descriptor offered through the release
    restart_tb = TransportBlock(case, a)
    case.transmit(restart_tb, 40, 3, e, index=0, initial=True, resv1=(3, 3), amplitude=3, sigma=6,
                  expect={"entry": 0, "count": 1})
    case.core_release()
    case.read(block.ADDRESS_CTRL)
    case.read(block.ADDRESS_RV_SEQ)
    case.read(block.ADDRESS_SLOT_LEN)
    case.read(block.ADDRESS_SB_ENTRY)
    case.read(block.ADDRESS_METAL_REV)

    # Entries from before the reset are gone
    case.note("after reset")
    case.transmit(early[0], 30, 0, e, index=1, expect={"entry_valid": 0, "count": 1})
    case.transmit(restart_tb, 43, 3, e, index=1, expect={"entry": 0, "count": 2})
    case.wait_results()
    case.read(block.ADDRESS_STATUS)
    case.read_counters()

    # Second reset while results are held back
    case.note("reset held")
    case.res_ready(0)
    for number in range(4):
        case.transmit(TransportBlock(case, 20), 60 + number, 4, find_e(20, 128, code.MODE_PUNCTURE))
    case.wait_cycles(3000)
    case.core_reset(hold=20)
    case.res_ready(ALWAYS)
    tb = TransportBlock(case, 20)
    e_small = find_e(20, 128, code.MODE_PUNCTURE)
    case.transmit(tb, 70, 4, e_small, index=0, initial=True, resv1=(1, 4))
    case.core_release()
    case.transmit(tb, 71, 4, e_small, index=1, expect={"entry": 0, "count": 2})
    case.wait_results()
    case.read(block.ADDRESS_DECODED)
    core_reset_length_pass(case)
    core_reset_one_cycle(case)
    case.end()


def core_reset_length_pass(case):
    """CTRL bit 2 across a core reset, with accesses in the first cycle after the release."""
    e = find_e(20, 128, code.MODE_PUNCTURE)
    error = {"length_error": 1, "crc": 1}

    # Bit 2 set ahead of the reset
    case.note("b2 reset")
    case.write(block.ADDRESS_CTRL, CTRL_ENABLE | CTRL_LENERR_PASS)
    case.read(block.ADDRESS_CTRL)
    case.send(*length_error_codeword(case, 80, 5, 20, e, early=1), expect=dict(error, passed=1))
    case.wait_results()

    # Reset to 0 by the core reset, and no write takes effect in it
    case.core_reset(hold=6)
    case.read(block.ADDRESS_CTRL)
    case.write(block.ADDRESS_CTRL, CTRL_ENABLE | CTRL_LENERR_PASS)
    case.read(block.ADDRESS_METAL_REV)
    case.send(*length_error_codeword(case, 81, 5, 20, e, late=2), expect=dict(error, passed=0))
    case.core_release()
    case.read(block.ADDRESS_CTRL)
    case.read(block.ADDRESS_METAL_REV)
    case.wait_results()
    case.read(block.ADDRESS_CRC_FAIL)
    case.read(block.ADDRESS_ERRORS)

    # Bit 2 written in the first cycle after the release, long before the offered job's result
    case.note("b2 release")
    case.core_reset(hold=6)
    offered = case.offer(*length_error_codeword(case, 82, 5, 20, e, early=1))
    case.decide(offered)
    case.core_release()
    case.write(block.ADDRESS_CTRL, CTRL_ENABLE | CTRL_LENERR_PASS, nowait=True)
    case.read(block.ADDRESS_CTRL)
    case.conclude(offered, expect=dict(error, passed=1))
    case.wait_results()
    case.read(block.ADDRESS_CRC_FAIL)
    case.read(block.ADDRESS_DECODED)
    case.read(block.ADDRESS_ERRORS)
    case.write(block.ADDRESS_CTRL, CTRL_ENABLE)


# A codeword queued on the idle block after a waiting AXI read has its first beat
# taken 37 edges later on the RTL, and N = 1,024 takes its first 128 beats one a
# cycle, so this wait puts the reset at about beat 80
MID_CODEWORD_WAIT = 116


def core_reset_one_cycle(case):
    """Core resets that one edge samples, with results held back and in mid-codeword."""
    a = 64
    e = 3000
    if code.code_params(e, a)[1:4:2] != (1024, code.MODE_REPEAT):
        raise ScenarioError("core_reset: the mid-codeword step needs N = 1,024 with repetition")

    # Reset while the first beats are taken one a cycle, the next codeword offered at once
    case.note("1-cycle beat")
    case.sync()
    case.transmit(TransportBlock(case, a), 20, 6, e, amplitude=3, sigma=6)
    case.wait_cycles(MID_CODEWORD_WAIT)
    case.core_reset(hold=0)
    word, beats = case.transmission(TransportBlock(case, a), 21, 6, e, amplitude=3, sigma=6)
    following = case.offer(word, beats, gap=300)
    case.core_release(offered=False, at_once=True)
    case.decide(following)
    case.conclude(following, expect={"count": 1, "entry_valid": 0})
    case.wait_results()
    case.read(block.ADDRESS_DECODED)
    case.read(block.ADDRESS_ERRORS)

    # One result on the port, one in the held slot and one in the output unit
    case.note("1-cycle held")
    case.res_ready(0)
    dropped = []
    for slot in range(3):
        case.transmit(TransportBlock(case, 8, rv_pos=4), slot, 6, 200, expect={"count": 1, "entry_valid": 0})
        dropped.append({size: results[-1] for size, results in case.results.items()})
    case.wait_cycles(8000)

    # Raise res_ready with the reset, so that it is high from the first edge after it
    case.res_ready(ALWAYS)
    case.core_reset(hold=0)
    case.core_release(offered=False, at_once=True)
    case.transmit(TransportBlock(case, 8, rv_pos=4), 3, 6, 200, expect={"count": 1})
    for size, results in case.results.items():
        if any(results[-1] == old[size] for old in dropped):
            raise ScenarioError("core_reset: the first result after the reset equals a dropped one")
    case.wait_results()
    case.read(block.ADDRESS_DECODED)


def case_axi_reset(case):
    case.watchdog(400)
    case.res_ready(ALWAYS)
    case.axi_ready(ALWAYS)
    a = 64
    e = 8192

    # Non-default RV sequence ahead of the traffic (R9)
    case.note("RV sequence")
    case.write(block.ADDRESS_RV_SEQ, 0x1B)
    case.write(block.ADDRESS_SLOT_LEN, 4000)
    case.write(block.ADDRESS_SB_ENTRY, 0)

    tb = TransportBlock(case, a)
    other = TransportBlock(case, a)
    case.transmit(tb, 10, 0, e, index=0, initial=True, resv1=(2, 0), resv2=(4, 0), amplitude=3, sigma=6,
                  expect={"entry": 0, "rv": 3})
    case.transmit(other, 11, 1, e, index=0, initial=True, resv1=(2, 1), amplitude=3, sigma=6,
                  expect={"entry": 1, "rv": 3})
    case.wait_results()

    # AXI reset with a window read waiting on the combine pass (S5)
    case.note("in pass")
    before = case.window(0)
    case.transmit(tb, 12, 0, e, index=1, resv1=(2, 0), amplitude=3, sigma=6, expect={"count": 2, "rv": 2})
    after = case.window(0)
    case.window_probe(5, before[5], after[5], nowait=True)

    def first_read():
        case.read_either(window_address(200), before[200], after[200], True)

    if before[5] in (before[200], after[200]) or after[5] in (before[200], after[200]):
        raise ScenarioError("axi_reset: stale and fresh window words must differ")
    case.axi_reset(hold=4, first_read=first_read)
    case.read(block.ADDRESS_RV_SEQ)
    case.read(block.ADDRESS_SLOT_LEN)
    case.read(block.ADDRESS_CTRL)
    case.read(block.ADDRESS_SB_ENTRY)
    case.wait_results()
    case.read(window_address(5))

    # Decoding goes on with the non-default sequence (R9)
    case.note("after reset")
    case.transmit(tb, 14, 0, e, index=2, amplitude=3, sigma=6, expect={"count": 3, "rv": 1})
    case.transmit(other, 13, 1, e, index=1, amplitude=3, sigma=6, expect={"count": 2, "rv": 2})
    case.transmit(TransportBlock(case, 20), 15, 9, 300, amplitude=3, sigma=6,
                  expect={"count": 1, "entry_valid": 0, "index": 0, "rv": 3})

    # AXI reset in mid-traffic with a write offered at its edge (R6)
    case.wait_codeword(case.sent - 1)
    case.note("in write")
    case.write(block.ADDRESS_SB_ENTRY, 9, nowait=True)
    case.axi_reset(hold=6, first_read=lambda: case.read(block.ADDRESS_SB_ENTRY))
    case.read(block.ADDRESS_RV_SEQ)
    case.read(block.ADDRESS_ID)
    case.wait_results()

    # Third reset while idle, then an entry from before it still combines
    case.note("idle reset")
    case.transmit(other, 30, 2, 4000, index=0, initial=True, resv1=(3, 2), amplitude=3, sigma=6,
                  expect={"entry": 0, "rv": 3})
    case.wait_results()
    case.axi_reset(hold=2, first_read=lambda: case.read(block.ADDRESS_CTRL))
    case.transmit(other, 33, 2, 4000, index=1, amplitude=3, sigma=6, expect={"entry": 0, "count": 2, "rv": 2})
    case.wait_results()
    case.read(block.ADDRESS_STATUS)
    case.read_counters()
    axi_reset_length_pass(case)
    axi_reset_one_cycle(case)
    case.end()


def axi_reset_length_pass(case):
    """CTRL bit 2 across AXI resets in mid-traffic, with accesses in the first cycle after each."""
    a = 64
    e = 8192
    error = {"length_error": 1, "crc": 1}

    # Reset with one length-error job decoding and one behind it
    case.note("b2 in flight")
    case.write(block.ADDRESS_CTRL, CTRL_ENABLE | CTRL_LENERR_PASS)
    case.send(*length_error_codeword(case, 40, 3, a, e, early=2), expect=dict(error, passed=1))
    case.send(*length_error_codeword(case, 41, 3, a, e, late=1), expect=dict(error, passed=1))
    case.wait_codeword(case.sent - 1)
    case.axi_reset(hold=4, first_read=lambda: case.read(block.ADDRESS_CTRL))
    case.read(block.ADDRESS_SB_ENTRY)
    case.wait_results()
    case.read(block.ADDRESS_CTRL)
    case.read(block.ADDRESS_CRC_FAIL)
    case.read(block.ADDRESS_DECODED)
    case.read(block.ADDRESS_ERRORS)

    # Bit 2 cleared in the first cycle after a reset, while both jobs are still far from their results
    case.note("b2 cleared")
    decoding = case.offer(*length_error_codeword(case, 42, 3, a, e, early=1))
    case.decide(decoding)
    behind = case.offer(*length_error_codeword(case, 43, 3, a, e, late=2))
    case.wait_codeword(case.sent + 1)
    case.axi_reset(hold=4)
    case.write(block.ADDRESS_CTRL, CTRL_ENABLE, nowait=True)
    case.read(block.ADDRESS_CTRL)
    case.conclude(decoding, expect=dict(error, passed=0))
    case.decide(behind)
    case.conclude(behind, expect=dict(error, passed=0))
    case.wait_results()
    case.read(block.ADDRESS_CRC_FAIL)

    # Bit 2 set in the first cycle after a reset of the idle block
    case.note("b2 set idle")
    case.axi_reset(hold=2)
    case.write(block.ADDRESS_CTRL, CTRL_ENABLE | CTRL_LENERR_PASS, nowait=True)
    case.read(block.ADDRESS_CTRL)
    case.send(*length_error_codeword(case, 44, 3, a, e, early=3), expect=dict(error, passed=1))
    case.wait_results()
    case.read(block.ADDRESS_CTRL)
    case.read_counters()
    case.write(block.ADDRESS_CTRL, CTRL_ENABLE)


def axi_reset_one_cycle(case):
    """AXI resets that one edge samples, each after an odd number of core accesses."""
    a = 64

    # One window read through a reset in mid-traffic, then a core read at once after a reset of one cycle
    case.note("1-cycle read")
    case.write(block.ADDRESS_SLOT_LEN, 12345)
    alone = case.offer(*case.transmission(TransportBlock(case, a), 40, 8, 8192, amplitude=3, sigma=6))
    case.decide(alone)
    case.wait_codeword(case.sent + 1)
    case.axi_reset(hold=2, first_read=lambda: case.read(window_address(9)))
    case.wait_cycles(200)
    case.axi_reset(hold=0)
    case.read(block.ADDRESS_SLOT_LEN)
    case.read(block.ADDRESS_CTRL)
    case.conclude(alone, expect={"count": 1, "entry_valid": 0})
    case.wait_results()
    case.read(block.ADDRESS_STATUS)
    case.read_counters()

    # After both resets the flush is the only core access, so the request toggle stands at 1
    case.note("1-cycle CTRL")
    case.core_reset(hold=6)
    case.core_release(offered=False)
    case.axi_reset(hold=2)
    case.write(block.ADDRESS_CTRL, CTRL_ENABLE | CTRL_FLUSH)
    tb = TransportBlock(case, a, rv_pos=5)
    e = 1200
    case.transmit(tb, 10, 7, e, index=0, initial=True, resv1=(2, 7), amplitude=3, sigma=6,
                  expect={"count": 1, "entry_valid": 1, "entry": 0})
    case.wait_results()
    case.wait_cycles(100)

    # Nothing follows the reset on the AXI port, and the retransmission still finds its entry
    case.axi_reset(hold=0)
    case.transmit(tb, 12, 7, e, index=1, amplitude=3, sigma=6,
                  expect={"count": 2, "entry_valid": 1, "entry": 0, "index": 1, "rv": 2})
    case.wait_results()


def full_scale_codeword(case, random, a, e, chance):
    """A transport block sent alone, and full-scale LLRs whose signs agree with its codeword by chance."""
    tb = TransportBlock(case, a, random=random)
    bits = code.sci2_encode(tb.bits(0), e, a)
    agree = random.random(e) < chance
    llrs = [31 if (bit == 0) == same else -32 for bit, same in zip(bits, agree)]
    return tb, llrs


# Seeds and sign agreement of N = 1,024, K = 88 codewords whose chosen path at L = 6
# changes when path 5 reads back stage-4 LLR 14 for its g step with the lowest
# magnitude bit cleared. A search over seeds 10,000 to 12,399 in the model found these six.
STAGE4_CODEWORDS = ((10121, 0.55), (10665, 0.55), (11361, 0.55), (11884, 0.5), (12052, 0.5), (12131, 0.65))


def case_metric(case):
    """Low-SNR N = 1,024, K = 88, E = 8,192 codewords with large frozen-bit penalties (S3)."""
    case.watchdog(200)
    case.res_ready(ALWAYS)
    a = 64
    e = 8192

    # Full-scale LLRs whose signs agree with the codeword by the given chance. At
    # one half, the best path pays more than 4,095 between two information bits.
    for number, chance in enumerate((0.5, 0.5, 0.5, 0.55, 0.55, 0.6, 0.65)):
        case.note(f"agree {chance}")
        tb, llrs = full_scale_codeword(case, case.random, a, e, chance)
        case.transmit(tb, number, number, e, llrs=llrs)

    case.note("noise")
    case.transmit(TransportBlock(case, a), 20, 20, e, amplitude=0, sigma=31)

    # Near ties between paths that one stored LLR off by one would break
    case.note("stage 4 ties")
    for number, (seed, chance) in enumerate(STAGE4_CODEWORDS):
        tb, llrs = full_scale_codeword(case, np.random.default_rng(seed), a, e, chance)
        case.transmit(tb, 30 + number, number % 32, e, llrs=llrs)
    case.wait_results()
    case.read(block.ADDRESS_CRC_FAIL)
    case.end()


def case_buffers(case):
    """Every soft-buffer entry combined with varied codes and read back through the window."""
    case.watchdog(800)
    case.res_ready(ALWAYS)
    case.axi_ready(ALWAYS)
    modes = (code.MODE_REPEAT, code.MODE_PUNCTURE, code.MODE_SHORTEN)
    lengths = (32, 64, 128, 256, 64, 128, 32, 512, 128, 64, 256, 32, 1024, 64, 128, 256)
    widths = (2, 5, 9, 13, 17, 20, 21, 22, 30, 40, 50, 64, 12, 20, 24, 64)
    choices = {}
    for entry, n in enumerate(lengths):
        for mode in modes[entry % 3:] + modes[:entry % 3]:
            choices[entry] = codes_of(n, mode, e_limit=min(8192, 3 * n))
            if choices[entry]:
                break
    covered = set()
    every_pair = {(number, low) for number in range(26) for low in range(3)}

    def differences(entry):
        return (2, 1) if entry % 3 == 0 else (3,)

    for round_number in range(2):
        # Pick each entry's code: set lengths first, then whatever covers new re-encoder pairs
        plans = []
        for entry in range(16):
            if round_number == 0:
                wanted = [pair for pair in choices[entry] if pair[0] == widths[entry]] or choices[entry]
                a, e = wanted[int(case.random.integers(0, len(wanted)))]
                rv_pos = (19 + entry % 2) if a >= 22 else int(case.random.integers(0, a - 1))
            else:
                best = None
                for _ in range(40):
                    a, e = choices[entry][int(case.random.integers(0, len(choices[entry])))]
                    rv_pos = int(case.random.integers(0, a - 1))
                    gain = set().union(*(difference_pairs(e, a, rv_pos, value) for value in differences(entry)))
                    if best is None or len(gain - covered) > len(best[3] - covered):
                        best = (a, e, rv_pos, gain)
                a, e, rv_pos, _ = best
            for value in differences(entry):
                covered |= difference_pairs(e, a, rv_pos, value)
            plans.append((TransportBlock(case, a, rv_pos=rv_pos), lengths[entry], e, 40 + 10 * entry + 200 * round_number))

        # Open every entry, back to back
        case.note(f"open {round_number}")
        for entry, (tb, n, e, slot) in enumerate(plans):
            case.transmit(tb, slot, entry, e, index=0, initial=True, resv1=(3, entry), resv2=(6, entry),
                          amplitude=4, sigma=6, expect={"entry": entry})
        case.wait_results()
        for entry in range(16):
            case.write(block.ADDRESS_SB_ENTRY, entry)
            for word in (0, lengths[entry] // 4 - 1):
                case.read(window_address(word))

        # Combine into every entry with every RV difference
        case.note(f"combine {round_number}")
        for entry, (tb, n, e, slot) in enumerate(plans):
            # Another E above N where there is one, which still combines
            other = e
            if e >= n:
                longer = [length for width, length in codes_of(n, code.MODE_REPEAT, e_limit=min(8192, 3 * n))
                          if width == tb.a and length != e]
                if longer:
                    other = longer[int(case.random.integers(0, len(longer)))]
            if entry % 3 == 0:
                case.transmit(tb, slot + 3, entry, other, index=1, resv1=(3, entry), amplitude=1, sigma=7,
                              expect={"entry": entry, "count": 2})
            else:
                case.transmit(tb, slot + 6, entry, other, index=2, amplitude=1, sigma=7,
                              expect={"entry": entry, "count": 2})
        for entry, (tb, n, e, slot) in enumerate(plans):
            if entry % 3 == 0:
                case.transmit(tb, slot + 6, entry, e, index=2, amplitude=1, sigma=7,
                              expect={"entry": entry, "count": 3})
        case.wait_results()

        # Every combined LLR
        case.note(f"read {round_number}")
        for entry in range(16):
            case.write(block.ADDRESS_SB_ENTRY, entry)
            for word in range(lengths[entry] // 4):
                case.read(window_address(word))

    missing = every_pair - covered
    print(f"  buffers: difference vector covers {len(covered)} of {len(every_pair)} (bit, low bit) pairs")
    if missing:
        raise ScenarioError(f"buffers: no combine puts a one on {sorted(missing)}")
    case.read(block.ADDRESS_STATUS)
    case.read_counters()
    case.end()


CASES = {
    "workload": (case_workload, 11),
    "redecode": (case_redecode, 12),
    "combine": (case_combine, 13),
    "rates": (case_rates, 14),
    "errors": (case_errors, 15),
    "tracker": (case_tracker, 16),
    "backpressure": (case_backpressure, 17),
    "axi": (case_axi, 18),
    "core_reset": (case_core_reset, 19),
    "axi_reset": (case_axi_reset, 20),
    "metric": (case_metric, 21),
    "buffers": (case_buffers, 22),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--list-sizes", type=int, nargs="+", default=list(LIST_SIZES))
    args = parser.parse_args()

    for name in args.names or CASES:
        function, seed = CASES[name]
        print(f"case {name}")
        case = Case(name, seed, sorted(args.list_sizes))
        function(case)
        case.write_files(args.out / name)
        print(f"case {name}: {case.sent} results, {len(case.beats)} beats, "
              f"{len(case.commands[case.list_sizes[-1]])} commands")


if __name__ == "__main__":
    main()
