import pytest

from drive import idle, run_record
from stimulus import count_packet, quiet_packet, readout_packet, step_packet, template_packet
from tarawa_model import READOUT, RECORD_WORDS, Chip


def flat(k):
    return (128, 128, 128, 128)


def record_with_pushes(chip, pushes, blank=0):
    """One record whose words in `pushes` carry a push as well as word 0."""
    for k in range(RECORD_WORDS):
        chip.step(0x8080, 0x8080, 1 if k == 0 or k in pushes else 0, blank, 0)


def hold(push_error, hold_taps=0):
    payload = push_error << 1 | hold_taps
    return [0x6, payload, 0x6 ^ payload]


# packet

@pytest.mark.parametrize("nibbles, hold_taps, push_error", [
    ([0x6, 0x0, 0x6], 0, 0),
    ([0x6, 0x1, 0x7], 1, 0),
    ([0x6, 0x2, 0x4], 0, 1),
    ([0x6, 0x3, 0x5], 1, 1),
    ([0x6, 0xE, 0x8], 0, 1),
    ([0x6, 0xD, 0xB], 1, 0),
    ([0x6, 0xB, 0xD], 1, 1),
])
def test_every_hold_writes_both_bits(nibbles, hold_taps, push_error):
    for before in (0, 1):
        chip = Chip()
        chip.settings.update(hold_taps=before, push_error=before)
        assert chip.packet(nibbles) == "hold"
        assert chip.settings["hold_taps"] == hold_taps
        assert chip.settings["push_error"] == push_error
        assert chip.counts == [0, 0, 0, 0] and not chip.error


@pytest.mark.parametrize("nibbles", [[0x6, 0x2, 0x5], [0x6, 0x2], [0x6, 0x2, 0x4, 0x0],
                                     [0x6, 0x0, 0x7]])
def test_a_bad_hold_changes_neither_bit(nibbles):
    for before in (0, 1):
        chip = Chip()
        chip.settings.update(hold_taps=before, push_error=before)
        assert chip.packet(nibbles) == "dropped"
        assert chip.settings["hold_taps"] == before
        assert chip.settings["push_error"] == before


@pytest.mark.parametrize("nibbles", [
    step_packet(9, 14), step_packet(9, 12),
    quiet_packet(100, 302), quiet_packet(100, 300),
    count_packet(3), count_packet(2),
    template_packet(1, 1, 5, 6), template_packet(1, 1, 6, 4),
    readout_packet(),
])
def test_other_packets_leave_it_alone(nibbles):
    for before in (0, 1):
        chip = Chip()
        chip.settings["push_error"] = before
        assert chip.packet(nibbles) not in ("dropped", "hold")
        assert chip.settings["push_error"] == before


def test_reset_clears_it():
    chip = Chip()
    chip.packet(hold(1))
    chip.reset()
    assert chip.settings["push_error"] == 0
    record_with_pushes(chip, {700})
    assert chip.counts[2] == 1 and not chip.error


# host_error

def test_off_counts_ignored_pushes_without_an_error():
    chip = Chip()
    record_with_pushes(chip, {1, 700, RECORD_WORDS - 1})
    assert chip.counts[2] == 3 and not chip.error


def test_on_an_ignored_push_raises_it_at_once():
    chip = Chip()
    chip.packet(hold(1))
    for k in range(RECORD_WORDS):
        chip.step(0x8080, 0x8080, 1 if k in (0, 900) else 0, 0, 0)
        assert chip.error == (k >= 900)
    assert chip.counts[2] == 1 and chip.counts[3] == 0


def test_a_push_that_starts_a_record_raises_nothing():
    chip = Chip()
    chip.packet(hold(1))
    record_with_pushes(chip, set())
    record_with_pushes(chip, set())
    idle(chip, 3)
    record_with_pushes(chip, set())
    assert chip.counts[2] == 0 and not chip.error


def test_it_is_not_a_record_setting():
    # a HOLD in a record applies to the later pushes of the same record
    chip = Chip()
    for k in range(RECORD_WORDS):
        if k == 500:
            chip.packet(hold(1))
        if k == 1000:
            chip.packet(hold(0))
        chip.step(0x8080, 0x8080, 1 if k in (0, 300, 800, 1200) else 0, 0, 0)
        if k == 800:
            assert chip.error
            chip.error = False
    assert chip.counts[2] == 3 and not chip.error


@pytest.mark.parametrize("hold_first, raised", [(True, True), (False, False)])
def test_a_hold_placed_before_the_word_of_a_push_decides_it(hold_first, raised):
    chip = Chip()
    for k in range(RECORD_WORDS):
        if k == 600 and hold_first:
            chip.packet(hold(1))
        chip.step(0x8080, 0x8080, 1 if k in (0, 600) else 0, 0, 0)
        if k == 600 and not hold_first:
            chip.packet(hold(1))
    assert chip.error == raised


def test_drops_raise_it_whatever_the_setting():
    for push_error in (0, 1):
        chip = Chip()
        chip.packet(hold(push_error))
        chip.packet([0x7, 0x0, 0x7])
        assert chip.error and chip.counts[3] == 1


def test_the_readout_start_clears_it_and_not_the_request():
    chip = Chip()
    chip.packet(hold(1))
    record_with_pushes(chip, set())
    for k in range(RECORD_WORDS):
        if k == 100:
            chip.packet([0x5, 0x5])
            assert chip.readout_pending and chip.error
        chip.step(0x8080, 0x8080, 1 if k in (0, 50, 1500) else 0, 0, 0)
    assert chip.error and chip.state != READOUT
    steps = 0
    while not chip.pending_readout_ready():
        idle(chip, 1)
        steps += 1
    assert steps <= 4
    chip.start_readout()
    assert not chip.error
    # both pushes, before and after the request, count in this header
    assert chip.stream[:4] == [2, 0, 2, 0]


def test_a_push_in_the_start_cycle_raises_it_again():
    chip = Chip()
    chip.packet(hold(1))
    chip.settings["count"] = 1
    record_with_pushes(chip, set())
    idle(chip, 8)
    for k in range(RECORD_WORDS):
        if k == 200:
            chip.packet([0x5, 0x5])
            assert chip.state == READOUT and not chip.error
        chip.step(0x8080, 0x8080, 1 if k in (0, 200) else 0, 0, 0)
    # the header was taken before the push, which counts in the next one
    assert chip.stream[:4] == [1, 1, 0, 0]
    assert chip.error and chip.counts[2] == 1


def test_pushes_2020_words_apart_lose_every_second():
    chip = Chip()
    chip.packet(hold(1))
    raised = []
    for push in range(8):
        for k in range(2020):
            chip.step(0x8080, 0x8080, 1 if k == 0 else 0, 0, 0)
        raised.append(chip.error)
    assert chip.counts[2] == 4 and chip.counts[0] + chip.counts[1] == 4
    assert raised == [False] + [True] * 7


def test_pushes_2048_words_apart_lose_none():
    chip = Chip()
    chip.packet(hold(1))
    for push in range(8):
        run_record(chip, flat)
    assert chip.counts[2] == 0 and not chip.error
