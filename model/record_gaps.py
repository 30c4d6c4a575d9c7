"""Record boundaries on the single-port bins, for gen_cases.py."""

from stimulus import count_packet, readout_packet
from tarawa_model import RECORD_WORDS
from timeline import ADC_PERIOD_PS, CORE_FIRST_PS, HOST_FIRST_PS, HOST_PERIOD_PS, NS, \
    READOUT_END, CaseError

# A word enters the capture FIFO on the adc_clk edge three words after its
# own, behind the port register and the two stages that wait for the core's
# reset release. It steps in the core_clk cycle that starts on the third edge
# after that write, once the write pointer has crossed and the output
# register has loaded.
FIFO_WORDS = 3
STEP_EDGE = 3

# A packet enters the command FIFO two host_clk edges after its last nibble,
# and a READOUT reaches the sequencer in the core_clk cycle that starts on
# the fourth edge after that write.
COMMAND_EDGES = 2
REQUEST_EDGE = 4

# Averager step k of a record is the step of the record's word k + 6, which
# leaves word k at the fifth pipeline position.
AVERAGER_WORDS = 6

# adc_clk is stretched here to move every later word against core_clk, and
# before word 9 or 10 of the next record to put a bubble before or after
# its averager step 0.
PHASE_WORD = 1500
PHASE_LIMIT_PS = 32_000
BUBBLE_WORDS = (9, 10)
BUBBLE_LIMIT_PS = 20_000


def core_edge(case, time, number):
    """Index of the number-th core_clk edge after time, counted from the
    first edge, in a part of the case where core_clk never stops."""
    return (time - CORE_FIRST_PS) // case.core_period_ps + number


def step_edge(case, times, word):
    """core_clk edge that starts the step of `word`, for adc_clk edges `times`."""
    return core_edge(case, times[word + FIFO_WORDS], STEP_EDGE)


def request_edge(case, last_sample):
    return core_edge(case, last_sample + COMMAND_EDGES * HOST_PERIOD_PS, REQUEST_EDGE)


def bubbles(case, times, word):
    """Whether a bubble comes right before and right after the step of `word`."""
    before, at, after = (step_edge(case, times, word + d) for d in (-1, 0, 1))
    return at - before > 1, after - at > 1


def planned_times(case, count, stretches):
    """adc_clk edges of the next `count` words, stretched before the ones
    that `stretches` names (from 0 for the next word)."""
    if case.stretch_pending:
        raise CaseError("a boundary can't be planned behind a pending stretch of adc_clk")
    times = []
    time = case.next_time()
    for word in range(count):
        time += stretches.get(word, 0)
        times.append(time)
        time += ADC_PERIOD_PS
    return times


def last_write_edge(case, times):
    """core_clk edge of a record's last bin write, for a record that starts
    at the first of `times` and is followed by no averaged record: the cycle
    after averager step 2,048."""
    return step_edge(case, times, RECORD_WORDS - 1 + AVERAGER_WORDS + 1) + 1


def aimed_request(case, times, offset):
    """Last nibble of a READOUT that reaches the sequencer `offset` cycles
    after the last write of the record that starts at the first of `times`,
    or None if no host_clk edge gives that cycle."""
    target = last_write_edge(case, times) + offset
    latest = CORE_FIRST_PS + target * case.core_period_ps
    edge = HOST_FIRST_PS + (latest - HOST_FIRST_PS) // HOST_PERIOD_PS * HOST_PERIOD_PS
    while request_edge(case, edge) > target:
        edge -= HOST_PERIOD_PS
    return edge if request_edge(case, edge) == target else None


def plan_boundary(case, own, gap, pattern, offset=None):
    """Stretches for the record that starts with the next word (`own` gives
    those it already has) and for one that follows `gap` words after it, so
    that the second record's averager step 0 has bubbles as in `pattern`
    (before, after). With an offset, a READOUT must also be able to reach
    the sequencer `offset` cycles after the first record's last write, and
    the last nibble of one that does is returned as well."""
    second = RECORD_WORDS + gap
    step = second + AVERAGER_WORDS
    options = [{}] + [{word: extra} for extra in range(500, BUBBLE_LIMIT_PS + 1, 500)
                      for word in BUBBLE_WORDS]
    for bubble in options:
        for phase in range(0, PHASE_LIMIT_PS + 1, 500):
            stretches = dict(own)
            if phase:
                stretches[PHASE_WORD] = phase
            stretches.update({second + word: extra for word, extra in bubble.items()})
            times = planned_times(case, step + FIFO_WORDS + 2, stretches)
            if bubbles(case, times, step) != pattern:
                continue
            request = None if offset is None else aimed_request(case, times, offset)
            if offset is not None and request is None:
                continue
            return phase, bubble, request
    raise CaseError(f"no stretch of adc_clk gives bubbles {pattern} at a gap of {gap} words")


class Boundaries:
    """Records of one run, each with the stretches that give its boundary
    with the next the planned bubbles, checked again on the words written."""

    def __init__(self, case, seed):
        if any(end > case.next_time() for _, end in case.core_stops + case.core_holds):
            raise CaseError("record gaps are placed on core_clk edges that no stop moves")
        self.case = case
        self.seed = seed
        self.own = {}
        self.planned = []
        self.aims = []
        self.request = None

    def record(self, gap=None, pattern=None, offset=None):
        """Add a record. With a gap, the next record follows that many words
        after it with bubbles as in pattern. With an offset, a READOUT is sent
        that reaches the sequencer that many cycles after the record's last
        write."""
        case = self.case
        stretches = dict(self.own)
        self.own = {}
        if gap is not None:
            phase, bubble, edge = plan_boundary(case, stretches, gap, pattern, offset)
            if phase:
                stretches[PHASE_WORD] = phase
            self.own = bubble
            self.planned.append((case.slot + RECORD_WORDS + gap + AVERAGER_WORDS, gap, pattern))
        if offset is not None:
            # The model lands the last write two words after the record, ahead
            # of the push of a record that starts two or three words after it,
            # while the chip makes it after that push. Where the model places
            # the READOUT between the two, the push counts in the next header.
            request = case.send(readout_packet(), at=edge - HOST_PERIOD_PS - 15 * NS,
                                alternatives=True,
                                label=f"readout aimed {offset:+d} cycles from the last write")
            if request.last_sample != edge:
                raise CaseError(f"{request.describe()} can't end on the edge at "
                                f"{edge / NS:.0f} ns")
            self.aims.append((case.slot, edge, offset))
            self.request = request
        self.seed += 1
        case.record(noise=4, base=(self.seed % 9 - 4, 3 - self.seed % 7), seed=self.seed,
                    stretches=stretches)
        if gap:
            case.idle(gap)

    def check(self):
        for word, _, pattern in self.planned:
            if bubbles(self.case, self.case.slot_times, word) != pattern:
                raise CaseError(f"{self.case.name}: the words written give other bubbles at "
                                f"word {word} than {pattern}")
        for start, request, offset in self.aims:
            times = self.case.slot_times[start:]
            if request_edge(self.case, request) - last_write_edge(self.case, times) != offset:
                raise CaseError(f"{self.case.name}: the READOUT at {request / NS:.0f} ns misses "
                                f"the last write of the record at word {start}")


PATTERNS = [(True, False), (False, True), (False, False)]


def record_gaps(case):
    """Records 0, 1, 2 and 3 words apart on the single-port bins, with a
    bubble of the capture FIFO right before, right after or nowhere around
    the second record's averager step 0. A run of thirteen averaged records
    holds each gap with each bubble. Then four runs each end on a record
    held off after their last averaged one, at each gap, with a READOUT that
    reaches the sequencer from one cycle before to two cycles after the last
    bin write of the run. Each run is read out whole. Returns the runs."""
    case.idle(30, seed=2500)
    runs = [(13, [(gap, pattern) for pattern in PATTERNS for gap in (0, 1, 2, 3)])]
    runs += [(2, [(gap, PATTERNS[gap % 2])]) for gap in (1, 2, 3)]
    held_off = [(gap, PATTERNS[gap % 2], gap - 1) for gap in (0, 1, 2, 3)]
    done = []
    for number, ((count, averaged), (gap, pattern, offset)) in enumerate(zip(runs, held_off)):
        case.send(count_packet(count))
        case.catch_up()
        run = Boundaries(case, 2500 + 100 * number)
        for boundary in averaged:
            run.record(*boundary)
        run.record(gap, pattern, offset)
        run.record()
        run.check()
        case.catch_up()
        case.idle_until(run.request.last_sample + READOUT_END[1] + 2200 * NS)
        done.append(run)
    return done
