import pytest

import gen_cases
from stimulus import PUSH, count_packet, readout_packet
from timeline import ADC_PERIOD_PS, Case, CaseError, NS


def headers(case):
    """Header of every readout, in the order the streams first appear."""
    streams = sorted(case.streams.items(), key=lambda item: item[1])
    return [tuple(stream[:4]) for stream, _ in streams]


def started(name):
    case = Case(name)
    case.idle(30)
    return case


# adc_clk

def test_stopped_adc_clk_keeps_the_time_line():
    case = started("adc")
    case.send(count_packet(1))
    case.catch_up()
    last = case.slot
    case.stop_adc(5000)
    assert case.next_time() == case.time_of(last - 1) + 5010 * NS
    assert case.adc_lines[-1] == "stretch 5000000"
    case.reset(case.time_of(last) + 1000 * NS, 40 * NS)
    request = case.send(readout_packet(), at=case.time_of(last) + 2000 * NS)
    case.record(noise=2, length=2, rest_flags=PUSH)
    case.record(noise=2)
    case.advance(400000)
    case.simulate()

    # the readout starts inside the stop, at its own time
    start = case.first_slot_after(request.last_sample)
    assert start in case.phantom
    assert not any(case.delivered[s] for s in case.phantom)
    # the pushes on the first two edges after the restart are lost
    restart = last + 500
    assert not case.delivered[restart] and not case.delivered[restart + 1]
    assert case.delivered[restart + 2]


def test_a_push_right_after_reset_is_still_refused_while_adc_clk_runs():
    case = started("adc running")
    fall = case.next_time() + 200 * NS
    case.idle_until(fall + 45 * NS)
    case.reset(fall, 40 * NS)
    case.record(noise=2)
    case.advance(1000)
    with pytest.raises(CaseError, match="first or second adc_clk edge"):
        case.simulate()


def test_adc_clock_stopped_scenario():
    case = started("adc scenario")
    gen_cases.adc_clock_stopped(case)
    case.simulate()
    # the cut readout of a complete run, one in the armed state with the
    # dropped packet, and the record that the push on the third edge starts
    assert headers(case) == [(1, 1, 0, 0), (0, 0, 0, 1), (1, 0, 0, 0)]


# host_clk

def test_stopped_host_clk_counts_no_edges():
    case = started("host")
    fall = case.next_time() + 1000 * NS
    case.idle_until(fall + 3000 * NS)
    case.reset(fall, 40 * NS)
    case.stop_host(fall - 500 * NS, fall + 2000 * NS)
    rise = fall + 40 * NS
    third = case.host_edge(rise, 3)
    assert third > fall + 2000 * NS
    assert case.host_posedges_between(rise, third) == 3
    packet = case.send(count_packet(2), at=third - 15 * NS)
    assert packet.first_sample == third
    case.advance(1000)
    case.simulate()
    assert packet.edge == 3 and not packet.lost


def test_a_packet_can_not_run_into_a_stop_of_host_clk():
    case = started("host cut")
    packet = case.send(count_packet(2))
    with pytest.raises(CaseError, match="meets a stop"):
        case.stop_host(packet.first_sample + 40 * NS, packet.first_sample + 1000 * NS)


def test_host_outputs_are_low_until_the_host_side_leaves_reset():
    case = started("levels")
    fall, rise = 1000 * NS, 1040 * NS
    case.resets.append((fall, rise))
    case.host_stops.append((900 * NS, 5000 * NS))

    class Complete:
        host_ready = True
        host_error = True

    fifth = case.host_edge(rise, 5)
    assert fifth > 5000 * NS
    assert case.check_level(Complete, "ready", 4000 * NS) == 0
    assert case.check_level(Complete, "ready", fifth + 20 * NS) == 1
    with pytest.raises(CaseError, match="stopped"):
        case.check_level(Complete, "error", 950 * NS)


def test_readout_bytes_stop_where_a_clock_stops():
    case = started("halt")
    case.resets.append((10000 * NS, 10040 * NS))
    case.resets.append((20000 * NS, 20040 * NS))
    case.host_stops.append((9000 * NS, 11000 * NS))
    case.core_holds.append((19000 * NS, 21000 * NS))
    assert case.output_halt(10000 * NS) == (9000 * NS, 0)
    # the readout FIFO still empties after core_clk stops
    assert case.output_halt(20000 * NS) == (19000 * NS, 40)
    assert case.output_halt(30000 * NS) == (30000 * NS, 0)


def test_host_clock_stopped_scenario():
    case = started("host scenario")
    gen_cases.host_clock_stopped(case)
    case.simulate()
    # sixteen records at the reset value of N, one ignored push and the
    # dropped packet on the third edge after the restart
    assert headers(case) == [(1, 0, 0, 0), (16, 0, 1, 1)]


# core_clk

def held(push_at=None, packet_end=None):
    case = started("core")
    stop = case.next_time() + 1000 * NS
    fall = stop + 500 * NS
    end = fall + 2000 * NS
    case.idle_until(fall + 10 * NS)
    case.reset(fall, 40 * NS)
    case.stop_core(stop, end)
    _, second, third = case.core_edges(end, 3)
    if push_at is not None:
        case.idle_until(push_at(case, second, third))
        case.record(noise=2)
    if packet_end is not None:
        gen_cases.send_ending_on(case, gen_cases.BAD_OPCODE,
                                 case.host_edge(packet_end(second, third), 1), "probe")
    case.idle_until(end + 1000 * NS)
    case.advance(1000)
    case.simulate()
    return case, second, third


def test_the_core_takes_words_from_the_last_adc_clk_edge_before_its_release():
    case, second, _ = held()
    first = case.first_slot_after(second) - 1
    assert case.time_of(first) < second < case.time_of(first + 1)
    assert case.delivered[first] and not case.delivered[first - 1]


def test_first_transfers_after_core_clk_restarts():
    held(push_at=lambda case, second, third: case.adc_edge(third, 1),
         packet_end=lambda second, third: third)
    with pytest.raises(CaseError, match="push at"):
        held(push_at=lambda case, second, third: case.adc_edge(second, 1) - ADC_PERIOD_PS)
    with pytest.raises(CaseError, match="third core_clk edge"):
        held(packet_end=lambda second, third: second)


def test_packets_ending_while_the_core_is_held_are_lost():
    case, second, _ = held(packet_end=lambda second, third: second - 60 * NS)
    assert case.packets[-1].lost


def test_core_clock_stopped_scenario():
    case = started("core scenario")
    gen_cases.core_clock_stopped(case)
    case.simulate()
    # nothing sent while the core was held counts; the packet that ends
    # after the third edge does
    assert headers(case) == [(1, 0, 0, 0), (2, 0, 0, 1)]


# packets in flight at a reset

def test_a_readout_request_near_a_reset_needs_the_flag():
    def build(near):
        case = started("near")
        request = case.send(readout_packet())
        request.near_reset = near
        fall = request.last_sample + 120 * NS
        case.idle_until(fall + 10 * NS)
        case.reset(fall, 40 * NS)
        case.advance(1000)
        case.simulate()
        return case, request
    case, request = build(True)
    assert request.lost and not case.streams
    with pytest.raises(CaseError, match="too close"):
        build(False)
