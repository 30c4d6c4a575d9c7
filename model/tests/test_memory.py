import pytest

from drive import idle, make_chip, run_record
from tarawa_model import Chip, SameAddressConflict, TwoPortMemory, BIN_DEPTH


def test_same_address_read_and_write_are_flagged():
    memory = TwoPortMemory("bins_a0_0")
    memory.cycle(write_address=17, write_data=5)
    assert memory.cycle(read_address=17, write_address=18, write_data=6) == 5
    with pytest.raises(SameAddressConflict):
        memory.cycle(read_address=17, write_address=17, write_data=7)


def test_back_to_back_records_never_meet_on_an_address():
    chip = make_chip(count=4)
    for _ in range(3):
        run_record(chip, lambda k: (130, 126, 128, 140))
    idle(chip, 8)
    assert chip.bins[(0, 0, 0)].data[5] == 3 * 512


def test_a_late_write_would_meet_the_next_record_read():
    # Writing a whole record late lands each write on the next record's read.
    chip = Chip(write_delay=2 * BIN_DEPTH)
    chip.settings["count"] = 4
    run_record(chip, lambda k: (130, 126, 128, 140))
    with pytest.raises(SameAddressConflict):
        run_record(chip, lambda k: (130, 126, 128, 140))


def test_readout_request_in_a_record_waits_for_its_last_write():
    chip = make_chip(count=4)
    run_record(chip, lambda k: (129, 129, 129, 129))
    chip.step(0x8181, 0x8181, 1, 0, 0)
    chip.step(0x8181, 0x8181, 0, 0, 0)
    chip.readout_request()
    assert chip.readout_pending and chip.stream is None

    # starting at once, as the first plan did, reads a bin whose write is in flight
    with pytest.raises(SameAddressConflict):
        chip.start_readout()
