"""ADC words and command packets, built exactly as the testbench builds them."""

PUSH, BLANK, MODE = 1, 2, 4
RING_WORDS = 512


def xorshift32(value):
    value ^= (value << 13) & 0xFFFFFFFF
    value ^= value >> 17
    value ^= (value << 5) & 0xFFFFFFFF
    return value


class Segment:
    """A run of ADC words. Flags go on the first word and the rest apart.

    Each lane's code is 128 + base + ring + noise, clipped to 0..255. The ring
    value comes from ring table `ring` (1-based, 0 for none) at word
    ring_start + i while that is below 512. The noise is uniform in
    -noise..noise, drawn from the bytes of a 32-bit xorshift state that
    restarts from `seed`, or runs on from the previous segment when seed is 0.
    """

    def __init__(self, count, first_flags=0, rest_flags=0, base=(0, 0), ring=0,
                 ring_start=0, noise=0, seed=0):
        assert count > 0 and 0 <= noise <= 127 and seed < (1 << 32)
        assert all(-128 <= b <= 127 for b in base)
        self.count = count
        self.first_flags = first_flags
        self.rest_flags = rest_flags
        self.base = base
        self.ring = ring
        self.ring_start = ring_start
        self.noise = noise
        self.seed = seed

    def line(self):
        return (f"words {self.count} {self.first_flags} {self.rest_flags} {self.base[0]} "
                f"{self.base[1]} {self.ring} {self.ring_start} {self.noise} {self.seed}")

    def words(self, state, rings):
        """Yield (adc_a, adc_b, push, blank, mode) and leave the state in self.end_state."""
        if self.seed:
            state = self.seed
        table = rings[self.ring - 1] if self.ring else None
        span = 2 * self.noise + 1
        for i in range(self.count):
            state = xorshift32(state)
            index = self.ring_start + i
            codes = []
            for lane in range(4):
                noise = ((state >> (8 * lane)) & 0xFF) % span - self.noise
                ring = table[index][lane] if table is not None and index < RING_WORDS else 0
                code = 128 + self.base[lane >> 1] + ring + noise
                codes.append(min(255, max(0, code)))
            flags = self.first_flags if i == 0 else self.rest_flags
            yield (codes[0] | codes[1] << 8, codes[2] | codes[3] << 8,
                   flags & PUSH and 1, flags & BLANK and 1, flags & MODE and 1)
        self.end_state = state


def packet(opcode, *fields):
    """fields are (value, nibbles) pairs, sent most significant nibble first."""
    nibbles = [opcode]
    for value, count in fields:
        nibbles += [(value >> (4 * (count - 1 - i))) & 0xF for i in range(count)]
    check = 0
    for nibble in nibbles:
        check ^= nibble
    return nibbles + [check]


def step_packet(mu, kb):
    return packet(0x1, (mu, 1), (kb, 1))


def quiet_packet(start, length):
    return packet(0x2, (start, 3), (length, 3))


def count_packet(records):
    return packet(0x3, (records - 1, 4))


def template_packet(channel, mode, index, value):
    return packet(0x4, ((channel << 11) | (mode << 10) | index, 3), (value & 0xFFFF, 4))


def readout_packet():
    return packet(0x5)


def hold_packet(hold, reserved=0):
    """HOLD with hold_taps = hold; reserved goes into payload bits 3 to 1."""
    return packet(0x6, ((reserved << 1) | hold, 1))
