"""The cases must fail on the faults that the design review found: each case
is simulated once more with the fault in the model, and what the testbench
compares (readout streams and level checks) must change."""

import functools

import pytest

import gen_cases
from stimulus import count_packet, readout_packet
from timeline import Case, CaseError, NS


def seen(case):
    streams = [stream for stream, _ in sorted(case.streams.items(), key=lambda item: item[1])]
    return streams, case.segments


@functools.lru_cache(maxsize=None)
def simulated(build, fault=()):
    case = build()
    case.simulate(**dict(fault))
    return seen(case)


def compare(build, **fault):
    return simulated(build), simulated(build, tuple(sorted(fault.items())))


@pytest.mark.parametrize("build, fault", [
    (gen_cases.tap_update, {"round_updates": False}),
    (gen_cases.tap_update, {"saturate_weights": False}),
    (gen_cases.header_counts, {"latch_count": False}),
], ids=["S1 truncated tap update", "S3 wrapped weights", "S6 N not latched"])
def test_case_finds_the_fault(build, fault):
    good, bad = compare(build, **fault)
    assert good != bad


def test_truncation_moves_the_first_readout_of_tap_update():
    # the drift of the rounding case shows in the bins of the first run already
    good, bad = compare(gen_cases.tap_update, round_updates=False)
    assert good[0][0][:4] == bad[0][0][:4]
    assert good[0][0][4:] != bad[0][0][4:]


def test_n_written_in_a_run_would_end_it_early():
    good, bad = compare(gen_cases.header_counts, latch_count=False)
    # header word 0 of the first readout: three averaged records, not two
    assert good[0][0][0] == 3
    assert bad[0][0][0] == 2


def templates_after_reset(reload):
    case = Case("reload", [gen_cases.ring_table(gen_cases.mode_templates(0))])
    case.idle(30)
    case.send(count_packet(2))
    gen_cases.load_templates(case, 0)
    case.record(blank=1, ring=1, noise=2)
    case.advance(1000)
    case.reset(case.next_time(), 40 * NS)
    case.advance(300)
    if reload:
        gen_cases.load_templates(case, 0)
    case.record(blank=1, ring=1, noise=2)
    case.record(ring=1, noise=2)
    case.advance(1000)
    request = case.send(readout_packet())
    gen_cases.wait_readout(case, request)
    return case


def test_a_case_must_reload_templates_after_a_reset():
    with pytest.raises(CaseError, match="undefined template"):
        templates_after_reset(reload=False).simulate()
    templates_after_reset(reload=True).simulate()
