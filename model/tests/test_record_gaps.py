import functools

import pytest

import record_gaps
from record_gaps import PATTERNS, bubbles
from stimulus import count_packet, readout_packet
from timeline import CORE_GRADES_PS, Case, CaseError


@functools.lru_cache(maxsize=None)
def built(period):
    case = Case("gaps", core_period_ps=period)
    return case, record_gaps.record_gaps(case)


@pytest.mark.parametrize("period", CORE_GRADES_PS)
def test_every_gap_meets_every_bubble(period):
    case, runs = built(period)
    averaged = [(gap, pattern) for run in runs for _, gap, pattern in run.planned[:-1]]
    assert set(averaged) == {(gap, pattern) for gap in range(4) for pattern in PATTERNS}
    held_off = [run.planned[-1][1] for run in runs]
    assert held_off == [0, 1, 2, 3]
    assert [run.aims[0][2] for run in runs] == [-1, 0, 1, 2]
    for run in runs:
        for word, _, pattern in run.planned:
            assert bubbles(case, case.slot_times, word) == pattern


@pytest.mark.parametrize("period", CORE_GRADES_PS)
def test_bubbles_are_checked_on_the_words_written(monkeypatch, period):
    case, runs = built(period)
    for run in runs:
        run.check()

    # one adc_clk edge less through the FIFO moves every step
    monkeypatch.setattr(record_gaps, "FIFO_WORDS", record_gaps.FIFO_WORDS - 1)
    with pytest.raises(CaseError, match="other bubbles"):
        for run in runs:
            run.check()


def test_runs_are_averaged_then_held_off():
    case, _ = built(8000)
    case.simulate()
    headers = sorted(stream[:4] for stream in case.streams)

    # where the model puts the READOUT ahead of the held-off push of a record
    # two or three words after the last, that push counts in the next header
    assert headers == sorted([(13, 1, 0, 0), (2, 1, 0, 0), (2, 1, 0, 0), (2, 0, 0, 0),
                              (2, 1, 0, 0), (2, 2, 0, 0)])
    assert len(case.segments[0]) == 2


def test_a_waiting_readout_starts_a_word_later_than_in_release_3_1():
    case = Case("wait")
    case.idle(30)
    case.send(count_packet(4))
    case.catch_up()
    start = case.slot
    case.record(noise=3)
    case.send(readout_packet(), at=case.time_of(start + 1000))
    last = case.slot - 1
    case.advance(335_000)
    starts = []
    original = Case.take_stream

    def take_stream(self, branch, slot, window, earliest_slot=None):
        if branch.chip.stream is not None:
            starts.append((window, earliest_slot))
        return original(self, branch, slot, window, earliest_slot)

    case.take_stream = take_stream.__get__(case)
    case.simulate()
    assert starts == [((last + 5, last + 11), last + 2)]
