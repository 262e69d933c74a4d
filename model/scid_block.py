"""SCI-2 decoder block model."""

from dataclasses import dataclass, field

import numpy as np

import scid_model as code

ENTRIES = 16
SLOT_COUNT = 1024
EXPIRY_SLOTS = 32
MAX_INDEX = 3
MAX_COUNT = 7

OKAY = 0
SLVERR = 2

ID_BASE = 0x5C1D0000
CTRL_RESET = 0x1
CTRL_FLUSH = 0x2
CTRL_LENERR_PASS = 0x4
RV_SEQ_RESET = 0x78
SLOT_LEN_RESET = 552960

# Metal revision of this layout
METAL_REVISION = 1
METAL_REVISION_MASK = 0xFF

ADDRESS_ID = 0x000
ADDRESS_CTRL = 0x004
ADDRESS_RV_SEQ = 0x008
ADDRESS_SLOT_LEN = 0x00C
ADDRESS_STATUS = 0x010
ADDRESS_DECODED = 0x014
ADDRESS_CRC_FAIL = 0x018
ADDRESS_RESTARTS = 0x01C
ADDRESS_EVICTIONS = 0x020
ADDRESS_ERRORS = 0x024
ADDRESS_SB_ENTRY = 0x040
ADDRESS_METAL_REV = 0x044
WINDOW_BASE = 0x800
WINDOW_WORDS = 256

WRITABLE_MASKS = {
    ADDRESS_CTRL: 0x5,
    ADDRESS_RV_SEQ: 0xFF,
    ADDRESS_SLOT_LEN: 0xFFFFF,
    ADDRESS_SB_ENTRY: 0xF,
}

# Decisions
ILLEGAL = "illegal"
ALONE = "alone"
OPEN = "open"
COMBINE = "combine"
RESTART = "restart"


@dataclass
class Descriptor:
    slot: int = 0
    subchannel: int = 0
    resv1_offset: int = 0
    resv1_subchannel: int = 0
    resv2_offset: int = 0
    resv2_subchannel: int = 0
    e: int = 0
    a: int = 0
    rv_pos: int = 0
    initial: bool = False

    @classmethod
    def from_int(cls, word):
        def bits(low, width):
            return (word >> low) & ((1 << width) - 1)

        return cls(slot=bits(0, 10), subchannel=bits(10, 5),
                   resv1_offset=bits(15, 5), resv1_subchannel=bits(20, 5),
                   resv2_offset=bits(25, 5), resv2_subchannel=bits(30, 5),
                   e=bits(35, 14), a=bits(49, 7), rv_pos=bits(56, 6),
                   initial=bool(bits(62, 1)))

    def to_int(self):
        return (self.slot
                | self.subchannel << 10
                | self.resv1_offset << 15
                | self.resv1_subchannel << 20
                | self.resv2_offset << 25
                | self.resv2_subchannel << 30
                | self.e << 35
                | self.a << 49
                | self.rv_pos << 56
                | int(self.initial) << 62)

    def offsets(self):
        return [offset for offset in (self.resv1_offset, self.resv2_offset) if offset]

    def reservations(self):
        """Absolute (slot, subchannel) of every reserved retransmission, in field order."""
        pairs = ((self.resv1_offset, self.resv1_subchannel),
                 (self.resv2_offset, self.resv2_subchannel))
        return [((self.slot + offset) % SLOT_COUNT, subchannel)
                for offset, subchannel in pairs if offset]


@dataclass
class Reservation:
    slot: int
    subchannel: int
    index: int


@dataclass
class Entry:
    open: bool = False
    reservations: list = field(default_factory=list)
    timer: int = 0
    valid: bool = False
    rv: int = 0
    n: int = 0
    a: int = 0
    e: int = 0
    count: int = 0


@dataclass
class Job:
    descriptor: Descriptor
    decision: str = ALONE
    entry: int = 0
    index: int = 0
    rv: int = 0
    stored_rv: int = 0
    stored_count: int = 0
    evicts: bool = False
    frozen: list = None
    update_dropped: bool = False


@dataclass
class Result:
    data: int
    status: int
    decision: str
    length_error: bool = False
    channel_llrs: list = None
    decode: code.DecodeResult = None


def status_word(passed=False, count=0, length_error=False, desc_error=False, restart=False,
                entry_valid=False, entry=0, index=0, rv=0):
    return (int(passed)
            | (count & 0x7) << 1
            | int(length_error) << 4
            | int(desc_error) << 5
            | int(restart) << 6
            | int(entry_valid) << 7
            | (entry & 0xF) << 8
            | (index & 0x3) << 12
            | (rv & 0x3) << 14)


def pack_beat(lanes):
    """llr_data of one beat from eight signed 6-bit LLRs."""
    return sum((int(value) & 0x3F) << (6 * lane) for lane, value in enumerate(lanes))


def unpack_beat(word):
    lanes = []
    for lane in range(8):
        value = (word >> (6 * lane)) & 0x3F
        lanes.append(value - 64 if value & 0x20 else value)
    return lanes


def llrs_to_beats(llrs):
    """Split E LLRs into beats of eight, padding the last beat with zeros."""
    padded = list(llrs) + [0] * (-len(llrs) % 8)
    return [padded[start:start + 8] for start in range(0, len(padded), 8)]


class Block:

    def __init__(self, list_size=8):
        self.list_size = list_size
        self.soft_buffers = np.zeros((ENTRIES, code.MAX_N), dtype=np.int32)
        self.core_in_reset = False
        self.reset_core()
        self.reset_axi()

    # Resets

    def reset_core(self):
        """Discard every entry and return the core registers and counters to reset."""
        self.entries = [Entry() for _ in range(ENTRIES)]
        self.active_job = None
        self.flushes = 0
        self.ctrl = CTRL_RESET
        self.rv_sequence = RV_SEQ_RESET
        self.slot_length = SLOT_LEN_RESET
        self.decoded = 0
        self.crc_failures = 0
        self.restarts = 0
        self.evictions = 0
        self.length_errors = 0
        self.descriptor_errors = 0

    def reset_axi(self):
        self.sb_entry = 0

    def hold_core_reset(self, asserted):
        """Hold the core in reset; core registers then answer SLVERR."""
        if asserted:
            self.reset_core()
        self.core_in_reset = asserted

    # Registers

    def rv_of_index(self, index):
        return (self.rv_sequence >> (2 * index)) & 0x3

    def status_register(self):
        open_entries = sum(1 << number for number, entry in enumerate(self.entries) if entry.open)
        front_end_busy = self.active_job is not None
        return open_entries | int(front_end_busy) << 16

    def read_register(self, address):
        """Return (read data, response) of an AXI read."""
        address &= 0xFFC
        if address == ADDRESS_ID:
            return ID_BASE + self.list_size, OKAY
        if address == ADDRESS_SB_ENTRY:
            return self.sb_entry, OKAY
        if address == ADDRESS_METAL_REV:
            return METAL_REVISION & METAL_REVISION_MASK, OKAY

        core_values = {
            ADDRESS_CTRL: lambda: self.ctrl,
            ADDRESS_RV_SEQ: lambda: self.rv_sequence,
            ADDRESS_SLOT_LEN: lambda: self.slot_length,
            ADDRESS_STATUS: self.status_register,
            ADDRESS_DECODED: lambda: self.decoded,
            ADDRESS_CRC_FAIL: lambda: self.crc_failures,
            ADDRESS_RESTARTS: lambda: self.restarts,
            ADDRESS_EVICTIONS: lambda: self.evictions,
            ADDRESS_ERRORS: lambda: self.length_errors | self.descriptor_errors << 16,
        }
        in_window = WINDOW_BASE <= address < WINDOW_BASE + 4 * WINDOW_WORDS
        if address not in core_values and not in_window:
            return 0, SLVERR
        if self.core_in_reset:
            return 0, SLVERR
        if in_window:
            return self.read_window(self.sb_entry, (address - WINDOW_BASE) // 4), OKAY
        return core_values[address]() & 0xFFFFFFFF, OKAY

    def write_register(self, address, value, strobe=0xF):
        """Apply an AXI write and return its response."""
        address &= 0xFFC
        if address not in WRITABLE_MASKS:
            return SLVERR
        if address != ADDRESS_SB_ENTRY and self.core_in_reset:
            return SLVERR

        # Merge the enabled byte lanes
        byte_mask = sum(0xFF << (8 * lane) for lane in range(4) if strobe >> lane & 1)
        names = {ADDRESS_CTRL: "ctrl", ADDRESS_RV_SEQ: "rv_sequence",
                 ADDRESS_SLOT_LEN: "slot_length", ADDRESS_SB_ENTRY: "sb_entry"}
        old = getattr(self, names[address])
        new = (old & ~byte_mask) | (value & byte_mask)
        setattr(self, names[address], new & WRITABLE_MASKS[address])
        if address == ADDRESS_CTRL and strobe & 1 and value & CTRL_FLUSH:
            self.flush()
        return OKAY

    def flush(self):
        """Free every entry. The job in the front end keeps its decision, and its entry update is dropped."""
        self.entries = [Entry() for _ in range(ENTRIES)]
        self.flushes += 1
        if self.active_job is not None:
            self.active_job.update_dropped = True

    def read_window(self, entry, word):
        """Window word: LLRs 4w to 4w + 3 of the entry's soft buffer."""
        values = self.soft_buffers[entry, 4 * word:4 * word + 4]
        return sum((int(value) & 0xFF) << (8 * lane) for lane, value in enumerate(values))

    # Slot ticks

    def tick(self, count=1):
        """Age every open entry by count slot ticks."""
        protected = None
        if self.active_job is not None and self.active_job.decision in (OPEN, COMBINE, RESTART):
            protected = self.active_job.entry
        for _ in range(count):
            for number, entry in enumerate(self.entries):
                if not entry.open or number == protected:
                    continue
                entry.timer -= 1
                if entry.timer == 0:
                    self.entries[number] = Entry()

    # Tracker decision

    def start(self, word, accepted_before_flush=False):
        """Take a descriptor into the front end and decide its job.

        A descriptor accepted at or before the edge of the last flush, and decided after
        it, is started with accepted_before_flush set and is decoded alone.
        """
        if self.active_job is not None:
            raise RuntimeError("the front end already holds a job")
        if accepted_before_flush and not self.flushes:
            raise RuntimeError("no flush has been written since the core reset")
        descriptor = Descriptor.from_int(word)
        job = Job(descriptor)
        self.active_job = job

        if not code.descriptor_legal(descriptor.e, descriptor.a, descriptor.rv_pos):
            job.decision = ILLEGAL
            return job
        job.frozen = code.frozen_mask(descriptor.e, descriptor.a)
        job.rv = self.rv_of_index(0)
        if not self.ctrl & 1 or accepted_before_flush:
            return job

        if descriptor.initial:
            self.decide_unmatched(job)
        else:
            self.decide_retransmission(job)
        return job

    def decide_retransmission(self, job):
        descriptor = job.descriptor
        hits = []
        for number, entry in enumerate(self.entries):
            if not entry.open:
                continue
            for position, reservation in enumerate(entry.reservations):
                if (reservation.slot, reservation.subchannel) == (descriptor.slot, descriptor.subchannel):
                    hits.append((number, position))
                    break
        if not hits:
            return

        # Narrow several hits by the reservations that follow the hit one
        if len(hits) > 1:
            own = set(descriptor.reservations())
            hits = [(number, position) for number, position in hits
                    if {(reservation.slot, reservation.subchannel)
                        for reservation in self.entries[number].reservations[position + 1:]} == own]
        if len(hits) != 1:
            return

        number, position = hits[0]
        entry = self.entries[number]
        job.entry = number
        job.index = entry.reservations[position].index
        job.rv = self.rv_of_index(job.index)
        job.stored_rv = entry.rv
        job.stored_count = entry.count

        _, n, _, _ = code.code_params(descriptor.e, descriptor.a)
        same_length = descriptor.e == entry.e or (descriptor.e >= n and entry.e >= n)
        if entry.valid and entry.n == n and entry.a == descriptor.a and same_length:
            job.decision = COMBINE
        else:
            job.decision = RESTART

    def decide_unmatched(self, job):
        descriptor = job.descriptor
        if not descriptor.offsets():
            return

        free = [number for number, entry in enumerate(self.entries) if not entry.open]
        if free:
            job.decision = OPEN
            job.entry = free[0]
            return

        # Evict the entry whose next reservation is furthest ahead
        victim = None
        furthest = -1
        for number, entry in enumerate(self.entries):
            distances = [(reservation.slot - descriptor.slot) % SLOT_COUNT
                         for reservation in entry.reservations]
            if 0 in distances:
                continue
            if min(distances) > furthest:
                victim = number
                furthest = min(distances)
        if victim is not None:
            job.decision = OPEN
            job.entry = victim
            job.evicts = True

    # Ingest, combine, commit and decode

    def finish(self, job, beats):
        """Take the job's codeword (beats up to llr_last) and return its result.

        The result is formed here, so a CTRL write that takes effect before the job's path
        scan ends is made before finish(), and one that takes effect after it is made after.
        """
        if job is not self.active_job:
            raise RuntimeError("job is not the one in the front end")
        self.active_job = None
        descriptor = job.descriptor

        if job.decision == ILLEGAL:
            self.descriptor_errors = (self.descriptor_errors + 1) & 0xFFFF
            return self.count_result(Result(data=0, status=status_word(desc_error=True), decision=ILLEGAL))

        llrs, length_error = code.beats_to_llrs(beats, descriptor.e)
        staged = code.rate_recover(llrs, descriptor.e, descriptor.a)
        decision = ALONE if length_error else job.decision
        if length_error:
            self.length_errors = (self.length_errors + 1) & 0xFFFF

        channel = staged
        if decision != ALONE:
            channel = self.combine_and_commit(job, staged)

        decode = code.scl_decode(channel, job.frozen, descriptor.a, self.list_size)

        # Pass as CTRL stands when the result is formed
        passed = decode.passed and (not length_error or bool(self.ctrl & CTRL_LENERR_PASS))
        if decision == ALONE:
            status = status_word(passed=passed, count=1, length_error=length_error,
                                 rv=self.rv_of_index(0) if length_error else job.rv)
        else:
            count = job.stored_count + 1 if decision == COMBINE else 1
            status = status_word(passed=passed, count=min(count, MAX_COUNT),
                                 restart=decision == RESTART, entry_valid=True,
                                 entry=job.entry, index=job.index, rv=job.rv)
        result = Result(data=code.payload_to_int(decode.payload), status=status, decision=decision,
                        length_error=length_error, channel_llrs=channel, decode=decode)
        return self.count_result(result)

    def combine_and_commit(self, job, staged):
        descriptor = job.descriptor
        _, n, _, _ = code.code_params(descriptor.e, descriptor.a)
        buffer = self.soft_buffers[job.entry]

        # Combine into the soft buffer
        if job.decision == COMBINE:
            difference = code.difference_codeword(descriptor.e, descriptor.a, descriptor.rv_pos,
                                                  job.stored_rv ^ job.rv)
            combined = code.combine(buffer[:n], staged, difference, copy=False)
        else:
            combined = code.combine(None, staged, None, copy=True)
        buffer[:n] = combined

        # A flush after the decision drops the update and its counts
        if job.update_dropped:
            return combined

        # Commit the entry update
        if job.decision == RESTART:
            self.restarts = (self.restarts + 1) & 0xFFFFFFFF
        if job.evicts:
            self.evictions = (self.evictions + 1) & 0xFFFFFFFF
        offsets = descriptor.offsets()
        if not offsets:
            self.entries[job.entry] = Entry()
            return combined
        count = min(job.stored_count + 1, MAX_COUNT) if job.decision == COMBINE else 1
        reservations = [Reservation(slot, subchannel, min(job.index + 1 + order, MAX_INDEX))
                        for order, (slot, subchannel) in enumerate(descriptor.reservations())]
        self.entries[job.entry] = Entry(open=True, reservations=reservations,
                                        timer=max(offsets) + EXPIRY_SLOTS, valid=True,
                                        rv=job.rv, n=n, a=descriptor.a, e=descriptor.e, count=count)
        return combined

    def count_result(self, result):
        self.decoded = (self.decoded + 1) & 0xFFFFFFFF
        if not result.status & 1:
            self.crc_failures = (self.crc_failures + 1) & 0xFFFFFFFF
        return result

    def process(self, word, beats, accepted_before_flush=False):
        """Decide, ingest and decode one descriptor with its codeword."""
        return self.finish(self.start(word, accepted_before_flush), beats)
