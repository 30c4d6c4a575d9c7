from drive import idle, load, make_chip, run_record
from tarawa_model import Chip, RECORD_WORDS

TAIL = 50
NOISE_CODES = 1


def noisy(k):
    # codes 127, 128 and 129 in turn on every lane: x of -256, 0 and +256 LSB
    return tuple(128 + ((k + lane) % 3 - 1) * NOISE_CODES for lane in range(4))


def tail_chip(round_updates):
    chip = Chip(round_updates=round_updates)
    load(chip, 0, [TAIL] * 1024)
    return chip


def test_rounded_tap_update_does_not_drift_on_a_small_tail():
    chip = tail_chip(round_updates=True)
    run_record(chip, noisy, blank=1)
    idle(chip, 8)
    assert chip.settings["mu"] == 15
    assert chip.weights == [[0, 0]] * 4


def test_truncated_tap_update_would_drift():
    chip = tail_chip(round_updates=False)
    run_record(chip, noisy, blank=1)
    idle(chip, 8)
    assert all(w < -100 for lane in chip.weights for w in lane)


def test_weights_saturate_at_the_18_bit_limits():
    chip = make_chip(mu=0)
    load(chip, 0, [30000 if n % 2 else -30000 for n in range(1024)])
    run_record(chip, lambda k: (255, 0, 0, 255) if k % 3 else (0, 255, 255, 0), blank=1)
    idle(chip, 8)
    flat = [w for lane in chip.weights for w in lane]
    assert max(flat) == (1 << 17) - 1 and min(flat) == -(1 << 17)


def test_update_reaches_the_prediction_four_words_later():
    # One template sample makes the only update (word 10) and the only nonzero
    # products; the prediction of word s must use it exactly from s = 14.
    samples = [0] * 1024
    for n in (20, 26, 27, 28, 29):
        samples[n] = 20000
    chip = make_chip(mu=0)
    load(chip, 0, samples)
    errors = {}

    def codes(k):
        return (200, 128, 128, 128) if k == 10 else (128, 128, 128, 128)

    for k in range(16):
        a0, a1, b0, b1 = codes(k)
        errors[k] = chip.step(a0 | a1 << 8, b0 | b1 << 8, 1 if k == 0 else 0, 1, 0)[0]
    # word 13 (t[26]) still sees a zero weight, word 14 (t[28]) the new one
    assert errors[13] == 0
    assert errors[14] != 0


def test_baseline_settles_on_a_constant_offset():
    for kb, offset in ((8, 7), (8, -5), (3, 11)):
        chip = make_chip(quiet_start=0, quiet_length=4095, kb=kb, count=4)
        code = 128 + offset
        run_record(chip, lambda k: (code,) * 4)
        run_record(chip, lambda k: (code,) * 4)
        # the rounded baseline equals the offset, so the error is exactly zero
        assert all(((b + (1 << 14)) >> 15) == offset * 256 for b in chip.baselines), (kb, offset)


def test_baseline_rises_at_the_slowest_step():
    chip = make_chip(quiet_start=0, quiet_length=4095, kb=15)
    run_record(chip, lambda k: (131,) * 4)
    assert all(b > 0 for b in chip.baselines)
    first = list(chip.baselines)
    run_record(chip, lambda k: (131,) * 4)
    assert all(b > a for a, b in zip(first, chip.baselines))


def test_error_saturates_to_16_bits():
    chip = make_chip(count=1)
    chip.baselines = [-(1 << 30)] * 4
    errors = chip.step(0xFFFF, 0xFFFF, 1, 0, 0)
    assert errors == [32767] * 4
