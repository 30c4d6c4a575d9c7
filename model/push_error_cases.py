"""The push_error case of release 2.1, for gen_cases.py."""

from stimulus import (PUSH, count_packet, packet, quiet_packet, readout_packet, step_packet,
                      template_packet)
from timeline import (ADC_PERIOD_PS, CLOCKS_REPEAT_PS, CORE_PERIOD_PS, HOST_PERIOD_PS, CaseError,
                      NS)

# The adc_clk edge of word W in the first aimed part comes this long after the
# HOLD's last nibble is sampled (so 9.75 ns before it), and 2.5 ns later in
# each part after that, which takes the twelve parts across the core cycle in
# which the chip takes the HOLD. Adc_clk edges sit 250 ps off the host_clk grid.
AIM_OFFSET_PS = -9_750
AIM_WORD = 1000


def hold_settings(push_error, hold_taps=0):
    """HOLD packet writing both of its settings."""
    return packet(0x6, ((push_error << 1) | hold_taps, 1))


def push_error(core_period_ps=CORE_PERIOD_PS):
    # The bench takes twelve runs at most, so this case opens with the whole
    # of first_record and takes the place of that run.
    # It is imported here because gen_cases imports this module.
    from gen_cases import first_record
    case = first_record(core_period_ps)
    case.name = "push_error"
    case.description = ("first_record, then push error: off after reset, on, off again, other "
                        "packets leaving it alone, a bad HOLD, an ignored push between a "
                        "readout request and its start, pushes 2,020 words apart, and HOLD "
                        "packets aimed across an ignored push in 2.5 ns steps")

    def reset():
        case.reset(case.next_time() + 3 * NS, 40 * NS)
        case.advance(300)
        case.check("error")

    def word_time(start, k):
        return case.slot_times[start + k]

    def request_readout(after):
        request = case.send(readout_packet(), at=after, label="readout")
        case.check("error", at=request.last_sample + 2000 * NS)
        return request

    # Off after reset, ignored pushes are counted and host_error stays low,
    # whatever bit 1 of the other packets' fields says.
    reset()
    start = case.slot
    case.record(noise=3, base=(3, -2), seed=2301,
                marks={1: PUSH, 300: PUSH, 700: PUSH, 1100: PUSH, 1500: PUSH, 2047: PUSH})
    bit_one_set = [step_packet(9, 14), quiet_packet(100, 302), count_packet(3),
                   template_packet(1, 1, 5, 6)]
    for number, nibbles in enumerate(bit_one_set):
        case.send(nibbles, at=word_time(start, 200 + 400 * number))
        case.check("error", at=word_time(start, 350 + 400 * number))
    case.record(noise=3, base=(3, -2), seed=2302)
    case.advance(1000)
    case.check("error")
    request_readout(case.next_time())
    case.advance(5000)

    # On, then off again, then on with packets of every other kind whose
    # payload bit 1 is clear
    reset()
    case.send(hold_settings(1))
    case.catch_up()
    start = case.slot
    case.record(noise=3, base=(-4, 6), seed=2310, marks={1000: PUSH})
    case.check("error", at=word_time(start, 900))
    case.check("error", at=word_time(start, 1040))
    case.advance(1000)
    request_readout(case.next_time())
    case.advance(3000)
    case.send(hold_settings(0, hold_taps=1), label="off again")
    case.catch_up()
    start = case.slot
    case.record(noise=3, base=(-4, 6), seed=2311, marks={1000: PUSH, 1800: PUSH})
    case.check("error", at=word_time(start, 1040))
    case.send(hold_settings(1, hold_taps=1), at=word_time(start, 1100), label="on again")
    bit_one_clear = [step_packet(9, 12), quiet_packet(100, 300), count_packet(2),
                     template_packet(1, 1, 6, 4)]
    for number, nibbles in enumerate(bit_one_clear):
        case.send(nibbles, at=word_time(start, 1200 + 100 * number))
    case.check("error", at=word_time(start, 1840))
    case.advance(1000)

    # After reset it is off again. A dropped packet still raises host_error,
    # and a bad HOLD with bit 1 set leaves the setting alone.
    reset()
    start = case.slot
    case.record(noise=3, base=(5, 1), seed=2320, marks={1000: PUSH})
    case.check("error", at=word_time(start, 1040))
    case.send([0x6, 0x2, 0x5], at=word_time(start, 1200), label="HOLD with a bad check")
    case.check("error", at=word_time(start, 1400))
    case.record(noise=3, base=(5, 1), seed=2321)
    case.advance(1000)
    request_readout(case.next_time())
    case.advance(3000)
    start = case.slot
    case.record(noise=3, base=(5, 1), seed=2322, marks={1000: PUSH})
    case.check("error", at=word_time(start, 1040))
    case.advance(1000)

    # A readout requested in a record waits for its end. An error from before
    # the request stays until the readout starts, and so does one from a push
    # ignored in between, which counts in that readout's header.
    reset()
    case.send(hold_settings(1))
    case.catch_up()
    case.record(noise=3, base=(-2, -7), seed=2330)
    start = case.slot
    case.record(noise=3, base=(-2, -7), seed=2331, marks={50: PUSH, 1500: PUSH})
    case.send(readout_packet(), at=word_time(start, 100), label="readout inside a record")
    case.check("error", at=word_time(start, 300))
    case.check("error", at=word_time(start, 1600))
    case.idle(150)
    case.check("error")
    case.advance(5000)

    # Pushes 2,020 words apart lose every second one, which falls inside the
    # record that the one before started.
    reset()
    case.send(hold_settings(1))
    case.catch_up()
    start = case.slot
    for number in range(8):
        case.record(noise=3, base=(6, 2), seed=2340 + number, length=2020)
    case.check("error", at=word_time(start, 1900))
    case.check("error", at=word_time(start, 2060))
    case.advance(1000)
    request_readout(case.next_time())
    case.advance(5000)

    aimed_parts(case)

    reset()
    case.check("ready")
    case.advance(1000)
    return case


def aimed_parts(case, parts=12):
    """HOLD packets setting push_error aimed across an ignored push at word
    W of a record, with W moved 2.5 ns later in each part, each part from a
    reset. One repeat of the clock phases later, after a readout has cleared
    host_error and push_error is off again, a second HOLD lands exactly as
    far from word W of the next record, so both must give the same outcome.
    A sure push 80 words after W raises host_error in every outcome."""
    repeat_words = CLOCKS_REPEAT_PS // ADC_PERIOD_PS
    word = AIM_WORD
    for number in range(parts):
        shift = 2500 * number
        case.reset(case.next_time() + 3 * NS, 40 * NS)
        case.advance(300)
        case.check("error")

        start = case.slot
        natural = case.next_time() + word * ADC_PERIOD_PS
        # The last nibble comes 50 to 70 ns after `at`, so the stretch before
        # word W stays between the shift and 20 ns more.
        lead = AIM_OFFSET_PS + 50 * NS
        first = case.send(hold_settings(1), at=natural - lead, alternatives=True,
                          label=f"HOLD against word {word} moved by {shift} ps")
        stretch = first.last_sample + AIM_OFFSET_PS + shift - natural
        if stretch <= 0 or stretch % 500:
            raise CaseError(f"aimed part {number}: no stretch of adc_clk gives the aim")
        marks = {word: PUSH, word + 80: PUSH}
        case.record(noise=3, base=(4, -4), seed=2400 + 10 * number, stretches={word: stretch},
                    marks=marks)
        case.check("error", at=case.slot_times[start + word + 40])
        case.check("error", at=case.slot_times[start + word + 150])
        case.idle(repeat_words - 2048)
        request = case.send(readout_packet(), at=case.slot_times[start + 2148],
                            label="readout between the aimed HOLD packets")
        case.check("error", at=request.last_sample + 2000 * NS)
        case.send(hold_settings(0), at=case.slot_times[start + 2300],
                  label="off between the aimed HOLD packets")

        negedge = first.first_sample - HOST_PERIOD_PS // 2 + CLOCKS_REPEAT_PS
        start = case.slot
        case.send(hold_settings(1), at=negedge - HOST_PERIOD_PS // 2, alternatives=True,
                  twin=(first, repeat_words), label=f"twin of the HOLD moved by {shift} ps")
        case.record(noise=3, base=(4, -4), seed=2401 + 10 * number, marks=marks)
        case.check("error", at=case.slot_times[start + word + 40])
        case.check("error", at=case.slot_times[start + word + 150])
