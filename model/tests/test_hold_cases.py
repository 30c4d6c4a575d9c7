import pytest

import gen_cases
import tarawa_model
import timeline
from stimulus import hold_packet
from timeline import Case, host_posedges_between

EARLY_LABEL = "hold on the third host_clk edge"


def readouts(case):
    """Per segment, the words of each readout that surely leave the pins."""
    streams = {number: stream for stream, number in case.streams.items()}
    return [sorted(tuple(streams[e[1]][:e[2] // 4] for e in path if e[0] == "r")
                   for path in paths) for paths in case.segments]


def early_case(monkeypatch=None, nibbles=None):
    if nibbles is not None:
        send = Case.send

        def replaced(self, packet, *args, label="", **options):
            return send(self, nibbles if label == EARLY_LABEL else packet, *args,
                        label=label, **options)
        monkeypatch.setattr(Case, "send", replaced)
    rings = [gen_cases.ring_table(gen_cases.mode_templates(0), {0: (13, 5), 1: (0, 0)})]
    case = Case("early", rings)
    case.idle(30)
    gen_cases.hold_right_after_reset(case, ring=1)
    case.simulate()
    return case


def test_early_hold_spans_host_clk_edges_three_to_five():
    case = early_case()
    early = [p for p in case.packets if p.label == EARLY_LABEL]
    assert len(early) == 4
    for packet in early:
        rise = max(r for f, r in case.resets if r < packet.first_sample)
        assert not packet.lost and packet.edge == 3
        assert host_posedges_between(rise, packet.last_sample) == 5


def test_early_hold_decides_the_bins(monkeypatch):
    held = readouts(early_case())
    adapted = readouts(early_case(monkeypatch, hold_packet(0)))
    # the first segment runs up to the first reset, and the last has no readout
    assert held[0] == adapted[0] and held[-1] == adapted[-1]
    assert all(a != b for a, b in zip(held[1:-1], adapted[1:-1]))


def mode_one_case():
    rings = [gen_cases.ring_table(gen_cases.mode_templates(1)),
             gen_cases.ring_table(gen_cases.mode_templates(1), {0: (6, 9), 1: (12, 2)})]
    case = Case("mode_one", rings)
    case.idle(30)
    gen_cases.hold_in_mode_one(case, ring=1)
    case.simulate()
    return case


def test_mode_one_part_shows_the_hold_of_mode_one_records(monkeypatch):
    honoured = readouts(mode_one_case())
    monkeypatch.setattr(tarawa_model.Record, "adapts",
                        property(lambda record: record.blank and not
                                 (record.hold and record.mode == 0)))
    ignored = readouts(mode_one_case())
    assert honoured != ignored


def test_early_hold_too_soon_is_refused(monkeypatch):
    # one host_clk cycle earlier puts the opcode on the second edge
    send = Case.send

    def sooner(self, packet, at=None, *args, label="", **options):
        if label == EARLY_LABEL:
            at -= timeline.HOST_PERIOD_PS
        return send(self, packet, at, *args, label=label, **options)
    monkeypatch.setattr(Case, "send", sooner)
    with pytest.raises(timeline.CaseError, match="edges 3 to 5"):
        early_case()
