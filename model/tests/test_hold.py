import pytest

import tarawa_model
from drive import bins, idle, load, make_chip, run_record, word
from tarawa_model import ARMED, READOUT, RECORD_WORDS, WEIGHT_DELAY, Chip

TEMPLATE = [(9000 * (1 - 2 * ((n // 7) % 2)) * (1024 - n)) // 1024 for n in range(1024)]


def ringing(k):
    # ringing in the template's window, a constant offset after it
    swing = 40 if (k // 3) % 2 else -40
    if k < 512:
        return (128 + swing, 128 - swing // 2, 128 + swing // 4, 128 - swing)
    return (131, 126, 129, 127)


def leak(k):
    # a blank record with ion signal in it, which would spoil the weights
    return tuple(128 + ((k * 37 + lane * 11) % 61) - 30 for lane in range(4))


def trained_chip(**options):
    chip = Chip(**options)
    chip.settings.update(mu=6, count=8)
    load(chip, 0, TEMPLATE)
    run_record(chip, ringing, blank=1)
    idle(chip, 8)
    assert any(w != 0 for lane in chip.weights for w in lane)
    return chip


def weights(chip):
    return [list(lane) for lane in chip.weights]


# packet

def test_hold_packet_examples():
    chip = Chip()
    assert chip.settings["hold_taps"] == 0
    assert chip.packet([0x6, 0x1, 0x7]) == "hold"
    assert chip.settings["hold_taps"] == 1
    assert chip.packet([0x6, 0x0, 0x6]) == "hold"
    assert chip.settings["hold_taps"] == 0
    assert chip.counts == [0, 0, 0, 0] and not chip.error


@pytest.mark.parametrize("nibbles, value", [
    ([0x6, 0xB, 0xD], 1),
    ([0x6, 0xF, 0x9], 1),
    ([0x6, 0xE, 0x8], 0),
    ([0x6, 0x2, 0x4], 0),
])
def test_reserved_bits_are_ignored(nibbles, value):
    chip = Chip()
    chip.settings["hold_taps"] = 1 - value
    assert chip.packet(nibbles) == "hold"
    assert chip.settings["hold_taps"] == value
    assert chip.counts == [0, 0, 0, 0] and not chip.error


@pytest.mark.parametrize("nibbles", [
    [0x6, 0x0, 0x7],
    [0x6, 0x1, 0x6],
    [0x6, 0x6],
    [0x6],
    [0x6, 0x0, 0x6, 0x0],
    [0x6, 0x0, 0x0, 0x6],
    [0x7, 0x0, 0x7],
])
def test_bad_hold_packets_are_dropped_and_counted(nibbles):
    chip = Chip()
    chip.settings["hold_taps"] = 1
    assert chip.packet(nibbles) == "dropped"
    assert chip.counts == [0, 0, 0, 1] and chip.error
    assert chip.settings["hold_taps"] == 1


def test_reset_clears_the_hold():
    chip = trained_chip()
    chip.packet([0x6, 0x1, 0x7])
    chip.reset()
    assert chip.settings["hold_taps"] == 0
    load(chip, 0, TEMPLATE)
    run_record(chip, ringing, blank=1)
    idle(chip, 8)
    assert any(w != 0 for lane in chip.weights for w in lane)


# weight update

def test_held_blank_record_changes_no_weight():
    chip = trained_chip()
    before = weights(chip)
    chip.packet([0x6, 0x1, 0x7])
    run_record(chip, leak, blank=1)
    idle(chip, 8)
    assert weights(chip) == before

    chip.packet([0x6, 0x0, 0x6])
    run_record(chip, leak, blank=1)
    idle(chip, 8)
    assert weights(chip) != before


def test_hold_during_a_record_applies_from_the_next():
    held = trained_chip()
    free = trained_chip()
    for k in range(RECORD_WORDS):
        for chip in (held, free):
            adc_a, adc_b = word(*leak(k))
            chip.step(adc_a, adc_b, 1 if k == 0 else 0, 1, 0)
        # inside the template's window, where the updates are not zero
        if k == 100:
            held.packet([0x6, 0x1, 0x7])
    idle(held, 8)
    idle(free, 8)
    # the record in progress kept hold_taps = 0 and adapted
    assert weights(held) == weights(free)
    after = weights(held)
    run_record(held, ringing, blank=1)
    idle(held, 8)
    assert weights(held) == after


def test_hold_taken_before_a_record_start_applies_to_it():
    chip = trained_chip()
    before = weights(chip)
    # the packet lands between the word before the push and the push itself
    chip.packet([0x6, 0x1, 0x7])
    adc_a, adc_b = word(*leak(0))
    chip.step(adc_a, adc_b, 1, 1, 0)
    assert chip.record.hold == 1
    for k in range(1, RECORD_WORDS):
        adc_a, adc_b = word(*leak(k))
        chip.step(adc_a, adc_b, 0, 1, 0)
    idle(chip, 8)
    assert weights(chip) == before


def test_normal_record_after_a_held_record_sees_the_weights_before_it():
    with_held = trained_chip()
    without = trained_chip()
    with_held.packet([0x6, 0x1, 0x7])
    without.packet([0x6, 0x1, 0x7])
    run_record(with_held, leak, blank=1)
    errors = []
    for chip in (with_held, without):
        seen = []
        for k in range(RECORD_WORDS):
            adc_a, adc_b = word(*ringing(k))
            seen.append(chip.step(adc_a, adc_b, 1 if k == 0 else 0, 0, 0))
        errors.append(seen)
    assert errors[0] == errors[1]
    assert any(e != 0 for step in errors[0][:512] for e in step)


def test_held_blank_records_during_a_readout():
    chip = trained_chip()
    chip.settings["count"] = 1
    run_record(chip, ringing)
    idle(chip, 8)
    chip.packet([0x5, 0x5])
    stream = list(chip.stream)
    assert chip.state == READOUT and stream[:4] == [1, 0, 0, 0]

    # HOLD in a readout is taken, with no count and no error
    before = weights(chip)
    chip.packet([0x6, 0x1, 0x7])
    assert chip.counts == [0, 0, 0, 0] and not chip.error and chip.state == READOUT
    run_record(chip, leak, blank=1)
    idle(chip, 8)
    assert weights(chip) == before

    chip.packet([0x6, 0x0, 0x6])
    run_record(chip, leak, blank=1)
    idle(chip, 8)
    assert weights(chip) != before
    assert chip.counts == [0, 0, 0, 0]
    chip.end_readout()
    assert chip.state == ARMED


# The hold belongs to the sample that made the update. A model that applies it
# when the update is written (hold_at_sample=False) differs only in the updates
# that cross a record boundary, and with 1,024-sample templates those are zero.

def alternating(chip, gaps=(0, 1, 2, 3, 0, 40)):
    """Back-to-back blank records alternating adapting and held, each pair
    followed by a normal record. Returns every word's errors and the readout."""
    errors = []

    def record(codes, blank):
        for k in range(RECORD_WORDS):
            adc_a, adc_b = word(*codes(k))
            errors.append(chip.step(adc_a, adc_b, 1 if k == 0 else 0, blank, 0))

    chip.settings.update(mu=0, count=len(gaps))
    for number, gap in enumerate(gaps):
        first, second = (0, 1) if number % 2 == 0 else (1, 0)
        chip.packet([0x6, first, 0x6 ^ first])
        record(leak, 1)
        chip.packet([0x6, second, 0x6 ^ second])
        idle(chip, gap)
        record(ringing, 1)
        chip.packet([0x6, 0x0, 0x6])
        record(ringing, 0)
    idle(chip, 8)
    chip.packet([0x5, 0x5])
    return errors, chip.stream


def test_boundary_updates_are_zero_with_1024_sample_templates():
    chip = make_chip(mu=0)
    load(chip, 0, [32767 if n % 2 else -32768 for n in range(1024)])
    start = chip.steps
    run_record(chip, lambda k: (255, 0, 255, 0), blank=1)
    made = {s - start: gains for s, gains in chip.updates}
    # the updates still queued after the last word are those that cross the boundary
    assert sorted(made) == list(range(RECORD_WORDS - WEIGHT_DELAY, RECORD_WORDS))
    assert all(g == [0, 0] for lanes in made.values() for _, g in lanes)


def test_hold_at_write_gives_the_same_pins_with_1024_sample_templates():
    chips = [trained_chip(), trained_chip(hold_at_sample=False)]
    results = [alternating(chip) for chip in chips]
    assert results[0] == results[1]
    assert bins(results[0][1], 0) != [0] * 4096


def test_hold_at_write_differs_with_a_longer_template(monkeypatch):
    # A template reaching every word of a record gives non-zero updates at
    # the boundary, and only then the two rules part.
    monkeypatch.setattr(tarawa_model, "TEMPLATE_SAMPLES", 4096)
    long_template = [TEMPLATE[n % 1024] for n in range(4096)]
    seen = []
    for hold_at_sample in (True, False):
        chip = Chip(hold_at_sample=hold_at_sample)
        chip.settings["mu"] = 6
        for channel in (0, 1):
            chip.templates[(channel, 0)] = list(long_template)
        run_record(chip, leak, blank=1)
        chip.packet([0x6, 0x1, 0x7])
        run_record(chip, leak, blank=1)
        idle(chip, 8)
        seen.append(weights(chip))
    assert seen[0] != seen[1]
