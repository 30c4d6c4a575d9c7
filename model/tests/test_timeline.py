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


def held_core(push_after, packet_after=None):
    case = Case("held")
    case.idle(30)
    fall = case.next_time() + 1000 * NS
    case.idle_until(fall + 1000 * NS)
    case.reset(fall, 40 * NS, core_held=1000 * NS)
    case.idle_until(fall + push_after * NS)
    case.record(noise=3)
    if packet_after is not None:
        case.send(count_packet(2), at=fall + packet_after * NS)
    case.catch_up()
    case.advance(1000)
    return case


def test_traffic_waits_for_core_clk_after_a_held_reset():
    held_core(push_after=1500, packet_after=1500).simulate()
    with pytest.raises(CaseError, match="push"):
        held_core(push_after=1100).simulate()
    with pytest.raises(CaseError, match="core_clk has restarted"):
        held_core(push_after=1500, packet_after=1100).simulate()
