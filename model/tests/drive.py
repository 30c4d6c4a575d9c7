"""Small drivers for stepping the model directly."""

from tarawa_model import Chip, RECORD_WORDS


def word(a0=128, a1=128, b0=128, b1=128):
    return a0 | a1 << 8, b0 | b1 << 8


def run_record(chip, codes, blank=0, mode=0, push=1):
    """Step one record; codes(k) gives the four lane codes of word k."""
    for k in range(RECORD_WORDS):
        adc_a, adc_b = word(*codes(k))
        chip.step(adc_a, adc_b, push if k == 0 else 0, blank, mode)


def idle(chip, count):
    for _ in range(count):
        chip.step(0x8080, 0x8080, 0, 0, 0)


def load(chip, mode, samples):
    for channel in (0, 1):
        for index in range(1024):
            chip.template_word(channel, mode, index, samples[index])


def bins(stream, channel):
    start = 4 + 4096 * channel
    return stream[start:start + 4096]


def make_chip(**settings):
    chip = Chip()
    chip.settings.update(settings)
    return chip
