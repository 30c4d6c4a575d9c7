import pytest

from drive import bins, idle, load, make_chip, run_record
from tarawa_model import (ARMED, COMPLETE, READOUT, Chip, UndefinedTemplate, RECORD_WORDS)
from stimulus import count_packet, quiet_packet, readout_packet, step_packet, template_packet


def constant(code):
    return lambda k: (code, code, code, code)


def test_step_packet_example():
    chip = Chip()
    assert step_packet(12, 9) == [0x1, 0xC, 0x9, 0x4]
    assert chip.packet(step_packet(12, 9)) == "step"
    assert (chip.settings["mu"], chip.settings["kb"]) == (12, 9)


@pytest.mark.parametrize("nibbles", [
    [0x1, 0xC, 0x9, 0x5],
    [0x1, 0xC, 0x9],
    [0x1, 0xC, 0x9, 0x4, 0x0],
    [0x0, 0x0],
    [0x9, 0x1, 0x8],
    [0x5],
])
def test_malformed_packets_are_dropped_and_counted(nibbles):
    chip = Chip()
    before = dict(chip.settings)
    assert chip.packet(nibbles) == "dropped"
    assert chip.counts == [0, 0, 0, 1] and chip.error
    assert chip.settings == before


def test_pushes_past_n_are_held_off():
    chip = make_chip(count=3)
    for number in range(5):
        run_record(chip, constant(129 + number))
    idle(chip, 8)
    assert chip.state == COMPLETE
    chip.readout_request()
    stream = chip.stream
    assert stream[:4] == [3, 2, 0, 0]
    assert set(bins(stream, 0)) == {(1 + 2 + 3) * 256}


def test_first_record_of_a_run_overwrites():
    chip = make_chip(count=1)
    assert all(value is None for value in chip.bins[0].data)
    run_record(chip, constant(120))
    idle(chip, 8)
    chip.readout_request()
    assert chip.stream[:4] == [1, 0, 0, 0]
    assert set(bins(chip.stream, 1)) == {-8 * 256}


def test_count_written_in_a_run_waits_for_the_next_run():
    chip = make_chip(count=3)
    run_record(chip, constant(129))
    chip.packet(count_packet(1))
    run_record(chip, constant(129))
    run_record(chip, constant(129))
    idle(chip, 8)
    assert chip.state == COMPLETE and chip.counts[0] == 3

    # raising N when complete does not resume the run
    chip.packet(count_packet(6))
    run_record(chip, constant(129))
    idle(chip, 8)
    assert chip.state == COMPLETE and chip.counts[:2] == [3, 1]


def test_push_inside_a_record_is_ignored_and_counted():
    chip = make_chip(count=2)
    for k in range(RECORD_WORDS):
        chip.step(0x8181, 0x8181, 1, 0, 0)
    chip.step(0x8181, 0x8181, 1, 0, 0)
    assert chip.counts[2] == RECORD_WORDS - 1 and chip.counts[0] == 2


def test_templates_are_undefined_after_reset():
    samples = [1000] * 1024
    chip = make_chip(mu=4)
    load(chip, 0, samples)
    run_record(chip, constant(140), blank=1)
    chip.reset()

    # zero weights need no template, a blank record does
    run_record(chip, constant(140), blank=0)
    with pytest.raises(UndefinedTemplate):
        run_record(chip, constant(140), blank=1)

    chip.reset()
    load(chip, 0, samples)
    run_record(chip, constant(140), blank=1)


def test_template_word_waits_for_the_read_window_and_a_second_is_dropped():
    chip = make_chip(count=4)
    load(chip, 0, [0] * 1024)
    chip.step(0x8080, 0x8080, 1, 0, 0)
    chip.packet(template_packet(0, 0, 3, 500))
    chip.packet(template_packet(0, 0, 4, 600))
    assert chip.counts[3] == 1 and chip.error
    for k in range(1, 512):
        chip.step(0x8080, 0x8080, 0, 0, 0)
    assert chip.templates[(0, 0)][3] == 0 and chip.holding is not None
    chip.step(0x8080, 0x8080, 0, 0, 0)
    assert chip.templates[(0, 0)][3] == 500 and chip.holding is None
    assert chip.templates[(0, 0)][4] == 0


def test_readout_request_during_a_readout_is_dropped():
    chip = make_chip(count=1)
    run_record(chip, constant(129))
    idle(chip, 8)
    chip.packet(readout_packet())
    assert chip.state == READOUT and chip.stream[:4] == [1, 0, 0, 0]
    chip.packet(readout_packet())
    assert chip.counts == [0, 0, 0, 1] and chip.error
    chip.end_readout()
    assert chip.state == ARMED
