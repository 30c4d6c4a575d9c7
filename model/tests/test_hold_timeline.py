import pytest

import gen_cases
from stimulus import hold_packet, readout_packet, step_packet, template_packet
from timeline import ADC_PERIOD_PS, CLOCKS_REPEAT_PS, Case, CaseError, NS

REPEAT_WORDS = CLOCKS_REPEAT_PS // ADC_PERIOD_PS


def probes(twin=True, hold_delay=0):
    """A STEP aimed at the start of blank record P1 and a HOLD aimed at the
    start of blank record P2, one repeat of the clock phases later."""
    templates = gen_cases.mode_templates(0)
    case = Case("probes", [gen_cases.ring_table(templates, {0: (13, 5), 1: (0, 0)})])
    case.idle(30)
    for index in range(1024):
        case.send(template_packet(0, 0, index, templates[0][index]))
    case.catch_up()
    case.idle(10)
    step = case.send(step_packet(14, 15), at=case.next_time() - 80 * NS, alternatives=True)
    case.record(blank=1, ring=1, base=(3, 0), noise=0)
    case.idle(REPEAT_WORDS - 2048)
    edge = step.first_sample - 10 * NS
    case.send(hold_packet(1), at=edge + CLOCKS_REPEAT_PS + 10 * NS + hold_delay,
              alternatives=True, twin=(step, REPEAT_WORDS) if twin else None)
    case.record(blank=1, ring=1, base=(3, 0), noise=0)
    case.record(ring=1, base=(3, 0), noise=0)
    case.advance(1000)
    request = case.send(readout_packet())
    gen_cases.wait_readout(case, request)
    case.simulate()
    return case


def test_twin_lands_with_its_twin():
    # each packet alone may land before or after its record's start
    assert len(probes(twin=False).segments[0]) == 4
    assert len(probes(twin=True).segments[0]) == 2


def test_twin_must_keep_the_phase():
    with pytest.raises(CaseError, match="twin"):
        probes(twin=True, hold_delay=200 * NS)
