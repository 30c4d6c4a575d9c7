"""Bit-exact model of tarawa-abc as seen at its pins, stepped once per ADC word.

The chip is modelled in the order of the words that leave the capture FIFO.
Host packets, the start and end of a readout and resets are events placed
between two words; the caller decides where (see timeline.py). Undefined
memory contents are held as None.
"""

from collections import deque

TAPS = 2
RECORD_WORDS = 2048
TEMPLATE_READ_WORDS = 512
TEMPLATE_SAMPLES = 1024
BINS = 4096
BIN_DEPTH = 1024
HEADER_WORDS = 4
STREAM_WORDS = HEADER_WORDS + 2 * BINS
STREAM_BYTES = 4 * STREAM_WORDS

# Word j of a lane's bins is written in the slot after step 2j + 2, so two
# slots after the step of its odd bin 2j + 1.
BIN_WRITE_DELAY = 2

# Prediction of word s uses the weights holding updates of words s-4 and earlier.
WEIGHT_DELAY = 4

ARMED, RUNNING, COMPLETE, READOUT = "armed", "running", "complete", "readout"

PACKET_LENGTHS = {0x1: 4, 0x2: 8, 0x3: 6, 0x4: 9, 0x5: 2, 0x6: 3}

RESET_SETTINGS = {"mu": 15, "kb": 15, "quiet_start": 0, "quiet_length": 0, "count": 16,
                  "hold_taps": 0, "push_error": 0}


class ModelError(Exception):
    pass


class PortCollision(ModelError):
    """A read and a write of one single-port bin macro in one slot."""


class PendingWrite(ModelError):
    pass


class UndefinedTemplate(ModelError):
    pass


class UndefinedBin(ModelError):
    pass


class Unspecified(ModelError):
    """The documents leave the outcome open, so a case must avoid it."""


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def multiply(a, b):
    # An undefined operand is harmless only against an exact zero.
    if a is None or b is None:
        if a == 0 or b == 0:
            return 0
        raise UndefinedTemplate("undefined template sample used")
    return a * b


def round_shift(value, shift):
    bias = (1 << (shift - 1)) if shift else 0
    return (value + bias) >> shift


class SinglePortMemory:
    """The bins of one lane. Word j holds lane bin 2j in its low half and
    2j + 1 in its high half. The macro reads or writes in a cycle, never
    both: with both enables high it writes through, so a read-add-write
    would read its own new value. The model refuses a read and a write in
    one slot."""

    def __init__(self, name, depth=BIN_DEPTH):
        self.name = name
        self.data = [None] * depth
        self.reads = 0

    def invalidate(self):
        self.data = [None] * len(self.data)

    def cycle(self, read_address=None, write_address=None, write_data=None):
        if read_address is not None and write_address is not None:
            raise PortCollision(f"{self.name}: read of word {read_address} and write of word "
                                f"{write_address} in one slot")
        if write_address is not None:
            self.data[write_address] = write_data
            return None
        if read_address is None:
            return None
        self.reads += 1
        return self.data[read_address]


class Record:
    def __init__(self, start, blank, mode, settings, averaged, overwrite):
        self.start = start
        self.blank = blank
        self.mode = mode
        self.mu = settings["mu"]
        self.kb = settings["kb"]
        self.quiet_start = settings["quiet_start"]
        self.quiet_length = settings["quiet_length"]
        self.hold = settings["hold_taps"]
        self.averaged = averaged
        self.overwrite = overwrite
        self.word = 0

    def in_quiet(self, k):
        return self.quiet_start <= k < self.quiet_start + self.quiet_length

    @property
    def adapts(self):
        return self.blank and not self.hold


class Chip:
    def __init__(self, round_updates=True, hold_back=True, saturate_weights=True,
                 latch_count=True, hold_at_sample=True):
        # The other values of these five are faults, for the model's own tests.
        # hold_at_sample=False applies the hold when an update is written
        # (the record in progress then decides) instead of when it is made.
        # hold_back=False makes a bin write in its slot even when that slot
        # reads the same macro.
        self.round_updates = round_updates
        self.hold_back = hold_back
        self.saturate_weights = saturate_weights
        self.latch_count = latch_count
        self.hold_at_sample = hold_at_sample
        self.bins = [SinglePortMemory(f"bins_{'ab'[lane >> 1]}{lane & 1}") for lane in range(4)]
        self.templates = {(channel, mode): [None] * TEMPLATE_SAMPLES
                          for channel in (0, 1) for mode in (0, 1)}
        self.stream = None
        self.steps = 0
        self.reset()

    # reset

    def reset(self):
        self.settings = dict(RESET_SETTINGS)
        self.state = ARMED
        self.count_latched = None
        self.run_started = 0
        self.readout_pending = False
        self.counts = [0, 0, 0, 0]
        self.error = False
        self.record = None
        self.weights = [[0] * TAPS for _ in range(4)]
        self.baselines = [0] * 4
        self.updates = deque()
        self.lane1_template = [0, 0]
        self.holding = None
        self.bin_writes = deque()
        self.read_words = [None] * 4
        self.low_errors = [None] * 4
        for memory in self.bins:
            memory.invalidate()
        for key in self.templates:
            self.templates[key] = [None] * TEMPLATE_SAMPLES

    # host packets

    def packet(self, nibbles):
        """Apply one packet exactly as framed on cmd_data. Returns its kind."""
        nibbles = [n & 0xF for n in nibbles]
        opcode = nibbles[0]
        check = 0
        for nibble in nibbles[:-1]:
            check ^= nibble
        if (opcode not in PACKET_LENGTHS or len(nibbles) != PACKET_LENGTHS[opcode]
                or check != nibbles[-1]):
            self.drop()
            return "dropped"
        payload = nibbles[1:-1]

        def field(first, count):
            value = 0
            for nibble in payload[first:first + count]:
                value = (value << 4) | nibble
            return value

        if opcode == 0x1:
            self.settings["mu"] = field(0, 1)
            self.settings["kb"] = field(1, 1)
            return "step"
        if opcode == 0x2:
            self.settings["quiet_start"] = field(0, 3)
            self.settings["quiet_length"] = field(3, 3)
            return "quiet"
        if opcode == 0x3:
            self.settings["count"] = field(0, 4) + 1
            return "count"
        if opcode == 0x4:
            address = field(0, 3)
            self.template_word(address >> 11, (address >> 10) & 1, address & 0x3FF,
                               to_signed(field(3, 4), 16))
            return "template"
        if opcode == 0x6:
            # bits 3 and 2 are reserved and ignored
            self.settings["hold_taps"] = field(0, 1) & 1
            self.settings["push_error"] = field(0, 1) >> 1 & 1
            return "hold"
        self.readout_request()
        return "readout"

    def drop(self):
        self.counts[3] = (self.counts[3] + 1) & 0xFFFFFFFF
        self.error = True

    def template_word(self, channel, mode, index, value):
        if self.holding is not None:
            self.drop()
            return
        self.holding = (channel, mode, index, value)
        self.release_holding()

    def template_blocked(self, mode):
        record = self.record
        return record is not None and record.mode == mode and record.word < TEMPLATE_READ_WORDS

    def release_holding(self):
        if self.holding is None:
            return
        channel, mode, index, value = self.holding
        if self.template_blocked(mode):
            return
        self.templates[(channel, mode)][index] = value
        self.holding = None

    # run states and readout

    def averaged_in_flight(self):
        return bool(self.bin_writes) or (self.record is not None and self.record.averaged)

    def readout_request(self):
        if self.state == READOUT:
            self.drop()
            return
        if self.state == RUNNING:
            if self.readout_pending:
                raise Unspecified("readout request while another waits for its record")
            if self.averaged_in_flight():
                self.readout_pending = True
                return
        self.start_readout()

    def start_readout(self):
        if self.bin_writes:
            raise PendingWrite("readout reads while a bin write is pending")
        stream = list(self.counts)
        # word j of both lanes of a channel gives channel bins 4j to 4j + 3
        for channel in (0, 1):
            lanes = self.bins[2 * channel:2 * channel + 2]
            for address in range(BIN_DEPTH):
                words = [memory.cycle(read_address=address) for memory in lanes]
                for half in (0, 1):
                    stream += [None if word is None else word[half] for word in words]
        self.stream = stream
        self.counts = [0, 0, 0, 0]
        self.error = False
        self.state = READOUT
        self.readout_pending = False

    def end_readout(self):
        if self.state != READOUT:
            raise ModelError("readout end outside a readout")
        self.state = ARMED

    def pending_readout_ready(self):
        """True once the record that holds back a requested readout has landed."""
        return self.readout_pending and not self.averaged_in_flight()

    # one word

    def run_length(self):
        return self.count_latched if self.latch_count else self.settings["count"]

    def start_record(self, blank, mode):
        averaged = False
        overwrite = False
        if not blank:
            if self.state == ARMED:
                averaged = overwrite = True
                self.count_latched = self.settings["count"]
                self.run_started = 1
                self.state = RUNNING
            elif (self.state == RUNNING and not self.readout_pending
                  and self.run_started < self.run_length()):
                averaged = True
                self.run_started += 1
            if averaged:
                self.counts[0] = (self.counts[0] + 1) & 0xFFFFFFFF
            else:
                self.counts[1] = (self.counts[1] + 1) & 0xFFFFFFFF
        self.record = Record(self.steps, blank, mode, self.settings, averaged, overwrite)

    def step(self, adc_a, adc_b, push, blank, mode):
        s = self.steps

        # sequencer
        if self.record is not None and self.record.word < RECORD_WORDS - 1:
            self.record.word += 1
            if push:
                self.counts[2] = (self.counts[2] + 1) & 0xFFFFFFFF
                if self.settings["push_error"]:
                    self.error = True
        else:
            self.record = None
            if push:
                self.start_record(blank, mode)
        record = self.record
        k = record.word if record is not None else None
        self.release_holding()

        # weight updates reaching this word
        while self.updates and self.updates[0][0] <= s - WEIGHT_DELAY:
            _, lane_updates = self.updates.popleft()
            if not self.hold_at_sample and record is not None and record.hold:
                continue
            for lane, gains in lane_updates:
                weights = self.weights[lane]
                for i in range(TAPS):
                    total = weights[i] + gains[i]
                    weights[i] = (saturate(total, 18) if self.saturate_weights
                                  else to_signed(total, 18))

        # canceller and LMS update, lanes A0 A1 B0 B1
        lane_updates = []
        errors = [0, 0, 0, 0]
        if record is None:
            # outside a record t is zero and nothing adapts, so e goes nowhere
            self.lane1_template = [0, 0]
        adapting = record is not None and (record.adapts if self.hold_at_sample else record.blank)
        for channel, code_word in ((0, adc_a), (1, adc_b)) if record is not None else ():
            samples = self.templates[(channel, record.mode)]
            n0 = 2 * k
            t0 = samples[n0] if n0 < TEMPLATE_SAMPLES else 0
            t1 = samples[n0 + 1] if n0 + 1 < TEMPLATE_SAMPLES else 0
            previous = 0 if k == 0 else self.lane1_template[channel]
            self.lane1_template[channel] = t1
            for lane_bit, taps in ((0, (t0, previous)), (1, (t1, t0))):
                lane = 2 * channel + lane_bit
                code = (code_word >> (8 * lane_bit)) & 0xFF
                x = (code - 128) * 256
                weights = self.weights[lane]
                total = 0
                for i in range(TAPS):
                    total += multiply(weights[i], taps[i])
                p = (total + (1 << 15)) >> 16
                r = x - p
                b = self.baselines[lane]
                e = saturate(r - ((b + (1 << 14)) >> 15), 16)
                errors[lane] = e
                if record.in_quiet(k):
                    self.baselines[lane] = saturate(b + e * (1 << (15 - record.kb)), 31)
                if adapting:
                    mu = record.mu
                    gains = []
                    for i in range(TAPS):
                        product = multiply(e, taps[i])
                        gains.append(round_shift(product, mu) if self.round_updates
                                     else product >> mu)
                    lane_updates.append((lane, gains))
        if lane_updates:
            self.updates.append((s, lane_updates))

        # averager: word j is read at step 2j and written BIN_WRITE_DELAY
        # slots after step 2j + 1
        averaging = record is not None and record.averaged
        if averaging:
            address, odd = divmod(k, 2)
            reading = not odd and not record.overwrite
        else:
            reading = False
        write = None
        if self.bin_writes and self.bin_writes[0][0] <= s:
            write = self.bin_writes.popleft()
            if self.bin_writes and self.bin_writes[0][0] <= s:
                raise ModelError(f"two bin writes in slot {s}")
            if reading and self.hold_back:
                # a read of the next record has the slot, so the write waits for the next
                self.bin_writes.appendleft((s + 1,) + write[1:])
                write = None
        landed = None
        if write is not None:
            _, write_address, values, landed = write
        if reading or write is not None:
            for lane, memory in enumerate(self.bins):
                word = memory.cycle(read_address=address if reading else None,
                                    write_address=None if write is None else write_address,
                                    write_data=None if write is None else values[lane])
                if reading:
                    self.read_words[lane] = word
        if averaging:
            if not odd:
                self.low_errors = errors
            else:
                values = []
                for lane in range(4):
                    low, high = self.low_errors[lane], errors[lane]
                    if not record.overwrite:
                        old = self.read_words[lane]
                        if old is None:
                            raise UndefinedBin(f"{self.bins[lane].name} word {address} "
                                               "added while undefined")
                        low, high = to_signed(old[0] + low, 32), to_signed(old[1] + high, 32)
                    values.append((low, high))
                last = self.run_started if k == RECORD_WORDS - 1 else None
                self.bin_writes.append((s + BIN_WRITE_DELAY, address, tuple(values), last))
                self.read_words = [None] * 4
                self.low_errors = [None] * 4
        self.steps += 1

        # the run is complete once the last write of its N-th record lands
        if landed is not None:
            if (self.state == RUNNING and not self.readout_pending
                    and landed >= self.run_length()):
                self.state = COMPLETE
        return errors

    # levels seen by the host

    @property
    def host_ready(self):
        return self.state == COMPLETE

    @property
    def host_error(self):
        return self.error

    def signature(self):
        record = None
        if self.record is not None:
            r = self.record
            record = (r.start, r.blank, r.mode, r.mu, r.kb, r.quiet_start, r.quiet_length,
                      r.hold, r.averaged, r.overwrite, r.word)
        return (self.state, tuple(sorted(self.settings.items())), self.count_latched,
                self.run_started, self.readout_pending, tuple(self.counts), self.error,
                record, tuple(tuple(w) for w in self.weights), tuple(self.baselines),
                tuple((s, tuple((lane, tuple(g)) for lane, g in u)) for s, u in self.updates),
                tuple(self.lane1_template), self.holding,
                tuple(self.bin_writes), tuple(self.read_words), tuple(self.low_errors),
                tuple(tuple(m.data) for m in self.bins),
                tuple(tuple(t) for _, t in sorted(self.templates.items())))
