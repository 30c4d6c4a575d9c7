import pytest

from stimulus import count_packet, readout_packet
from timeline import Case, CaseError, NS


def race(alternatives):
    case = Case("race")
    case.idle(30)
    case.send(count_packet(4))
    case.catch_up()
    case.record(noise=3)
    case.idle(13)
    start = case.slot
    case.record(noise=3)
    case.send(readout_packet(), at=case.time_of(start) - 60 * NS, alternatives=alternatives)
    case.catch_up()
    case.advance(350000)
    return case


def test_request_against_a_record_start_gives_both_outcomes():
    case = race(alternatives=True)
    case.simulate()
    headers = sorted(list(case.streams)[number][:4] for number in range(len(case.streams)))
    # before B starts the readout begins at once and B counts in the next header
    assert headers == [(1, 0, 0, 0), (2, 0, 0, 0)]
    assert len(case.segments[0]) == 2


def test_an_unplanned_race_is_refused():
    with pytest.raises(CaseError):
        race(alternatives=False).simulate()
