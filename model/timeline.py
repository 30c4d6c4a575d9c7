"""Cases on a time line: ADC words, packets, resets and checks, and the
readout streams that the model expects from them.

Events that cross between clocks land in the core at a word that is only
known within a window. Each such event is tried at every placement in its
window where the outcome could change (before or after a push, a template
read window edge, a record end or another event). Placements that end in the
same chip state merge again. A case whose outcome depends on a placement is
refused, unless the event was sent with `alternatives=True`; the testbench
then accepts each outcome that the model found, and no other.

A packet sent with `twin=(earlier, words)` lands exactly `words` words after
the place where the earlier packet landed, in every branch. The case must give
the two packets the same phase against every clock (see CLOCKS_REPEAT_PS),
so that the chip takes them at the same point of their words too. A case is
built for one core_clk period, and the spacing of twins is checked against it.
"""

import bisect
import copy
import os

from stimulus import Segment, PUSH, RING_WORDS
from tarawa_model import BIN_WRITE_DELAY, Chip, STREAM_BYTES, STREAM_WORDS, ModelError

NS = 1000
ADC_FIRST_PS = 2250
ADC_PERIOD_PS = 10000
HOST_FIRST_PS = 5000
HOST_PERIOD_PS = 20000

# Bounds used to place events among words. They are wider than the design
# needs, so that a case refused here is one that a real chip could resolve
# either way.
STEP_LATENCY = (10 * NS, 70 * NS)
PACKET_LATENCY = (10 * NS, 160 * NS)
READOUT_END = (327_200 * NS, 328_700 * NS)
# A readout that waits for a record starts among these words after the one
# at which the model lands the record's last bin write, two words after the
# record's last. The chip makes that write in the cycle after the step that
# moves the seventh word after the record's last (release 3.1: the sixth),
# so the readout takes effect before the eighth or ninth word after it. The
# window is release 3.1's, one word later.
READOUT_START_WAIT = (3, 9)
FIRST_BYTE_LATENCY = 500 * NS
CORE_RESTART = 200 * NS
BYTE_PS = 10 * NS
MAX_BRANCHES = 64

# core_clk edges as the testbench makes them, from 1.001 ns on. Without
# +period_ns it runs at 9.708 ns, and it rounds the half period to an even
# picosecond.
CORE_FIRST_PS = 1001
CORE_PERIOD_PS = 9708
CORE_GRADES_PS = (8000, 9708)

# A packet whose last nibble comes this close before rst_n falls can't have
# shown anything at the pins, whether it reached the core or not.
UNSEEN_BEFORE_RESET = 150 * NS

IDLE_WORD = (0x8080, 0x8080, 0, 0, 0)

# core_clk at either grade, adc_clk and host_clk all return to the same
# phases after this time: 12,135 periods at 8.0 ns or 10,000 at 9.708 ns,
# 9,708 and 4,854 periods. Half of it would do at 9.708 ns alone, but is
# 6,067.5 periods at 8.0 ns.
CLOCKS_REPEAT_PS = 97_080_000

GENERATOR = "python3 model/gen_cases.py"


def grade_folder(core_period_ps):
    return f"core_{core_period_ps}ps"


class CaseError(Exception):
    pass


def host_negedge_after(time):
    """First falling edge of host_clk strictly after time."""
    first = HOST_FIRST_PS + HOST_PERIOD_PS // 2
    if time < first:
        return first
    return first + ((time - first) // HOST_PERIOD_PS + 1) * HOST_PERIOD_PS


def host_posedges_between(start, end):
    """Rising edges of host_clk in (start, end]."""
    def upto(time):
        if time < HOST_FIRST_PS:
            return 0
        return (time - HOST_FIRST_PS) // HOST_PERIOD_PS + 1
    return upto(end) - upto(start)


def off_edge(time):
    """Move a bench time off every clock edge (edges sit on 0 and 250 mod 500 ps, or odd ps)."""
    return time - time % 500 + 100


class Packet:
    def __init__(self, index, nibbles, trigger, first_negedge, alternatives, label, twin=None):
        self.index = index
        self.nibbles = nibbles
        self.trigger = trigger
        self.first_sample = first_negedge + HOST_PERIOD_PS // 2
        self.last_sample = self.first_sample + HOST_PERIOD_PS * (len(nibbles) - 1)
        self.frame_low = first_negedge + HOST_PERIOD_PS * len(nibbles)
        self.alternatives = alternatives
        self.label = label
        self.twin = twin
        self.lost = False
        self.near_reset = False
        self.edge = -1
        self.window = None

    def describe(self):
        text = "".join(f"{n:X}" for n in self.nibbles)
        return f"packet {self.label or text} sent at {self.first_sample / NS:.1f} ns"


class Branch:
    def __init__(self, chip):
        self.chip = chip
        self.placements = {}
        self.internal = []
        self.histories = {()}
        self.levels = []
        self.readout = None
        self.packet_floor = 0
        self.landed = {}

    def fork(self):
        other = copy.copy(self)
        other.chip = copy.deepcopy(self.chip)
        other.placements = dict(self.placements)
        other.landed = dict(self.landed)
        other.internal = [list(event) for event in self.internal]
        other.levels = list(self.levels)
        return other

    def signature(self, slot):
        return (self.chip.signature(),
                tuple(sorted((i, p) for i, p in self.placements.items() if p > slot)),
                tuple(tuple(e) for e in self.internal),
                self.readout, self.packet_floor, tuple(sorted(self.landed.items())))


class Case:
    def __init__(self, name, rings=(), description="", core_period_ps=CORE_PERIOD_PS):
        if core_period_ps <= 0 or core_period_ps % 4:
            raise CaseError(f"core_clk period of {core_period_ps} ps: the testbench makes "
                            "only multiples of 4 ps")
        self.name = name
        self.description = description
        self.core_period_ps = core_period_ps
        self.rings = [list(table) for table in rings]
        for table in self.rings:
            assert len(table) == RING_WORDS
        self.adc_lines = []
        self.slot_times = []
        self.words = []
        self.state = 1
        self.stretch_pending = 0
        self.packets = []
        self.resets = []
        self.core_stops = []
        self.core_holds = []
        self.host_stops = []
        self.adc_stops = []
        self.phantom = set()
        self.phantom_order = []
        self.checks = []
        self.figure = None
        self.host_free = 0
        self.reset(600, 100 * NS)

    # ADC side

    def next_time(self):
        if not self.slot_times:
            return ADC_FIRST_PS + self.stretch_pending
        return self.slot_times[-1] + ADC_PERIOD_PS + self.stretch_pending

    @property
    def slot(self):
        return len(self.words)

    def add(self, segment):
        self.adc_lines.append(segment.line())
        for word in segment.words(self.state, self.rings):
            self.slot_times.append(self.next_time())
            self.stretch_pending = 0
            self.words.append(word)
        self.state = segment.end_state
        return self

    def stretch(self, extra):
        """Lengthen the low phase before the next ADC word."""
        if extra % 500 or extra <= 0 or not self.words:
            raise CaseError("stretch must be a positive multiple of 500 ps after the first word")
        self.adc_lines.append(f"stretch {extra}")
        self.stretch_pending += extra
        return self

    def idle(self, count, noise=2, base=(0, 0), seed=0):
        if count <= 0:
            return self
        return self.add(Segment(count, 0, 0, base, 0, 0, noise, seed))

    def idle_until(self, time, noise=2):
        count = 0
        while self.next_time() + count * ADC_PERIOD_PS < time:
            count += 1
        if count:
            self.idle(count, noise)
        return self

    def record(self, blank=0, mode=0, ring=0, noise=2, base=(0, 0), rest_flags=0,
               length=2048, seed=0, first_flags=None, stretches=None, marks=None):
        """Add the words of one record. stretches maps a record word to the
        extra low time (ps) of adc_clk before it, and marks maps a record word
        to its own flags (a push inside the record, say)."""
        flags = PUSH | (blank and 2) | (mode and 4) if first_flags is None else first_flags
        stretches = stretches or {}
        marks = dict(marks or {})
        marks.setdefault(0, flags)
        cuts = sorted(set(stretches) | set(marks) | {0})
        for number, cut in enumerate(cuts):
            end = cuts[number + 1] if number + 1 < len(cuts) else length
            if cut in stretches:
                self.stretch(stretches[cut])
            self.add(Segment(end - cut, marks.get(cut, rest_flags), rest_flags, base, ring,
                             cut, noise, seed if cut == 0 else 0))
        return self

    def edge_slot(self, time, number):
        """Index of the number-th adc_clk rising edge after time (1 for the first)."""
        slot = self.first_slot_after(time) if self.slot_times and time <= self.slot_times[-1] \
            else None
        if slot is None:
            slot = self.slot
            next_time = self.next_time()
            while next_time <= time:
                slot += 1
                next_time += ADC_PERIOD_PS
        return slot + number - 1

    def advance(self, nanoseconds, noise=2):
        return self.idle_until(self.next_time() + nanoseconds * NS, noise)

    def catch_up(self, margin=500, noise=2):
        """Add idle words until every packet sent so far has landed."""
        return self.idle_until(self.host_free + margin * NS, noise)

    def host_edge(self, time, number):
        """Time of the number-th rising edge of host_clk after time."""
        edge = HOST_FIRST_PS
        if time >= edge:
            edge += ((time - edge) // HOST_PERIOD_PS + 1) * HOST_PERIOD_PS
        while True:
            if self.host_running(edge):
                number -= 1
                if number == 0:
                    return edge
            edge += HOST_PERIOD_PS

    # host side

    def send(self, nibbles, at=None, alternatives=False, label="", twin=None):
        """Queue a packet. It starts on the first host_clk falling edge after
        `at` (default: the next ADC word) once the previous packet and its
        idle cycle are done. twin is (earlier packet, words)."""
        trigger = off_edge(self.next_time() if at is None else at)
        negedge = host_negedge_after(max(trigger, self.host_free))
        packet = Packet(len(self.packets), list(nibbles), trigger, negedge, alternatives, label,
                        None if twin is None else (twin[0].index, twin[1]))
        if twin is not None:
            self.check_twin_spacing(packet, *twin)
        self.host_free = packet.frame_low
        self.packets.append(packet)
        self.check_host_running(packet)
        return packet

    def check_twin_spacing(self, packet, earlier, words):
        """Twins must meet every clock in the same phase. Both end on host_clk
        edges, so the time between their last nibbles must be a whole number
        of core_clk periods and exactly `words` adc_clk periods."""
        spacing = packet.last_sample - earlier.last_sample
        broken = []
        if spacing % self.core_period_ps:
            broken.append(f"{spacing / self.core_period_ps:.1f} core_clk periods")
        if spacing != words * ADC_PERIOD_PS:
            broken.append(f"not {words} adc_clk periods")
        if broken:
            raise CaseError(f"{packet.describe()} comes {spacing} ps after its twin at a "
                            f"core_clk period of {self.core_period_ps} ps: "
                            + ", ".join(broken))

    # control

    def reset(self, fall, length, core_held=0):
        """rst_n low for `length` ps. With core_held, core_clk has no rising
        edge from the fall until core_held ps after the rise."""
        fall = off_edge(fall)
        if length % 500 or core_held % 500:
            raise CaseError("reset length must be a multiple of 500 ps")
        if length < 40 * NS:
            raise CaseError("rst_n low time under 40 ns")
        self.resets.append((fall, fall + length))
        if core_held:
            self.core_stops.append((fall, fall + length + core_held))
        return self

    def check(self, signal, at=None):
        assert signal in ("ready", "error")
        self.checks.append((off_edge(self.next_time() if at is None else at), signal))

    def mark_figure(self):
        """The next word carries the first push of the workload run."""
        self.figure = off_edge(self.next_time() - 1000)

    # clocks stopped across a reset

    def stop_adc(self, nanoseconds):
        """Hold adc_clk low for `nanoseconds` more after the last word. The
        time line keeps a slot without a word for every edge that adc_clk
        misses, so that packets and readouts still land at their time."""
        if nanoseconds <= 0 or nanoseconds % 10 or not self.words:
            raise CaseError("adc_clk stops for whole periods, after a word")
        last = self.slot_times[-1]
        first = self.next_time()
        self.adc_lines.append(f"stretch {nanoseconds * NS}")
        for number in range(nanoseconds // 10):
            self.phantom.add(len(self.words))
            self.phantom_order.append(len(self.words))
            self.slot_times.append(first + number * ADC_PERIOD_PS)
            self.words.append(IDLE_WORD)
        self.stretch_pending = 0
        self.adc_stops.append((off_edge(last + 6 * NS), off_edge(self.next_time() - NS)))
        return self

    def stop_host(self, start, end):
        """No rising edge of host_clk from start to end. rst_n must rise
        inside, because a readout or a packet can't simply pause."""
        start, end = off_edge(start), off_edge(end)
        for packet in self.packets:
            if packet.first_sample < end and packet.frame_low + 2 * HOST_PERIOD_PS > start:
                raise CaseError(f"{packet.describe()} meets a stop of host_clk")
        self.host_stops.append((start, end))
        self.host_free = max(self.host_free, end)
        return self

    def stop_core(self, start, end):
        """No rising edge of core_clk from start to end. rst_n must rise
        inside, and the core then leaves reset on the second edge after end."""
        self.core_holds.append((off_edge(start), off_edge(end)))
        return self

    def host_running(self, edge):
        return not any(start <= edge < end for start, end in self.host_stops)

    def host_posedges_between(self, start, end):
        """Rising edges of host_clk in (start, end] that no stop removes."""
        count = host_posedges_between(start, end)
        for stop, restart in self.host_stops:
            low, high = max(start, stop - 1), min(end, restart - 1)
            if high > low:
                count -= host_posedges_between(low, high)
        return count

    def check_host_running(self, packet):
        # the frame's last nibble needs two more edges to enter the command FIFO
        for number in range(len(packet.nibbles) + 2):
            if not self.host_running(packet.first_sample + number * HOST_PERIOD_PS):
                raise CaseError(f"{packet.describe()} meets a stop of host_clk")

    def core_edges(self, time, count):
        """The first `count` rising edges of core_clk at or after time."""
        period = self.core_period_ps
        edge = CORE_FIRST_PS + max(0, -(-(time - CORE_FIRST_PS) // period)) * period
        edges = []
        while len(edges) < count:
            if not any(start <= edge < end for start, end in self.core_stops + self.core_holds):
                edges.append(edge)
            edge += period
        return edges

    def adc_edge(self, time, number):
        """Time of the number-th rising edge of adc_clk after time."""
        slot = self.first_slot_after(time)
        while True:
            if slot not in self.phantom:
                number -= 1
                if number == 0:
                    return self.time_of(slot)
            slot += 1

    def adc_stopped_at(self, time):
        # adc_clk stopped at the rise of rst_n leaves its first two edges surely in reset
        return any(start <= time < end for start, end in self.adc_stops)

    def word_after(self, slot, count):
        """Slot of the count-th word after slot that reaches the core."""
        while count:
            slot += 1
            if slot >= len(self.delivered) or self.delivered[slot]:
                count -= 1
        return slot

    def phantoms_between(self, first, last):
        """Slots without a word in (first, last]."""
        return (bisect.bisect_right(self.phantom_order, last)
                - bisect.bisect_right(self.phantom_order, first))

    def unseen(self, packet):
        """A packet sent up to a reset, which the reset clears before any of
        its effect can reach the pins, whether it reached the core or not."""
        return packet.near_reset and any(0 < fall - packet.last_sample <= UNSEEN_BEFORE_RESET
                                         for fall, _ in self.resets)

    def prepare_holds(self):
        """Words and packets lost while core_clk is stopped across a reset.
        The core leaves reset on the second core_clk edge after the stop
        (C2). An ADC word enters the capture FIFO if the core's release
        reaches adc_clk before the word's write, which takes the word
        sampled on the last adc_clk edge before C2 and every later one. A
        packet enters the command FIFO if its last nibble comes after C2.
        The interface promises both only from the third core_clk edge."""
        slots = len(self.words)
        for start, end in self.host_stops:
            if not any(start <= fall and rise < end for fall, rise in self.resets):
                raise CaseError("a stop of host_clk must hold a whole rst_n pulse")
        for start, end in self.core_holds:
            if not any(start <= fall and rise + 100 * NS <= end for fall, rise in self.resets):
                raise CaseError("a stop of core_clk must hold rst_n's pulse and end 100 ns "
                                "or more after its rise")
            _, second, third = self.core_edges(end, 3)
            first_taken = self.first_slot_after(second) - 1
            while first_taken in self.phantom:
                first_taken -= 1
            for s in range(self.first_slot_after(start), min(self.first_slot_after(third), slots)):
                if s < first_taken:
                    self.delivered[s] = False
                elif self.words[s][2]:
                    raise CaseError(f"push at {self.slot_times[s] / NS:.1f} ns, before the "
                                    "third core_clk edge after its stop")
            for packet in self.packets:
                if start - 200 * NS <= packet.last_sample < start:
                    raise CaseError(f"{packet.describe()} ends as core_clk stops")
                if start <= packet.last_sample < second:
                    packet.lost = True
                elif second <= packet.last_sample <= third:
                    raise CaseError(f"{packet.describe()} ends before the third core_clk edge "
                                    "after its stop")

    def check_level(self, chip, signal, time):
        """host_ready and host_error are low from the fall of rst_n until
        the host side has taken the core's levels, on the fifth host_clk
        edge after the rise. While host_clk is stopped they keep their last
        value, which only a reset inside the stop makes known."""
        for fall, rise in self.resets:
            if fall <= time < self.host_edge(rise, 5) + 15 * NS:
                return 0
        for start, end in self.host_stops:
            if start <= time < end:
                raise CaseError(f"{self.name}: check at {time / NS:.0f} ns while host_clk is "
                                "stopped")
        return int(chip.host_ready if signal == "ready" else chip.host_error)

    def output_halt(self, fall):
        """When readout bytes stop ahead of a reset at `fall`, and how many
        more the readout FIFO can still give after that (eight entries, its
        output register and the serializer's word)."""
        for start, end in self.host_stops:
            if start <= fall < end:
                return start, 0
        for start, end in self.core_holds:
            if start <= fall < end:
                return start, 40
        return fall, 0

    # simulation

    def time_of(self, slot):
        if slot < len(self.slot_times):
            return self.slot_times[slot]
        return self.slot_times[-1] + (slot - len(self.slot_times) + 1) * ADC_PERIOD_PS

    def first_slot_after(self, time):
        """First word whose adc_clk edge is later than time (may lie past the last word)."""
        slot = bisect.bisect_right(self.slot_times, time)
        if slot == len(self.slot_times):
            slot += max(0, (time - self.slot_times[-1]) // ADC_PERIOD_PS)
        return slot

    def placements(self, earliest, latest):
        """Window of words before which an event in [earliest, latest] ps can land."""
        return (self.first_slot_after(earliest - STEP_LATENCY[1]),
                self.first_slot_after(latest - STEP_LATENCY[0]))

    def prepare(self):
        slots = len(self.words)
        self.delivered = [s not in self.phantom for s in range(slots)]
        self.reset_at = {}
        for number, (fall, rise) in enumerate(self.resets):
            # words up to the second adc_clk edge after rst_n rises may be lost
            second = self.adc_edge(rise, 2)
            first_slot = min(self.first_slot_after(fall), slots)
            self.reset_at[first_slot] = number
            for s in range(first_slot, slots):
                if self.slot_times[s] > second:
                    break
                self.delivered[s] = False
                if self.slot_times[s] > rise and self.words[s][2] and \
                        not self.adc_stopped_at(rise):
                    raise CaseError(f"push on the first or second adc_clk edge after "
                                    f"reset {number}")

        # Nothing crosses into the core until it has restarted and its reset
        # release has reached the adc and host sides.
        for start, end in self.core_stops:
            rise = min(r for f, r in self.resets if f == start)
            for s in range(min(self.first_slot_after(start), slots), slots):
                if self.slot_times[s] > end + CORE_RESTART:
                    break
                self.delivered[s] = False
                if self.slot_times[s] > rise and self.words[s][2]:
                    raise CaseError(f"push within {CORE_RESTART // NS} ns of the restart of "
                                    "core_clk")
            for packet in self.packets:
                if rise < packet.first_sample <= end + CORE_RESTART:
                    raise CaseError(f"{packet.describe()} comes before core_clk has restarted")
        self.prepare_holds()

        for packet in self.packets:
            samples = [packet.first_sample + HOST_PERIOD_PS * i for i in range(len(packet.nibbles))]
            rise_before = max((r for f, r in self.resets if r < packet.first_sample), default=None)
            packet.edge = self.host_posedges_between(rise_before, packet.first_sample)
            for fall, rise in self.resets:
                if any(fall <= t <= rise for t in samples) or (
                        packet.first_sample < fall < packet.last_sample):
                    if packet.last_sample >= rise:
                        raise CaseError(f"{packet.describe()} runs on past the end of a reset")
                    packet.lost = True
            packet.lost = packet.lost or self.unseen(packet)
            if packet.lost:
                continue
            if packet.edge < 3:
                raise CaseError(f"{packet.describe()} starts before the third host_clk edge "
                                "after reset")
            lo, hi = self.placements(packet.last_sample + PACKET_LATENCY[0],
                                     packet.last_sample + PACKET_LATENCY[1])
            for fall, rise in self.resets:
                if packet.last_sample < fall and self.time_of(lo) > fall - 2000 * NS and \
                        packet.nibbles[0] == 0x5 and not packet.near_reset:
                    raise CaseError(f"{packet.describe()} requests a readout too close to a reset")
            packet.window = (lo, hi)

    def simulate(self, **chip_options):
        """chip_options go to the model (the faults of the design review)."""
        self.prepare()
        slots = len(self.words)
        self.streams = {}
        self.segments = []
        branches = [Branch(Chip(**chip_options))]
        starting = {}
        for packet in self.packets:
            if not packet.lost:
                starting.setdefault(packet.window[0], []).append(packet)
        self.twinned = {packet.twin[0] for packet in self.packets
                        if packet.twin is not None and not packet.lost}
        checks = {}
        for time, signal in self.checks:
            slot = bisect.bisect_right(self.slot_times, time - 100 * NS) - 1
            checks.setdefault(slot, []).append((signal, time))
        watches = []
        group = None

        def close_segment(branches, fall):
            # paths that differ only in how many bytes a cut readout surely gave merge
            paths = {}
            for branch in branches:
                for history in branch.histories:
                    if branch.readout is not None:
                        history = self.cut(history, branch.readout, fall)
                    key = tuple(e[:2] for e in history)
                    if key in paths:
                        history = tuple(
                            e if e[0] == "c" else ("r", e[1], min(e[2], f[2]), max(e[3], f[3]))
                            for e, f in zip(history, paths[key]))
                    paths[key] = history
            self.segments.append(sorted(paths.values()))

        for slot in range(slots):
            if slot in self.reset_at:
                fall, _ = self.resets[self.reset_at[slot]]
                if slot or self.reset_at[slot]:
                    close_segment(branches, fall)
                chip = branches[0].chip
                chip.reset()
                branches = [Branch(chip)]
                watches = []
                group = None

            # Forks. Events whose windows overlap form a group, and the group
            # may end in more states than it began with only if one of its
            # events was sent with alternatives.
            opening = starting.get(slot, []) or any(
                e[1] == slot and e[3] is None for b in branches for e in b.internal)
            if opening and group is None:
                group = {"before": self.outcomes(branches), "events": [], "alternatives": False}
            for packet in starting.get(slot, []):
                branches = [copy_ for branch in branches
                            for copy_ in self.fork(branch, ("packet", packet.index),
                                                   packet.window, slot)]
                watches.append(packet.window[1])
                group["events"].append(f"{packet.describe()} (words {packet.window[0]} to "
                                       f"{packet.window[1]})")
                group["alternatives"] |= packet.alternatives
            forked = []
            for branch in branches:
                copies = [branch]
                for index, event in enumerate(branch.internal):
                    if event[1] == slot and event[3] is None:
                        copies = [c for base in copies
                                  for c in self.fork(base, ("internal", index),
                                                     (event[1], event[2]), slot)]
                        watches.append(event[2])
                        group["events"].append(f"the {event[0]} of a readout (words "
                                               f"{event[1]} to {event[2]})")
                forked += copies
            branches = forked
            if len(branches) > MAX_BRANCHES:
                raise CaseError(f"{self.name}: more than {MAX_BRANCHES} outcomes at word {slot}")

            for branch in branches:
                self.apply_events(branch, slot)
                if self.delivered[slot]:
                    self.step(branch, slot)
            for signal, time in checks.get(slot, []):
                for branch in branches:
                    for lo, hi, changed in branch.levels:
                        if changed == signal and \
                                self.time_of(lo) + 30 * NS <= time <= self.time_of(hi) + 250 * NS:
                            raise CaseError(f"{self.name}: check of host_{signal} at "
                                            f"{time / NS:.0f} ns is too close to a change "
                                            f"between words {lo} and {hi}")
                    value = self.check_level(branch.chip, signal, time)
                    branch.histories = {h + (("c", value),) for h in branch.histories}

            closing = slot in watches
            watches = [hi for hi in watches if hi != slot]
            if len(branches) > 1 and (closing or slot % 64 == 0):
                branches = self.merge(branches, slot)
            if closing and not watches:
                if self.outcomes(branches) > group["before"] and not group["alternatives"]:
                    raise CaseError(f"{self.name}: the outcome depends on where these land: "
                                    + "; ".join(group["events"]))
                group = None
        close_segment(branches, None)
        self.check_end()

    def cut(self, history, readout, fall):
        """Mark the readout in progress at a reset as cut, with the range of
        bytes that can have left before it."""
        if fall is None:
            raise CaseError(f"{self.name}: the words end before a readout does")
        entries = list(history)
        position = max(i for i, e in enumerate(entries) if e[0] == "r")
        stream = entries[position][1]
        latest, earliest = readout[0], readout[1]
        halt, buffered = self.output_halt(fall)
        least = (halt - latest - FIRST_BYTE_LATENCY) // BYTE_PS
        most = (halt - earliest) // BYTE_PS + 4 + buffered
        entries[position] = ("r", stream, max(0, min(STREAM_BYTES, least)),
                             max(0, min(STREAM_BYTES, most)))
        return tuple(entries)

    def fork(self, branch, key, window, slot):
        """Copies of the branch with the event placed before each word of its
        window at which the outcome could change. Packets keep their order."""
        lo, hi = window
        if key[0] == "packet":
            lo = max(lo, branch.packet_floor)
            twin = self.packets[key[1]].twin
            if twin is not None:
                if twin[0] not in branch.landed:
                    raise CaseError(f"{self.packets[key[1]].describe()} opens before its twin "
                                    "has landed")
                placement = branch.landed.pop(twin[0]) + twin[1]
                if not lo <= placement <= hi:
                    raise CaseError(f"{self.packets[key[1]].describe()} can't land {twin[1]} "
                                    f"words after its twin (words {lo} to {hi})")
                branch.placements[key[1]] = placement
                branch.packet_floor = placement
                return [branch]
        sensitive = set()
        for q in range(lo, min(hi, len(self.words))):
            if self.delivered[q] and self.words[q][2]:
                sensitive.add(q)
        # a record's template window edges, its end, and every word up to
        # the last at which a readout that waits for it can start
        tail = BIN_WRITE_DELAY + READOUT_START_WAIT[1]
        record = branch.chip.record
        if record is not None:
            for q in range(lo, hi):
                k = record.word + (q - slot) + 1 - self.phantoms_between(slot, q)
                if k in (511, 512, 2047) or 2047 < k <= 2047 + tail:
                    sensitive.add(q)
        # the same once the record has ended, while its last write is pending
        for due, _, _, last in branch.chip.bin_writes:
            if last is not None:
                sensitive |= {q for q in range(due - 1, due + READOUT_START_WAIT[1] + 1)
                              if lo <= q < hi}
        edges = [e[3] - 1 for e in branch.internal if e[3] is not None]
        edges += [edge for e in branch.internal if e[3] is None for edge in (e[1] - 1, e[2])]
        if key[0] == "internal":
            edges += [p - 1 for p in branch.placements.values()]
        sensitive |= {edge for edge in edges if lo <= edge < hi}
        candidates = sorted({lo} | {q + 1 for q in sensitive})
        copies = []
        for number, placement in enumerate(candidates):
            copy_ = branch if number == len(candidates) - 1 else branch.fork()
            if key[0] == "packet":
                copy_.placements[key[1]] = placement
                copy_.packet_floor = placement
            else:
                copy_.internal[key[1]][3] = placement
            copies.append(copy_)
        return copies

    @staticmethod
    def outcomes(branches):
        """Distinct chip states, leaving aside events that have yet to land."""
        if len(branches) == 1:
            return 1
        return len({branch.chip.signature() for branch in branches})

    def merge(self, branches, slot):
        merged = {}
        for branch in branches:
            signature = branch.signature(slot)
            if signature in merged:
                kept = merged[signature]
                kept.histories |= branch.histories
                kept.levels += [l for l in branch.levels if l not in kept.levels]
            else:
                merged[signature] = branch
        return list(merged.values())

    def level_change(self, branch, before, window):
        chip = branch.chip
        if chip.host_ready != before[0]:
            branch.levels.append((window[0], window[1], "ready"))
        if chip.host_error != before[1]:
            branch.levels.append((window[0], window[1], "error"))

    def take_stream(self, branch, slot, window, earliest_slot=None):
        chip = branch.chip
        if chip.stream is None:
            return
        stream = tuple(chip.stream)
        chip.stream = None
        assert len(stream) == STREAM_WORDS
        number = self.streams.setdefault(stream, len(self.streams))
        branch.histories = {h + (("r", number, STREAM_BYTES, STREAM_BYTES),)
                            for h in branch.histories}
        if earliest_slot is None:
            earliest_slot = max(slot - 1, 0)
        start_earliest = self.time_of(earliest_slot) + STEP_LATENCY[0]
        start_latest = self.time_of(slot) + STEP_LATENCY[1]
        branch.readout = (start_latest, start_earliest, window)
        lo, hi = self.placements(start_earliest + READOUT_END[0], start_latest + READOUT_END[1])
        branch.internal.append(["end", lo, hi, None])

    def apply_events(self, branch, slot):
        chip = branch.chip
        for event in [e for e in branch.internal if e[3] == slot]:
            branch.internal.remove(event)
            before = (chip.host_ready, chip.host_error)
            if event[0] == "end":
                chip.end_readout()
                branch.readout = None
            else:
                chip.start_readout()
                self.take_stream(branch, slot, (event[1], event[2]), event[4])
            self.level_change(branch, before, (event[1], event[2]))
        for index in sorted(i for i, p in branch.placements.items() if p == slot):
            packet = self.packets[index]
            before = (chip.host_ready, chip.host_error)
            try:
                chip.packet(packet.nibbles)
            except ModelError as error:
                raise CaseError(f"{self.name}: {packet.describe()}: {error}") from error
            self.take_stream(branch, slot, packet.window)
            self.level_change(branch, before, packet.window)
            del branch.placements[index]
            if index in self.twinned:
                branch.landed[index] = slot

    def step(self, branch, slot):
        chip = branch.chip
        before = (chip.host_ready, chip.host_error)
        try:
            chip.step(*self.words[slot])
        except ModelError as error:
            raise CaseError(f"{self.name}: word {slot} at "
                            f"{self.slot_times[slot] / NS:.1f} ns: {error}") from error
        self.level_change(branch, before, (slot - 4, slot + 10))
        # The chip's last write comes a word later than release 3.1's, so the
        # earliest start that the readout's time bounds take moves from the
        # first word after the record's last to the second.
        if chip.pending_readout_ready() and not any(e[0] == "start" for e in branch.internal):
            branch.internal.append(["start", self.word_after(slot, READOUT_START_WAIT[0]),
                                    self.word_after(slot, READOUT_START_WAIT[1]), None,
                                    slot - BIN_WRITE_DELAY + 2])

    def check_end(self):
        end = self.slot_times[-1]
        for packet in self.packets:
            if not packet.lost and packet.window[1] >= len(self.words):
                raise CaseError(f"{self.name}: the words end before {packet.describe()} lands")
        self.end_time = off_edge(end + 2000 * NS)

    # files

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        command = f"{GENERATOR} --period-ps {self.core_period_ps}"
        header = f"# written by {command}"
        with open(os.path.join(folder, "adc.txt"), "w") as out:
            out.write(header + "\n")
            out.write("\n".join(self.adc_lines) + "\n")
        with open(os.path.join(folder, "host.txt"), "w") as out:
            out.write(header + "\n")
            for packet in self.packets:
                nibbles = "".join(f"{n:X}" for n in packet.nibbles)
                out.write(f"packet {packet.trigger} {packet.edge} {len(packet.nibbles)} "
                          f"{nibbles}\n")
        control = [(fall, f"reset {fall} {rise}") for fall, rise in self.resets]
        control += [(start, f"stop {start} {end}") for start, end in self.core_stops]
        control += [(start, f"stop {start} {end}") for start, end in self.core_holds]
        control += [(start, f"stop {start} {end} host_clk") for start, end in self.host_stops]
        control += [(start, f"stop {start} {end} adc_clk") for start, end in self.adc_stops]
        control += [(time, f"check {time} {signal}") for time, signal in self.checks]
        if self.figure is not None:
            control.append((self.figure, f"figure {self.figure}"))
        control.append((self.end_time, f"end {self.end_time}"))
        with open(os.path.join(folder, "control.txt"), "w") as out:
            out.write(header + "\n")
            out.write(f"# {self.description}\n")
            for _, line in sorted(control, key=lambda item: item[0]):
                out.write(line + "\n")
        with open(os.path.join(folder, "rings.hex"), "w") as out:
            out.write(f"// written by {command}\n")
            for table in self.rings:
                for lanes in table:
                    out.write("".join(f"{v & 0xFF:02x}" for v in reversed(lanes)) + "\n")
            if not self.rings:
                out.write("00000000\n")
        # a stream is kept only as far as any readout of it can get
        lengths = {}
        for paths in self.segments:
            for path in paths:
                for entry in path:
                    if entry[0] == "r":
                        words = (entry[3] + 3) // 4
                        lengths[entry[1]] = max(lengths.get(entry[1], 0), words)
        offsets = []
        with open(os.path.join(folder, "expect.hex"), "w") as out:
            out.write(f"// written by {command}\n")
            offset = 0
            for stream, number in sorted(self.streams.items(), key=lambda item: item[1]):
                words = lengths.get(number, 0)
                offsets.append((offset, words))
                offset += words
                for value in stream[:words]:
                    out.write("000000000\n" if value is None else f"1{value & 0xFFFFFFFF:08x}\n")
        with open(os.path.join(folder, "paths.txt"), "w") as out:
            out.write(header + "\n")
            out.write(f"streams {len(offsets)}\n")
            for offset, words in offsets:
                out.write(f"stream {offset} {words}\n")
            out.write(f"segments {len(self.segments)}\n")
            for paths in self.segments:
                out.write(f"segment {len(paths)}\n")
                for path in paths:
                    readouts = [e for e in path if e[0] == "r"]
                    checks = [e for e in path if e[0] == "c"]
                    fields = [f"path {len(readouts)}"]
                    fields += [f"{e[1]} {e[2]} {e[3]}" for e in readouts]
                    fields += [str(len(checks))] + [str(e[1]) for e in checks]
                    out.write(" ".join(fields) + "\n")
