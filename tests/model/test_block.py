"""Block model: tracker, combining, counters and registers.

Each test was seen to fail with one fault seeded into a copy of the model:
a matched descriptor without reservations decoded alone, the initial flag
allowed to match, a descriptor without the flag allowed to open an entry,
reservations numbered from the job's own index, E compared for equality
only, narrowing skipped (first hit taken), eviction of the nearest entry,
eviction allowed for an entry due in the current slot, expiry 32 ticks after
the commit whatever the offsets, the front-end job's entry left to expire,
a length error that still commits, window lanes packed in reverse, and
METAL_REV answering SLVERR in core reset, taking writes, or returning its
unused bits.
"""

import pytest

import scid_block as block
import scid_model as code
from scid_block import Block, Descriptor
from transmitter import Sender


def status_fields(status):
    return dict(passed=status & 1, count=(status >> 1) & 7, length_error=(status >> 4) & 1,
                desc_error=(status >> 5) & 1, restart=(status >> 6) & 1,
                entry_valid=(status >> 7) & 1, entry=(status >> 8) & 15,
                index=(status >> 12) & 3, rv=(status >> 14) & 3)


def send(model, sender, index, word, magnitude=8):
    result = model.process(word, sender.beats(index, magnitude))
    fields = status_fields(result.status)
    print(f"  {result.decision:8} status {result.status:#06x} {fields}")
    return result, fields


# Combining chains

def test_two_and_three_transmission_chains():
    model = Block()
    sender = Sender()

    print("three transmissions, slots 10, 14, 20")
    _, fields = send(model, sender, 0, sender.descriptor(10, 1, [(4, 1), (10, 2)], initial=True))
    assert fields == dict(passed=1, count=1, length_error=0, desc_error=0, restart=0,
                          entry_valid=1, entry=0, index=0, rv=0)
    model.tick(4)
    result, fields = send(model, sender, 1, sender.descriptor(14, 1, [(6, 2)]))
    assert (fields["count"], fields["index"], fields["rv"]) == (2, 1, 2)
    assert result.data == sender.expected(1)
    model.tick(6)
    result, fields = send(model, sender, 2, sender.descriptor(20, 2))
    assert (fields["count"], fields["index"], fields["rv"], fields["entry_valid"]) == (3, 2, 3, 1)
    assert result.data == sender.expected(2)
    assert result.channel_llrs[0] in (24, -24)
    assert model.read_register(block.ADDRESS_STATUS)[0] & 0xFFFF == 0

    print("two transmissions, the second reserving nothing")
    send(model, sender, 0, sender.descriptor(30, 3, [(2, 3)], initial=True))
    model.tick(2)
    _, fields = send(model, sender, 1, sender.descriptor(32, 3))
    assert (fields["count"], fields["entry"], fields["passed"]) == (2, 0, 1)
    assert model.read_register(block.ADDRESS_STATUS)[0] & 0xFFFF == 0


def test_missed_first_transmission():
    model = Block()
    sender = Sender()
    print("retransmission without an entry is decoded alone")
    result, fields = send(model, sender, 1, sender.descriptor(14, 1, [(6, 2)]))
    assert (fields["count"], fields["entry_valid"], fields["index"]) == (1, 0, 0)
    assert result.data == sender.expected(1)
    assert model.read_register(block.ADDRESS_STATUS)[0] & 0xFFFF == 0


def test_missed_second_transmission():
    model = Block()
    sender = Sender()
    send(model, sender, 0, sender.descriptor(10, 1, [(4, 1), (10, 2)], initial=True))
    model.tick(10)
    print("third transmission combines at index 2")
    result, fields = send(model, sender, 2, sender.descriptor(20, 2))
    assert (fields["count"], fields["index"], fields["rv"]) == (2, 2, 3)
    assert result.data == sender.expected(2)


def test_e_change_above_and_below_n():
    sender = Sender(e=1024, a=40)
    _, n, _, _ = code.code_params(1024, 40)
    assert n == 512

    model = Block()
    send(model, sender, 0, sender.descriptor(10, 0, [(5, 0)], initial=True))
    print("E of 1024 then 640, both above N")
    retransmission = Sender(e=640, a=40)
    _, fields = send(model, retransmission, 1, retransmission.descriptor(15, 0))
    assert (fields["count"], fields["restart"]) == (2, 0)

    model = Block()
    short = Sender(e=400, a=40)
    assert code.code_params(400, 40)[1] == 512
    send(model, short, 0, short.descriptor(10, 0, [(5, 0)], initial=True))
    print("E of 400 then 450, both below N")
    other = Sender(e=450, a=40)
    result, fields = send(model, other, 1, other.descriptor(15, 0))
    assert (fields["count"], fields["restart"], fields["index"]) == (1, 1, 1)
    assert result.data == other.expected(1)
    assert model.read_register(block.ADDRESS_RESTARTS)[0] == 1


def test_initial_flag_never_matches():
    model = Block()
    first = Sender(seed=1)
    second = Sender(seed=2)
    send(model, first, 0, first.descriptor(10, 1, [(4, 1)], initial=True))
    print("another user's initial transmission on the reserved resource")
    result, fields = send(model, second, 0, second.descriptor(14, 1, [(3, 5)], initial=True))
    assert (fields["entry"], fields["count"], fields["index"]) == (1, 1, 0)
    assert result.data == second.expected(0)
    _, fields = send(model, first, 1, first.descriptor(14, 1))
    assert (fields["entry"], fields["count"]) == (0, 2)


def test_several_hits_are_narrowed():
    model = Block()
    first = Sender(seed=1)
    second = Sender(seed=2)
    send(model, first, 0, first.descriptor(10, 1, [(4, 1), (8, 6)], initial=True))
    send(model, second, 0, second.descriptor(11, 2, [(3, 1), (9, 7)], initial=True))

    print("hit on both entries, remaining reservation names entry 1")
    result, fields = send(model, second, 1, second.descriptor(14, 1, [(6, 7)]))
    assert (fields["entry"], fields["count"], fields["index"]) == (1, 2, 1)
    assert result.data == second.expected(1)

    model = Block()
    send(model, first, 0, first.descriptor(10, 1, [(4, 1), (8, 6)], initial=True))
    send(model, second, 0, second.descriptor(11, 2, [(3, 1), (7, 6)], initial=True))
    before = [entry.count for entry in model.entries[:2]]
    print("hit on both entries with the same remaining reservation")
    _, fields = send(model, first, 1, first.descriptor(14, 1, [(4, 6)]))
    assert (fields["entry_valid"], fields["count"]) == (0, 1)
    assert [entry.count for entry in model.entries[:2]] == before


def fill_table(model, sender, slot):
    """Open all 16 entries; entry i reserves slot + 2 + i on subchannel i."""
    for number in range(16):
        send(model, sender, 0, sender.descriptor(slot, number, [(2 + number, number)], initial=True))


@pytest.mark.parametrize("due_first", [True, False])
def test_eviction_spares_the_due_entry(due_first):
    model = Block()
    sender = Sender(e=128, a=16, rv_pos=2)
    fill_table(model, sender, 100)

    # Entry 15 reserves slot 117, entry 14 slot 116
    model.tick(17)
    newcomer = Sender(e=128, a=16, rv_pos=2, seed=9)
    steps = [("due", 15), ("new", None)] if due_first else [("new", None), ("due", 15)]
    print(f"full table at slot 117, due retransmission {'first' if due_first else 'second'}")
    for kind, number in steps:
        if kind == "due":
            _, fields = send(model, sender, 1, sender.descriptor(117, number))
            assert (fields["entry"], fields["count"]) == (15, 2)
        else:
            _, fields = send(model, newcomer, 0, newcomer.descriptor(117, 20, [(5, 20)], initial=True))
            if due_first:
                assert (fields["entry_valid"], fields["entry"]) == (1, 15)
            else:
                # Entry 14 reserved slot 116, which is furthest ahead counted forward
                assert (fields["entry_valid"], fields["entry"]) == (1, 14)
                assert model.read_register(block.ADDRESS_EVICTIONS)[0] == 1
    if due_first:
        assert model.read_register(block.ADDRESS_EVICTIONS)[0] == 0


def test_table_full_with_every_entry_due():
    model = Block()
    sender = Sender(e=128, a=16, rv_pos=2)
    for number in range(16):
        send(model, sender, 0, sender.descriptor(100, number, [(5, number)], initial=True))
    model.tick(5)
    newcomer = Sender(e=128, a=16, rv_pos=2, seed=9)
    _, fields = send(model, newcomer, 0, newcomer.descriptor(105, 20, [(5, 20)], initial=True))
    assert (fields["entry_valid"], fields["count"]) == (0, 1)
    assert model.read_register(block.ADDRESS_EVICTIONS)[0] == 0


def test_expiry_and_slot_wrap():
    model = Block()
    sender = Sender()
    send(model, sender, 0, sender.descriptor(1000, 4, [(10, 4), (20, 5)], initial=True))
    model.tick(51)
    assert model.read_register(block.ADDRESS_STATUS)[0] & 1 == 1
    model.tick(1)
    print("entry freed 32 slots after its last reservation")
    assert model.read_register(block.ADDRESS_STATUS)[0] & 1 == 0

    model = Block()
    send(model, sender, 0, sender.descriptor(1000, 4, [(10, 4)], initial=True))
    model.tick(1024 + 10)
    print("same slot and subchannel one wrap later")
    _, fields = send(model, sender, 1, sender.descriptor(1010, 4))
    assert (fields["entry_valid"], fields["count"]) == (0, 1)


def test_entry_of_front_end_job_does_not_expire():
    model = Block()
    sender = Sender()
    send(model, sender, 0, sender.descriptor(10, 1, [(4, 1)], initial=True))
    model.tick(35)
    job = model.start(sender.descriptor(14, 1))
    model.tick(5)
    assert model.read_register(block.ADDRESS_STATUS)[0] == 1 | 1 << 16
    result = model.finish(job, sender.beats(1))
    assert status_fields(result.status)["count"] == 2


# Length errors and illegal descriptors

def test_length_error_leaves_the_entry():
    model = Block()
    sender = Sender()
    print("length error on the first transmission")
    beats = sender.beats(0)
    result = model.process(sender.descriptor(10, 1, [(4, 1)], initial=True), beats[:-1])
    fields = status_fields(result.status)
    assert (fields["length_error"], fields["entry_valid"], fields["count"]) == (1, 0, 1)
    assert model.read_register(block.ADDRESS_STATUS)[0] & 0xFFFF == 0

    print("length error on a later transmission")
    send(model, sender, 0, sender.descriptor(20, 1, [(4, 1), (8, 1)], initial=True))
    stored = model.read_window(0, 0)
    model.tick(4)
    result = model.process(sender.descriptor(24, 1, [(4, 1)]), sender.beats(1) + [[5] * 8])
    fields = status_fields(result.status)
    assert (fields["length_error"], fields["entry_valid"], fields["index"]) == (1, 0, 0)
    assert result.data == sender.expected(1)
    assert model.read_window(0, 0) == stored
    model.tick(4)
    _, fields = send(model, sender, 2, sender.descriptor(28, 1))
    assert (fields["count"], fields["index"], fields["rv"]) == (2, 2, 3)
    assert model.read_register(block.ADDRESS_ERRORS)[0] == 2


@pytest.mark.parametrize("e, a, rv_pos", [(100, 0, 0), (100, 65, 0), (30, 8, 0), (8193, 8, 0), (100, 8, 7)])
def test_illegal_descriptor(e, a, rv_pos):
    model = Block()
    word = Descriptor(slot=5, e=e, a=a, rv_pos=rv_pos, initial=True, resv1_offset=3).to_int()
    result = model.process(word, [[1] * 8] * 3)
    assert (result.data, result.status) == (0, 0x20)
    assert model.read_register(block.ADDRESS_ERRORS)[0] == 1 << 16
    assert model.read_register(block.ADDRESS_CRC_FAIL)[0] == 1
    assert model.read_register(block.ADDRESS_STATUS)[0] == 0


def test_combining_disabled():
    model = Block()
    sender = Sender()
    assert model.write_register(block.ADDRESS_CTRL, 0) == block.OKAY
    _, fields = send(model, sender, 0, sender.descriptor(10, 1, [(4, 1)], initial=True))
    assert (fields["entry_valid"], fields["count"]) == (0, 1)
    assert model.read_register(block.ADDRESS_STATUS)[0] == 0


# Registers and window

def test_register_reset_values_and_access():
    model = Block(list_size=6)
    expected = {block.ADDRESS_ID: 0x5C1D0006, block.ADDRESS_CTRL: 1, block.ADDRESS_RV_SEQ: 0x78,
                block.ADDRESS_SLOT_LEN: 552960, block.ADDRESS_SB_ENTRY: 0}
    for address, value in expected.items():
        assert model.read_register(address) == (value, block.OKAY)

    assert model.write_register(block.ADDRESS_SLOT_LEN, 0xFFFFFFFF, strobe=0b0010) == block.OKAY
    assert model.read_register(block.ADDRESS_SLOT_LEN)[0] == (552960 & ~0xFF00) | 0xFF00
    assert model.write_register(block.ADDRESS_ID, 1) == block.SLVERR
    assert model.write_register(block.ADDRESS_STATUS, 1) == block.SLVERR
    assert model.read_register(0x030) == (0, block.SLVERR)

    model.hold_core_reset(True)
    assert model.read_register(block.ADDRESS_CTRL) == (0, block.SLVERR)
    assert model.read_register(block.WINDOW_BASE) == (0, block.SLVERR)
    assert model.read_register(block.ADDRESS_ID) == (0x5C1D0006, block.OKAY)
    model.hold_core_reset(False)


def test_metal_revision_register():
    model = Block()
    expected = (block.METAL_REVISION, block.OKAY)
    assert block.METAL_REVISION == 1
    assert model.read_register(block.ADDRESS_METAL_REV) == expected

    # Check read-only, in and out of core reset
    for in_reset in (False, True, False):
        model.hold_core_reset(in_reset)
        assert model.read_register(block.ADDRESS_METAL_REV) == expected
        for strobe in (0x1, 0xF):
            assert model.write_register(block.ADDRESS_METAL_REV, 0xFFFFFFFF, strobe) == block.SLVERR
            assert model.read_register(block.ADDRESS_METAL_REV) == expected
        assert model.read_register(block.ADDRESS_ID) == (0x5C1D0008, block.OKAY)


def test_metal_revision_unused_bits(monkeypatch):
    monkeypatch.setattr(block, "METAL_REVISION", 0xFFFFFF25)
    assert Block().read_register(block.ADDRESS_METAL_REV) == (0x25, block.OKAY)


def test_rv_sequence_register():
    model = Block()
    sender = Sender()
    model.write_register(block.ADDRESS_RV_SEQ, 0b00_01_11_10)
    sender.RV_SEQUENCE = (2, 3, 1, 0)
    _, fields = send(model, sender, 0, sender.descriptor(10, 1, [(4, 1)], initial=True))
    assert fields["rv"] == 2
    result, fields = send(model, sender, 1, sender.descriptor(14, 1))
    assert (fields["rv"], fields["count"], fields["passed"]) == (3, 2, 1)
    assert result.data == sender.expected(1)


def test_window_layout():
    model = Block()
    sender = Sender(e=256, a=40)
    send(model, sender, 0, sender.descriptor(10, 1, [(4, 1)], initial=True))
    model.write_register(block.ADDRESS_SB_ENTRY, 0)
    buffer = model.soft_buffers[0]
    for word in (0, 1, 63):
        value, response = model.read_register(block.WINDOW_BASE + 4 * word)
        lanes = [((value >> (8 * lane)) & 0xFF) for lane in range(4)]
        assert response == block.OKAY
        assert lanes == [int(llr) & 0xFF for llr in buffer[4 * word:4 * word + 4]]
    assert model.read_register(block.WINDOW_BASE)[0] == model.read_window(0, 0)


def test_descriptor_fields_round_trip():
    descriptor = Descriptor(slot=1023, subchannel=31, resv1_offset=31, resv1_subchannel=17,
                            resv2_offset=5, resv2_subchannel=30, e=8192, a=64, rv_pos=62, initial=True)
    word = descriptor.to_int()
    assert word >> 62 == 1 and (word >> 35) & 0x3FFF == 8192
    assert Descriptor.from_int(word | 1 << 63) == descriptor
    assert block.unpack_beat(block.pack_beat([-32, 31, -1, 0, 1, 2, 3, -4])) == [-32, 31, -1, 0, 1, 2, 3, -4]
