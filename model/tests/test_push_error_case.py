import gen_cases
import push_error_cases
import timeline
from stimulus import hold_packet
from tarawa_model import Chip
from timeline import Case, NS


def checks(path):
    return [entry[1] for entry in path if entry[0] == "c"]


def aimed_case(parts):
    case = Case("aimed")
    case.idle(30)
    push_error_cases.aimed_parts(case, parts)
    case.reset(case.next_time() + 3 * NS, 40 * NS)
    case.advance(1000)
    case.simulate()
    return case


def test_aimed_part_allows_both_outcomes_and_ties_the_twin():
    case = aimed_case(1)
    # after reset, the aimed push, the sure push, the readout, and the same for the twin
    outcomes = sorted(checks(path) for path in case.segments[1])
    assert outcomes == [[0, 0, 1, 0, 0, 1], [0, 1, 1, 0, 1, 1]]


def test_aimed_parts_step_the_push_by_2500_ps():
    case = aimed_case(3)
    packets = [p for p in case.packets if p.label.startswith("HOLD against")]
    # each part pushes at record start, word W and word W + 80, twice
    pushes = [case.slot_times[s] for s, word in enumerate(case.words) if word[2]]
    assert len(pushes) == 6 * 3
    gaps = [pushes[6 * n + 1] - packet.last_sample for n, packet in enumerate(packets)]
    assert gaps == [push_error_cases.AIM_OFFSET_PS + 2500 * n for n in range(3)]
    twins = [pushes[6 * n + 4] - pushes[6 * n + 1] for n in range(3)]
    assert twins == [timeline.CLOCKS_REPEAT_PS] * 3


def mode_one_case(monkeypatch=None):
    if monkeypatch is not None:
        send = Case.send

        def replaced(self, nibbles, *args, label="", **options):
            if label == "mode 1 release with reserved bits":
                nibbles = hold_packet(0)
            return send(self, nibbles, *args, label=label, **options)
        monkeypatch.setattr(Case, "send", replaced)
    rings = [gen_cases.ring_table(gen_cases.mode_templates(1)),
             gen_cases.ring_table(gen_cases.mode_templates(1), {0: (6, 9), 1: (12, 2)})]
    case = Case("mode_one", rings)
    case.idle(30)
    gen_cases.hold_in_mode_one(case, ring=1)
    case.simulate()
    return case


def test_hold_case_release_with_bit_1_raises_host_error(monkeypatch):
    # the release packet 6 6 0 sets push_error, which a push later in the record shows
    path, = mode_one_case().segments[0]
    assert checks(path)[-1] == 1
    path, = mode_one_case(monkeypatch).segments[0]
    assert checks(path)[-1] == 0


def test_case_shows_a_hold_that_ignores_bit_1(monkeypatch):
    good = push_error_cases.push_error()
    good.simulate()
    packet = Chip.packet

    def bit_1_lost(self, nibbles):
        kind = packet(self, nibbles)
        if kind == "hold":
            self.settings["push_error"] = 0
        return kind
    monkeypatch.setattr(Chip, "packet", bit_1_lost)
    bad = push_error_cases.push_error()
    bad.simulate()
    differ = [number for number, (a, b) in enumerate(zip(good.segments, bad.segments))
              if [checks(p) for p in a] != [checks(p) for p in b]]
    # every segment but first_record's, the first with push_error off, the one
    # after the bad HOLD and the last, none of which takes a HOLD with bit 1 set
    assert differ == [2] + list(range(4, len(good.segments) - 1))
