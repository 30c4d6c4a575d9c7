import pytest

from drive import bins, idle, make_chip, run_record
from tarawa_model import (BIN_DEPTH, RECORD_WORDS, PendingWrite, PortCollision,
                          SinglePortMemory)


def counting(k):
    return (129 + k % 5, 127 - k % 3, 128 + k % 7, 126 + k % 2)


def trace(chip):
    """Log every access of every bin macro as (slot, lane, kind, word)."""
    log = []
    for lane, memory in enumerate(chip.bins):
        def cycle(read_address=None, write_address=None, write_data=None,
                  lane=lane, original=memory.cycle):
            if read_address is not None:
                log.append((chip.steps, lane, "read", read_address))
            if write_address is not None:
                log.append((chip.steps, lane, "write", write_address))
            return original(read_address, write_address, write_data)
        memory.cycle = cycle
    return log


def records_apart(gap, second_averaged=True, **options):
    """Two records `gap` words apart, the first of them the first of a run."""
    chip = make_chip(count=2 if second_averaged else 1)
    for name, value in options.items():
        setattr(chip, name, value)
    log = trace(chip)
    run_record(chip, counting)
    idle(chip, gap)
    run_record(chip, counting)
    idle(chip, 8)
    return chip, log


def accesses(log, kind, lane=0):
    return {word: slot for slot, number, what, word in log if number == lane and what == kind}


def test_macro_reads_or_writes_in_a_slot():
    memory = SinglePortMemory("bins_a0")
    memory.cycle(write_address=17, write_data=(5, 6))
    assert memory.cycle(read_address=17) == (5, 6)
    with pytest.raises(PortCollision):
        memory.cycle(read_address=3, write_address=17, write_data=(7, 8))


@pytest.mark.parametrize("gap", [0, 1, 2, 3])
def test_schedule_of_records_apart(gap):
    chip, log = records_apart(gap)
    second = RECORD_WORDS + gap
    for lane in range(4):
        reads, writes = accesses(log, "read", lane), accesses(log, "write", lane)

        # the first record of a run writes without reading
        assert all(slot >= second for slot in reads.values())
        assert reads == {j: second + 2 * j for j in range(BIN_DEPTH)}

        # word j is written in the slot after step 2j + 2, of either record
        first_writes = sorted(slot for slot, number, kind, _ in log
                              if number == lane and kind == "write" and slot < second + 3)
        assert first_writes[:-1] == [2 * j + 3 for j in range(BIN_DEPTH - 1)]
        late = 1 if gap == 1 else 0
        assert first_writes[-1] == RECORD_WORDS + 1 + late
        assert writes == {j: second + 2 * j + 3 for j in range(BIN_DEPTH)}

    # one access a slot on every macro
    slots = [(slot, lane) for slot, lane, _, _ in log]
    assert len(slots) == len(set(slots))


@pytest.mark.parametrize("gap", [0, 1, 2, 3])
def test_last_write_before_a_held_off_record_never_waits(gap):
    chip, log = records_apart(gap, second_averaged=False)
    assert chip.counts[:2] == [1, 1]
    assert not accesses(log, "read")
    assert accesses(log, "write")[BIN_DEPTH - 1] == RECORD_WORDS + 1


@pytest.mark.parametrize("gap", [0, 1, 2, 3])
def test_sums_of_records_apart(gap):
    chip, _ = records_apart(gap)
    chip.readout_request()
    expected = []
    for n in range(4096):
        k, lane = divmod(n, 2)
        expected.append(2 * 256 * (counting(k)[lane] - 128))
    assert bins(chip.stream, 0) == expected


def test_planted_collision_is_flagged():
    # Writing the last word in its own slot meets the next record's read of
    # word 0 when the records are one word apart.
    records_apart(1)
    with pytest.raises(PortCollision, match="read of word 0 and write of word 1023"):
        records_apart(1, hold_back=False)
    for gap in (0, 2, 3):
        records_apart(gap, hold_back=False)


def test_readout_reads_each_word_once_in_stream_order():
    chip = make_chip(count=1)
    for lane, memory in enumerate(chip.bins):
        memory.data = [(1000 * lane + 2 * j, 1000 * lane + 2 * j + 1) for j in range(BIN_DEPTH)]
    chip.readout_request()
    assert [memory.reads for memory in chip.bins] == [BIN_DEPTH] * 4
    for channel in (0, 1):
        stream = bins(chip.stream, channel)
        for j in (0, 1, 511, 1023):
            lane0, lane1 = 2000 * channel, 2000 * channel + 1000
            assert stream[4 * j:4 * j + 4] == [lane0 + 2 * j, lane1 + 2 * j,
                                              lane0 + 2 * j + 1, lane1 + 2 * j + 1]


def test_readout_request_in_a_record_waits_for_its_last_write():
    chip = make_chip(count=4)
    run_record(chip, lambda k: (129, 129, 129, 129))
    idle(chip, 1)
    chip.readout_request()
    assert chip.readout_pending and chip.stream is None

    # starting at once reads a word whose write is still pending
    with pytest.raises(PendingWrite):
        chip.start_readout()
    idle(chip, 1)
    assert chip.pending_readout_ready()
