import filecmp
import os

import pytest

import gen_cases
import push_error_cases
from record_gaps import record_gaps
from stimulus import hold_packet, step_packet
from timeline import (ADC_PERIOD_PS, CLOCKS_REPEAT_PS, CORE_GRADES_PS, HOST_PERIOD_PS, Case,
                      CaseError, NS, grade_folder)

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
HALF_REPEAT_PS = CLOCKS_REPEAT_PS // 2


# twin spacing

@pytest.mark.parametrize("period", CORE_GRADES_PS)
def test_clock_phases_repeat_at_both_grades(period):
    assert CLOCKS_REPEAT_PS % period == 0
    assert CLOCKS_REPEAT_PS % ADC_PERIOD_PS == 0 and CLOCKS_REPEAT_PS % HOST_PERIOD_PS == 0
    assert CLOCKS_REPEAT_PS // period == {8000: 12135, 9708: 10000}[period]


def twins(period, spacing, words=None):
    """A STEP and a HOLD one nibble shorter whose last nibbles come `spacing` apart."""
    case = Case("twins", core_period_ps=period)
    case.idle(30)
    step = case.send(step_packet(14, 15))
    hold = case.send(hold_packet(1), at=step.first_sample + HOST_PERIOD_PS + spacing - 15 * NS,
                     twin=(step, words or spacing // ADC_PERIOD_PS))
    assert hold.last_sample - step.last_sample == spacing


@pytest.mark.parametrize("period", CORE_GRADES_PS)
def test_twins_one_repeat_apart_pass_at_both_grades(period):
    twins(period, CLOCKS_REPEAT_PS)


def test_twins_half_a_repeat_apart_fail_at_8000_ps():
    twins(9708, HALF_REPEAT_PS)
    with pytest.raises(CaseError, match=r"6067\.5 core_clk periods"):
        twins(8000, HALF_REPEAT_PS)


def test_twins_must_be_their_words_apart():
    twins(8000, CLOCKS_REPEAT_PS + 40 * NS)
    with pytest.raises(CaseError, match="not 9708 adc_clk periods"):
        twins(8000, CLOCKS_REPEAT_PS + 40 * NS, CLOCKS_REPEAT_PS // ADC_PERIOD_PS)


@pytest.mark.parametrize("build", [gen_cases.hold, push_error_cases.push_error])
def test_case_twins_at_half_the_repeat_fail_at_8000_ps(monkeypatch, build):
    module = gen_cases if build is gen_cases.hold else push_error_cases
    monkeypatch.setattr(module, "CLOCKS_REPEAT_PS", HALF_REPEAT_PS)
    build(9708)
    with pytest.raises(CaseError, match="twin at a core_clk period of 8000 ps"):
        build(8000)


# core_clk edges

def test_core_edges_follow_the_period():
    for period in CORE_GRADES_PS:
        edges = Case("edges", core_period_ps=period).core_edges(100 * NS, 3)
        assert [b - a for a, b in zip(edges, edges[1:])] == [period, period]
        assert all(edge % 2 == 1 for edge in edges)
    with pytest.raises(CaseError, match="multiples of 4 ps"):
        Case("odd", core_period_ps=9710)


def first_word_after_a_stop(period, late):
    case = Case("core", core_period_ps=period)
    case.idle(30)
    stop = case.next_time() + 1000 * NS
    fall = stop + 500 * NS
    end = fall + 2000 * NS + late
    case.idle_until(end + 1000 * NS)
    case.reset(fall, 40 * NS)
    case.stop_core(stop, end)
    case.advance(1000)
    case.simulate()
    return next(s for s in range(case.first_slot_after(stop), len(case.words))
                if case.delivered[s])


def test_the_core_release_after_a_stop_follows_the_period():
    # The second core_clk edge after the stop lands before one adc_clk edge
    # at 8.0 ns and after it at 9.708 ns.
    assert first_word_after_a_stop(8000, 5000) + 1 == first_word_after_a_stop(9708, 5000)
    assert first_word_after_a_stop(8000, 0) == first_word_after_a_stop(9708, 0)


# the run at 9.708 ns

def records(case):
    return [line for line in case.adc_lines if line.split()[2:4] not in ([], ["0", "0"])]


def sent(packets):
    return [(packet.trigger, packet.nibbles) for packet in packets]


def test_sustained_opens_with_the_whole_of_domain_resets():
    opener = gen_cases.domain_resets(9708)
    case = gen_cases.sustained(9708)
    assert case.words[:opener.slot] == opener.words
    assert case.slot_times[:opener.slot] == opener.slot_times
    assert sent(case.packets[:len(opener.packets)]) == sent(opener.packets)
    assert case.resets[:len(opener.resets)] == opener.resets
    assert case.checks[:len(opener.checks)] == opener.checks
    assert (case.core_stops, case.host_stops, case.adc_stops) == \
        (opener.core_stops, opener.host_stops, opener.adc_stops)

    # then a reset after the opener's last word, and the workload's traffic
    # without its figure
    workload = gen_cases.workload(9708)
    fall, _ = case.resets[len(opener.resets)]
    assert fall > opener.slot_times[-1]
    assert len(case.resets) == len(opener.resets) + 2
    first, last = len(opener.packets), len(opener.packets) + len(workload.packets)
    assert [nibbles for _, nibbles in sent(case.packets[first:last])] == \
        [nibbles for _, nibbles in sent(workload.packets)]
    first, last = len(records(opener)), len(records(opener)) + len(records(workload))
    assert records(case)[first:last] == records(workload)
    assert [signal for _, signal in case.checks[len(opener.checks):]] == \
        [signal for _, signal in workload.checks]
    assert case.rings == workload.rings
    assert case.figure is None and workload.figure is not None

    # then another reset and the record gaps, whose stretches follow the
    # clock phases where they start
    gaps = Case("gaps", core_period_ps=9708)
    record_gaps(gaps)
    assert [nibbles for _, nibbles in sent(case.packets[len(opener.packets) +
                                                        len(workload.packets):])] == \
        [nibbles for _, nibbles in sent(gaps.packets)]
    assert len(records(case)) == len(records(opener)) + len(records(workload)) + \
        len(records(gaps))


# committed folders

def case_files(folder):
    return sorted(os.path.relpath(os.path.join(path, name), folder)
                  for path, _, names in os.walk(folder) for name in names)


def test_each_grade_has_every_case():
    names = sorted(build.__name__ for build in gen_cases.CASES)
    assert sorted(os.listdir(CASES)) == sorted(["README.rst"] + [grade_folder(period)
                                                                 for period in CORE_GRADES_PS])
    for period in CORE_GRADES_PS:
        assert sorted(os.listdir(os.path.join(CASES, grade_folder(period)))) == names


@pytest.mark.parametrize("period", CORE_GRADES_PS)
def test_each_grade_is_written_for_its_period(period):
    folder = os.path.join(CASES, grade_folder(period))
    for name in case_files(folder):
        with open(os.path.join(folder, name)) as text:
            first = text.readline().split()
        assert first[1:] == ["written", "by", "python3", "model/gen_cases.py", "--period-ps",
                             str(period)], name


@pytest.mark.parametrize("period", CORE_GRADES_PS)
def test_committed_push_error_case_is_what_the_generator_writes(tmp_path, period):
    gen_cases.write_case(period, "push_error", str(tmp_path))
    written = os.path.join(tmp_path, grade_folder(period), "push_error")
    committed = os.path.join(CASES, grade_folder(period), "push_error")
    files = case_files(committed)
    assert files == case_files(written)
    match, mismatch, errors = filecmp.cmpfiles(committed, written, files, shallow=False)
    assert (mismatch, errors) == ([], [])
