#!/usr/bin/env python3
"""Write the testbench cases of each core_clk grade into tests/cases/core_<period>ps/
(run from the project root)."""

import argparse
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from stimulus import (RING_WORDS, PUSH, BLANK, MODE, count_packet, hold_packet, packet,
                      quiet_packet, readout_packet, step_packet, template_packet)
from timeline import (ADC_PERIOD_PS, CLOCKS_REPEAT_PS, CORE_GRADES_PS, CORE_PERIOD_PS,
                      HOST_PERIOD_PS, Case, CaseError, NS, READOUT_END, grade_folder,
                      host_posedges_between)
from push_error_cases import push_error
from record_gaps import record_gaps

RECORD_NS = 2048 * 10
READOUT_NS = READOUT_END[1] // NS + 200


# templates and the ringing that matches them

def damped(amplitude, feedback, damping, length=1024, floor=0):
    """Integer damped oscillation: y[n] = (feedback*y[n-1] - damping*y[n-2]) / 2^15."""
    values = [0, amplitude]
    while len(values) < length:
        values.append((feedback * values[-1] - damping * values[-2]) >> 15)
    return [max(-32768, min(32767, v + floor)) for v in values[:length]]


TEMPLATES = {
    # (mode, channel): samples
    (0, 0): damped(11000, 64079, 32246),
    (0, 1): damped(-7000, 63200, 32000),
    (1, 0): damped(9000, 61500, 32100),
    (1, 1): damped(6000, 64500, 32400),
}

# Ringing of the ADC data, as true tap weights in sixteenths, per channel.
RING_WEIGHTS = {0: (13, 5), 1: (9, -3)}


def ring_table(templates, weights=RING_WEIGHTS, scale=1):
    """ADC ringing in codes for record words 0..511, lanes A0 A1 B0 B1."""
    table = []
    for k in range(RING_WORDS):
        lanes = []
        for channel in (0, 1):
            samples = templates[channel]
            w0, w1 = weights[channel]
            for lane in (0, 1):
                n = 2 * k + lane
                previous = samples[n - 1] if n else 0
                value = scale * (w0 * samples[n] + w1 * previous)
                code = (value + 2048) >> 12
                lanes.append(max(-120, min(120, code)))
        table.append(tuple(lanes))
    return table


def mode_templates(mode):
    return [TEMPLATES[(mode, 0)], TEMPLATES[(mode, 1)]]


def load_templates(case, mode, samples=None):
    """One TEMPLATE packet per sample of both channels of a mode, at the
    fastest rate a host may use (every 10 host_clk cycles)."""
    samples = samples or mode_templates(mode)
    for channel in (0, 1):
        for index in range(1024):
            case.send(template_packet(channel, mode, index, samples[channel][index]),
                      label=f"template {'AB'[channel]}{mode}[{index}]")
    case.catch_up()


def wait_readout(case, request, records=0):
    """Idle until the readout asked for by `request` has surely ended, when it
    may first wait for `records` records."""
    case.catch_up()
    case.idle_until(request.last_sample + (READOUT_NS + records * RECORD_NS + 2000) * NS)


def readout_quiet(request):
    """Time before which pushes during the readout of `request` must stop."""
    return request.last_sample + (READOUT_END[0] // NS - 3000) * NS


# cases

def workload(core_period_ps=CORE_PERIOD_PS):
    rings = [ring_table(mode_templates(0))]
    case = Case("workload", rings, "sustained workload: N = 16, pushes every 2,048 adc_clk "
                "cycles, then a readout", core_period_ps=core_period_ps)
    workload_traffic(case, ring=1)
    return case


def workload_traffic(case, ring, figure=True):
    case.idle(30, seed=11)
    case.send(step_packet(11, 9))
    case.send(quiet_packet(1600, 448))
    case.send(count_packet(16))
    load_templates(case, 0)

    for number in range(4):
        case.record(blank=1, mode=0, ring=ring, noise=3, base=(3, -2), seed=100 + number)
    if figure:
        case.mark_figure()
    for number in range(16):
        start = case.slot
        case.record(blank=0, mode=0, ring=ring, noise=3, base=(3, -2), seed=200 + number)
        if number >= 14:
            case.check("ready", at=case.slot_times[start + 1000])

    # host_ready must be up 400 ns after the last word of the run
    case.advance(400)
    case.check("ready")
    case.advance(600)
    request = case.send(readout_packet(), label="readout")
    case.catch_up()
    case.advance(500)

    # records go on while the spectrum is read out
    number = 0
    while case.next_time() + RECORD_NS * NS < readout_quiet(request):
        case.record(blank=number % 4 == 3, mode=0, ring=ring, noise=3, base=(3, -2),
                    seed=300 + number)
        number += 1
    wait_readout(case, request)
    case.check("ready")
    case.check("error")


def sustained(core_period_ps=CORE_PERIOD_PS):
    # The bench takes twelve runs at most, so the run at the slower grade
    # opens with the whole of domain_resets, from its random start, and then
    # carries the workload's traffic and the record gaps. It has no figure,
    # so that only the workload run gives the bench's figures.
    case = domain_resets(core_period_ps)
    case.name = "sustained"
    case.description = ("domain_resets, then the workload's traffic without its figure, then "
                        "the record gaps of readout_race")
    case.reset(case.next_time() + 3 * NS, 40 * NS)
    case.advance(300)
    case.rings.append(ring_table(mode_templates(0)))
    workload_traffic(case, ring=len(case.rings), figure=False)
    case.reset(case.next_time() + 3 * NS, 40 * NS)
    case.advance(300)
    record_gaps(case)
    return case


def adaptation(core_period_ps=CORE_PERIOD_PS):
    templates = mode_templates(1)
    rings = [ring_table(templates), ring_table(templates, {0: (6, 9), 1: (12, 2)})]
    case = Case("adaptation", rings,
                "blank adaptation, FIFO bubbles in the template reads, blank pushes "
                "during a readout",
                core_period_ps=core_period_ps)
    case.idle(30, seed=21)
    case.send(step_packet(10, 12))
    case.send(quiet_packet(1100, 900))
    case.send(count_packet(3))
    load_templates(case, 1)

    # Blank records with gaps of 0 to 3 words, so that the last updates of one
    # record reach the first words of the next, and adc_clk periods stretched
    # inside the template reads to move the FIFO bubbles.
    gaps = [0, 1, 2, 3, 40, 0]
    stretch_sets = [
        {5: 1500, 6: 500, 99: 2000, 100: 3000},
        {1: 4000, 250: 500, 251: 500, 252: 500, 511: 2500},
        {},
        {30: 9500, 31: 9500, 32: 9500},
        {0: 2000, 300: 1000, 301: 7000},
        {2: 500, 64: 1500, 128: 2500, 256: 3500, 510: 4500},
    ]
    for number, (gap, stretches) in enumerate(zip(gaps, stretch_sets)):
        case.record(blank=1, mode=1, ring=1, noise=2, base=(1, -1), seed=400 + number,
                    stretches=stretches)
        if gap:
            case.idle(gap)

    # Back-to-back records whose steps differ, with adc_clk stretched on each
    # of the words around every boundary, so that bubbles hold the words of
    # two records at every place in the pipeline.
    case.send(quiet_packet(0, 4095))
    steps = [(6, 3), (13, 9), (2, 0), (11, 14), (7, 5)]
    boundary = {word: 12000 for word in list(range(9)) + list(range(2039, 2048))}
    for number, (mu, kb) in enumerate(steps):
        start = case.slot
        case.record(blank=number < 4, mode=1, ring=1, noise=3, base=(2, -3), seed=450 + number,
                    stretches=boundary)
        case.send(step_packet(mu, kb), at=case.slot_times[start + 1000])
    case.idle(20)
    case.send(step_packet(10, 12))
    case.send(quiet_packet(1100, 900))
    case.catch_up()
    for number in range(3):
        start = case.slot
        case.record(blank=0, mode=1, ring=1, noise=2, base=(1, -1), seed=500 + number,
                    stretches={7 * number + 3: 1500, 200 + number: 6000})
        case.check("ready", at=case.slot_times[start + 1000])
    case.advance(1000)
    case.check("ready")
    request = case.send(readout_packet(), label="first readout")
    case.catch_up()
    case.advance(300)
    case.check("ready")

    # blank pushes during the readout move the weights of the next run
    case.send(step_packet(8, 12))
    case.catch_up()
    for number in range(4):
        case.record(blank=1, mode=1, ring=2, noise=3, base=(1, -1), seed=600 + number)
        case.idle(number)
    wait_readout(case, request)
    case.check("ready")
    for number in range(3):
        case.record(blank=0, mode=1, ring=2, noise=2, base=(1, -1), seed=700 + number)
    case.advance(1000)
    case.check("ready")
    request = case.send(readout_packet(), label="second readout")
    wait_readout(case, request)
    return case


def templates(core_period_ps=CORE_PERIOD_PS):
    rings = [ring_table(mode_templates(0)), ring_table(mode_templates(1))]
    case = Case("templates", rings,
                "both modes and channels, template words against record reads, "
                "back-to-back short packets",
                core_period_ps=core_period_ps)
    case.idle(30, seed=31)
    case.send(step_packet(9, 10))
    case.send(quiet_packet(1200, 800))
    case.send(count_packet(6))
    load_templates(case, 0)
    load_templates(case, 1)

    for number, mode in enumerate([0, 1, 0, 1]):
        case.record(blank=1, mode=mode, ring=mode + 1, noise=2, base=(2, 1), seed=800 + number)
    case.idle(10)

    # back-to-back short packets with one idle cycle between them; the last of each kind wins
    for mu in range(1, 9):
        case.send(step_packet(mu, 15 - mu))
    case.send(quiet_packet(100, 300))
    case.send(quiet_packet(1000, 1040))
    case.send(count_packet(9))
    case.send(count_packet(6))
    case.send(step_packet(9, 10))
    case.catch_up()

    # Record 1 (mode 0): template words of mode 0 arrive while it reads. The
    # first waits in the holding register until word 512, the rest are dropped.
    # Mode and blank change on words without a push, which the chip must ignore.
    start = case.slot
    case.record(blank=0, mode=0, ring=1, noise=2, base=(2, 1), seed=900,
                rest_flags=BLANK | MODE)
    first_word = case.slot_times[start + 30]
    for number in range(20):
        case.send(template_packet(0, 0, 100 + number, 3000 - 150 * number),
                  at=first_word + number * 200 * NS, label=f"held template {number}")
    case.check("error", at=case.slot_times[start + 600])
    case.send(template_packet(1, 0, 7, -4000), at=case.slot_times[start + 700],
              label="template after the read window")

    # record 2 (mode 1): words for mode 0 are written at once
    start = case.slot
    case.record(blank=0, mode=1, ring=2, noise=2, base=(2, 1), seed=901, rest_flags=BLANK)
    for number in range(6):
        case.send(template_packet(number & 1, 0, 300 + number, -2000 + 500 * number),
                  at=case.slot_times[start + 40] + number * 200 * NS,
                  label=f"free template {number}")
    for number, mode in enumerate([0, 1, 0, 1]):
        case.record(blank=0, mode=mode, ring=mode + 1, noise=2, base=(2, 1), seed=902 + number,
                    rest_flags=MODE if mode == 0 else 0)
    case.advance(1000)
    case.check("ready")
    request = case.send(readout_packet(), label="first readout")
    case.catch_up()
    case.advance(1000)
    case.check("error")

    # During the readout: requests back to back are each dropped and counted,
    # and a mode 1 template word meets a mode 1 record.
    for number in range(8):
        case.send(readout_packet(), label=f"readout request {number} in a readout")
    case.catch_up()
    case.check("error")
    case.send(count_packet(2))
    start = case.slot
    case.record(blank=0, mode=1, ring=2, noise=2, base=(2, 1), seed=910)
    for number in range(3):
        case.send(template_packet(1, 1, 900 + number, 1234 * number),
                  at=case.slot_times[start + 100] + number * 1000 * NS,
                  label=f"mode 1 template {number} in a readout")
    wait_readout(case, request)
    case.record(blank=0, mode=1, ring=2, noise=2, base=(2, 1), seed=911)
    case.record(blank=0, mode=0, ring=1, noise=2, base=(2, 1), seed=912)
    case.advance(1000)
    case.check("ready")
    request = case.send(readout_packet(), label="second readout")
    wait_readout(case, request)
    return case


def header_counts(core_period_ps=CORE_PERIOD_PS):
    case = Case("header_counts", (), "header counts after each kind of drop, pushes past N, "
                "push count changes inside and after a run",
                core_period_ps=core_period_ps)
    case.idle(30, seed=41)
    case.send(count_packet(3))
    case.send(quiet_packet(0, 0))
    case.catch_up()

    # Run 1, N = 3: five back-to-back pushes. Pushes inside record 2 and on
    # every word of record 5 are ignored. COUNT 2 in the run waits for the next.
    start = case.slot
    case.record(noise=4, base=(6, -9), seed=1000)
    case.send(count_packet(2), at=case.slot_times[start + 1000], label="count inside a run")
    case.record(noise=4, base=(6, -9), seed=1001, marks={1: PUSH, 2: PUSH, 1500: PUSH})
    start = case.slot
    case.record(noise=4, base=(6, -9), seed=1002)
    case.check("ready", at=case.slot_times[start + 1000])
    start = case.slot
    case.record(noise=4, base=(6, -9), seed=1003)
    case.check("ready", at=case.slot_times[start + 1000])
    case.record(noise=4, base=(6, -9), seed=1004, rest_flags=PUSH)
    case.advance(500)
    case.check("ready")

    # raising N when complete does not resume the run
    case.send(count_packet(5))
    case.catch_up()
    case.record(noise=4, base=(6, -9), seed=1005)
    case.idle(7)
    case.record(noise=4, base=(6, -9), seed=1006)
    case.advance(500)
    case.check("ready")
    case.send(packet(0x1, (3, 1), (4, 1))[:-1] + [0], label="bad check")
    case.catch_up()
    case.check("error")
    request = case.send(readout_packet(), label="first readout")
    case.catch_up()
    case.advance(500)
    case.check("error")

    # during the readout: held-off records, a dropped request, ignored pushes
    case.record(noise=4, base=(-3, 2), seed=1010)
    case.send(readout_packet(), label="request in a readout")
    case.record(noise=4, base=(-3, 2), seed=1011, marks={700: PUSH, 701: PUSH, 2047: PUSH})
    case.record(noise=4, base=(-3, 2), seed=1012)
    case.check("error")
    wait_readout(case, request)

    # Run 2, N = 5: three records, then a request between records, which
    # ends the run at once.
    for number in range(3):
        case.record(noise=3, base=(2, 5), seed=1020 + number)
        case.idle(100 * number + 1)
    case.advance(1000)
    case.check("ready")
    request = case.send(readout_packet(), label="readout inside a run")
    wait_readout(case, request)

    # Run 3: a request in the middle of its second record holds the readout
    # until that record's last write; the next push, back to back, is held off
    # and counted in the same header.
    case.send(count_packet(4))
    case.catch_up()
    case.record(noise=3, base=(-7, 4), seed=1030)
    start = case.slot
    case.record(noise=3, base=(-7, 4), seed=1031)
    request = case.send(readout_packet(), at=case.slot_times[start + 1024],
                        label="readout inside a record")
    case.record(noise=3, base=(-7, 4), seed=1032)
    case.record(noise=3, base=(-7, 4), seed=1033)
    wait_readout(case, request, 1)
    return case


def readout_race(core_period_ps=CORE_PERIOD_PS):
    case = Case("readout_race", (), "readout requests reaching the core around record "
                "words 0, 1, 2 and 2,047, then records 0 to 3 words apart with FIFO bubbles "
                "around the second one's first averager step, and requests aimed at a run's "
                "last bin write",
                core_period_ps=core_period_ps)
    case.idle(30, seed=51)
    # Each part starts a run of N = 4 with record A and follows it with record
    # B. A request is sent towards the start of B, or towards the start of a
    # record C that follows B back to back. The request keeps its time while
    # adc_clk is stretched before B (or C) by 2.5 ns more in each part, so the
    # word at which the request lands, and its phase against the word, step
    # through the record boundary. The model gives the outcome on either side.
    parts = [(0, 2500 * number) for number in range(25)]
    parts += [(2048, 2500 * number) for number in range(16)]
    for number, (target, shift) in enumerate(parts):
        case.send(count_packet(4))
        case.catch_up()
        case.record(noise=5, base=(4 + number % 16, -4 - number % 16), seed=1100 + 10 * number)
        case.idle(13)
        start = case.slot
        aim = case.next_time() + target * 10 * NS - 20 * NS
        request = case.send(readout_packet(), at=aim, alternatives=True,
                            label=f"request against word {target} moved by {shift} ps")
        if target == 0 and shift:
            case.stretch(shift)
        case.record(noise=5, base=(-3, 7), seed=1101 + 10 * number)
        if target == 2048:
            if shift:
                case.stretch(shift)
            case.record(noise=5, base=(9, 0), seed=1102 + 10 * number)
        case.catch_up()
        if number < len(parts) - 1:
            # read the header and the first bins, then cut the readout by a reset
            case.idle_until(request.last_sample + (RECORD_NS + 4000) * NS)
            case.reset(case.next_time() + 3 * NS, 40 * NS)
            case.advance(300)
        else:
            wait_readout(case, request, 1)

    # The bench takes twelve runs at most, so the record gaps of the
    # single-port bins follow here at 8.0 ns and in sustained at 9.708 ns.
    case.reset(case.next_time() + 3 * NS, 40 * NS)
    case.advance(300)
    record_gaps(case)
    return case


def first_record(core_period_ps=CORE_PERIOD_PS):
    case = Case("first_record", (), "N = 1 from a random start, then constant offsets "
                "against the baseline at kb = 15, 8 and 3",
                core_period_ps=core_period_ps)
    case.idle(30, seed=61)
    case.send(count_packet(1))
    case.catch_up()
    case.record(noise=6, base=(17, -23), seed=1200)
    case.advance(1000)
    case.check("ready")
    request = case.send(readout_packet(), label="first readout")
    case.catch_up()

    # held-off records during the readout still move the baseline
    case.send(step_packet(15, 15))
    case.send(quiet_packet(0, 4095))
    case.catch_up()
    number = 0
    while case.next_time() + RECORD_NS * NS < readout_quiet(request):
        case.record(noise=1, base=(40, -40), seed=1210 + number)
        number += 1
    case.send(step_packet(15, 8))
    case.send(count_packet(2))
    wait_readout(case, request)
    case.check("ready")
    start = case.slot
    case.record(noise=1, base=(40, -40), seed=1230)
    case.send(step_packet(15, 3), at=case.slot_times[start + 100])
    case.record(noise=1, base=(40, -40), seed=1231)
    case.advance(1000)
    case.check("ready")
    request = case.send(readout_packet(), label="second readout")
    wait_readout(case, request)
    return case


def tap_update(core_period_ps=CORE_PERIOD_PS):
    # a decaying template whose tail sits at about 50 LSB
    samples = [damped(11000, 63000, 31000, floor=50), damped(-9000, 62000, 31500, floor=-50)]
    rings = [ring_table(samples), ring_table(samples, {0: (40, -30), 1: (-35, 25)})]
    case = Case("tap_update", rings, "tap update rounding at mu = 15 with a small template "
                "tail, and weights driven into saturation",
                core_period_ps=core_period_ps)
    case.idle(30, seed=71)
    case.send(step_packet(15, 15))
    case.send(quiet_packet(0, 0))
    case.send(count_packet(2))
    load_templates(case, 0, samples)

    # rounding: noise of one code against a tail of 50 LSB must not move the weights
    for number in range(8):
        case.record(blank=1, ring=1, noise=1, seed=1300 + number)
        case.idle(number)
    for number in range(2):
        case.record(ring=1, noise=1, seed=1310 + number)
    case.advance(1000)
    case.check("ready")
    request = case.send(readout_packet(), label="first readout")
    case.catch_up()

    # saturation: mu = 0 and large errors push the weights to their limits
    case.send(step_packet(0, 15))
    case.catch_up()
    for number in range(3):
        case.record(blank=1, ring=2, noise=60, base=(30 - 30 * number, -20), seed=1320 + number)

    # With the weights at their limits the error stays saturated, and at
    # kb = 0 the baseline runs into its own 31-bit limits.
    case.send(step_packet(15, 0))
    case.send(quiet_packet(0, 4095))
    wait_readout(case, request)
    case.check("ready")
    for number in range(2):
        case.record(ring=2, noise=30, seed=1330 + number)
    case.advance(1000)
    case.check("ready")
    request = case.send(readout_packet(), label="second readout")
    wait_readout(case, request)
    return case


def resets(core_period_ps=CORE_PERIOD_PS):
    case = Case("resets", [ring_table(mode_templates(0))],
                "rst_n in mid-traffic and alone at its minimum length, swept over a "
                "host_clk period, first transfers after each reset, templates reloaded",
                core_period_ps=core_period_ps)
    case.idle(30, seed=81)

    def disturb(seed):
        # non-default settings, an ignored push and a dropped packet for the reset to clear
        case.send(step_packet(3, 2))
        case.send(quiet_packet(5, 40))
        case.send(count_packet(1))
        case.send([0x7, 0x1, 0x6], label="bad opcode")
        case.catch_up()
        case.record(noise=3, base=(5, 5), seed=seed, marks={9: PUSH})

    def reset_in_record(fall_after, phase, seed):
        """A record in progress, a packet and a readout cut by rst_n at its
        minimum length. The rising edge falls `phase` ps after a host_clk edge."""
        start = case.slot
        fall = case.host_edge(case.time_of(start) + fall_after, 1) + phase + 100 - 40 * NS
        rise = fall + 40 * NS
        case.send(readout_packet(), at=fall - 30 * NS, label="packet cut by reset")
        case.record(noise=3, base=(5, 5), seed=seed, length=case.edge_slot(rise, 3) - start)
        case.reset(fall, 40 * NS)
        return rise

    def after_reset(rise, seed):
        # a push on the third adc_clk edge and a packet on the third host_clk edge
        case.check("ready", at=rise + 200 * NS)
        case.check("error", at=rise + 200 * NS)
        case.idle(case.edge_slot(rise, 3) - case.slot, noise=3)
        case.record(noise=3, base=(-6, 11), seed=seed)
        case.send(quiet_packet(0, 2048), at=case.host_edge(rise, 3) - 15 * NS,
                  label="packet on the third host_clk edge")
        case.record(noise=3, base=(-6, 11), seed=seed + 1)
        case.advance(800)
        case.check("ready")
        case.send(readout_packet(), label="readout after reset")
        case.catch_up()

    disturb(1400)

    # rst_n while core_clk is stopped must still clear the core at once, so
    # host_ready and host_error are low once the host side leaves reset
    case.advance(1000)
    case.check("ready")
    case.check("error")
    fall = case.next_time() + 2000 * NS
    case.idle_until(fall + 2000 * NS, noise=0)
    case.reset(fall, 40 * NS, core_held=1000 * NS)
    case.check("ready", at=fall + 400 * NS)
    case.check("error", at=fall + 400 * NS)
    disturb(1405)

    # sweep the rising edge of rst_n over one host_clk period in 2.5 ns steps
    for number in range(8):
        rise = reset_in_record(10000 * NS, 2500 * number, 1450 + number)
        after_reset(rise, 1500 + 10 * number)
        case.advance(20000)
        disturb(1410 + number)

    # Cut the last readout, leave all four counts above zero, then reset with
    # no traffic on any port.
    rise = reset_in_record(5000 * NS, 1300, 1460)
    case.advance(300)
    case.send(count_packet(1))
    case.send([0x2, 0x1], label="short frame")
    case.catch_up()
    case.record(noise=3, base=(3, 3), seed=1470)
    case.record(noise=3, base=(3, 3), seed=1471, marks={5: PUSH})
    case.advance(3000, noise=0)
    fall = case.next_time() + 5000 * NS
    case.idle_until(fall + 1000 * NS, noise=0)
    case.reset(fall, 40 * NS)
    after_reset(fall + 40 * NS, 1600)
    case.advance(20000)

    # a reset in the middle of loading templates, then the whole load again
    case.send(step_packet(6, 6))
    for index in range(300):
        last = case.send(template_packet(index & 1, 0, index // 2, 777))
    fall = last.last_sample - 25 * NS
    case.idle_until(fall + 10 * NS)
    case.reset(fall, 40 * NS)
    case.advance(500)
    load_templates(case, 0)
    case.record(blank=1, ring=1, noise=2, seed=1700)
    case.record(blank=1, ring=1, noise=2, seed=1701)
    case.record(ring=1, noise=2, seed=1702)
    case.advance(1000)
    request = case.send(readout_packet(), label="readout after the reload")
    wait_readout(case, request)
    return case


def malformed(core_period_ps=CORE_PERIOD_PS):
    # The bench takes twelve runs at most, so this case opens with the whole
    # of header_counts and takes the place of that run.
    case = header_counts(core_period_ps)
    case.name = "malformed"
    case.description = ("header_counts, then malformed packets of every kind, and a frame cut "
                        "by reset")
    case.reset(case.next_time() + 3 * NS, 40 * NS)
    case.advance(300)
    case.idle(30, seed=91)
    case.send(step_packet(7, 9))
    case.send(quiet_packet(200, 600))
    case.send(count_packet(2))
    case.catch_up()
    case.record(noise=3, base=(12, -12), seed=1800)
    case.advance(200)

    bad = [
        ("opcode 0", [0x0, 0x3, 0x3]),
        ("opcode 6", [0x6, 0x1, 0x2, 0x5]),
        ("opcode F", [0xF, 0, 0, 0, 0, 0, 0, 0, 0xF]),
        ("short STEP", [0x1, 0x2, 0x3]),
        ("long STEP", [0x1, 0x2, 0x3, 0x0, 0x0]),
        ("STEP with a bad check", [0x1, 0x2, 0x3, 0x1]),
        ("short QUIET", quiet_packet(0, 5)[:-2] + [quiet_packet(0, 5)[-1]]),
        ("long QUIET", quiet_packet(3, 2000) + [0x0]),
        ("COUNT with a bad check", count_packet(1)[:-1] + [count_packet(1)[-1] ^ 0x8]),
        ("short TEMPLATE", template_packet(0, 0, 5, 100)[:-2] + [0x0]),
        ("READOUT with a payload", [0x5, 0x0, 0x5]),
        ("READOUT with a bad check", [0x5, 0x4]),
        ("opcode alone", [0x1]),
        ("sixteen nibbles", [0x3] + [0x0] * 14 + [0x3]),
    ]
    for number, (label, nibbles) in enumerate(bad):
        case.send(nibbles, label=label)
        if number == 0:
            case.catch_up()
            case.check("error")
    case.catch_up()
    case.record(noise=3, base=(12, -12), seed=1801)
    case.advance(1000)
    case.check("ready")
    case.check("error")
    request = case.send(readout_packet(), label="readout")
    case.catch_up()
    case.advance(500)
    case.check("error")
    wait_readout(case, request)

    # a frame cut by reset is lost, and the reset clears the counts
    case.send(count_packet(1))
    case.catch_up()
    fall = case.host_edge(case.next_time(), 4) + 100
    case.send(quiet_packet(10, 20), at=fall - 75 * NS, label="frame cut by reset")
    case.idle_until(fall + 10 * NS)
    case.reset(fall, 200 * NS)
    case.advance(300)
    case.check("error")
    case.send(readout_packet(), label="readout in the armed state")
    case.catch_up()
    case.advance(5000)
    case.reset(case.next_time() + 2 * NS, 40 * NS)
    case.advance(300)
    case.record(noise=3, base=(1, 2), seed=1810)
    case.advance(500)
    request = case.send(readout_packet(), label="readout after reset")
    wait_readout(case, request)
    return case


def hold(core_period_ps=CORE_PERIOD_PS):
    templates = mode_templates(0)
    rings = [
        ring_table(templates),
        ring_table(templates, {0: (6, 9), 1: (12, 2)}),
        ring_table(templates, {0: (10, -4), 1: (5, 7)}),
        ring_table(templates, {0: (13, 5), 1: (0, 0)}),
        ring_table(mode_templates(1)),
        ring_table(mode_templates(1), {0: (6, 9), 1: (12, 2)}),
    ]
    case = Case("hold", rings, "tap hold: train, hold through leaky blank records, release, "
                "held and adapting blank records back to back, bad HOLD packets, HOLD in a "
                "readout, HOLD against a record start, across resets, the same with mode 1 "
                "templates, and a HOLD sent right after reset (opcode on host_clk edge 3, "
                "last nibble on edge 5) that holds the first blank records",
                core_period_ps=core_period_ps)
    case.idle(30, seed=1900)
    case.send(step_packet(9, 12))
    case.send(quiet_packet(1600, 448))
    case.send(count_packet(4))
    load_templates(case, 0)

    def blank_record(ring, noise, base, seed):
        case.record(blank=1, ring=ring, noise=noise, base=base, seed=seed)

    def send_in_window(nibbles, start, label):
        # early in the record, where the taps of a record that took it at once would differ
        return case.send(nibbles, at=case.slot_times[start + 150], label=label)

    # train, then hold from the record after the last training one
    for number, gap in enumerate([0, 1, 2, 0]):
        start = case.slot
        blank_record(1, 3, (2, -1), 1910 + number)
        if number == 3:
            send_in_window(hold_packet(1), start, "hold in the last training record")
        case.idle(gap)

    # acquire, with leaky blank records (ion signal and another ringing) held
    for number, kind in enumerate("NLNLLNLN"):
        if kind == "N":
            case.record(ring=1, noise=3, base=(2, -1), seed=1920 + number)
        else:
            blank_record(2, 6, (5, -4), 1930 + number)
        case.idle(number % 4)
    case.advance(1000)
    case.check("ready")
    request = case.send(readout_packet(), label="first readout")
    case.catch_up()
    case.advance(500)
    case.check("error")

    # release in the readout, while a leaky record runs, and adapt to a new ringing
    start = case.slot
    blank_record(2, 6, (5, -4), 1940)
    send_in_window(hold_packet(0), start, "release in a readout")
    case.catch_up()
    case.check("error")
    for number in range(3):
        blank_record(3, 3, (2, -1), 1945 + number)
        case.idle(number)
    wait_readout(case, request)
    case.check("ready")
    case.check("error")

    # Blank records back to back, adapting (A) and held (H), and normal
    # records (N) between the groups. Each packet goes in the record before
    # the one it is for, and a bad HOLD leaves the setting as it was.
    case.send(step_packet(7, 12))
    case.send(count_packet(5))
    case.catch_up()
    plan = [
        ("A", 0, hold_packet(1), "hold"),
        ("H", 20, hold_packet(0), "release"),
        ("N", 20, hold_packet(1), "hold"),
        ("H", 1, hold_packet(0), "release"),
        ("A", 20, [0x6, 0x1, 0x6], "hold with a bad check"),
        ("N", 20, None, ""),
        ("A", 2, hold_packet(1, reserved=5), "hold with reserved bits"),
        ("H", 3, [0x6, 0x6], "short release"),
        ("H", 0, [0x6, 0x0, 0x6, 0x0], "long release"),
        ("H", 20, hold_packet(0, reserved=7), "release with reserved bits"),
        ("A", 20, None, ""),
        ("N", 20, hold_packet(1), "hold"),
        ("H", 0, hold_packet(0), "release"),
        ("A", 0, hold_packet(1), "hold"),
        ("H", 20, None, ""),
        ("N", 20, None, ""),
        ("N", 20, None, ""),
    ]
    for number, (kind, gap, nibbles, label) in enumerate(plan):
        start = case.slot
        if kind == "N":
            case.record(ring=1, noise=3, base=(2, -1), seed=1950 + number)
        else:
            blank_record(2 + number % 2, 4, (3, -2), 1950 + number)
        if nibbles is not None:
            send_in_window(nibbles, start, label)
        if label == "hold with a bad check":
            case.catch_up()
            case.check("error")
        case.idle(gap)
    case.advance(1000)
    case.check("ready")
    request = case.send(readout_packet(), label="second readout")
    case.catch_up()
    case.advance(500)
    case.check("error")
    wait_readout(case, request)

    # HOLD against a record start, in parts that each begin with a reset, so
    # that hold_taps is 0 again and blank record P1 must adapt. Only channel
    # A has a template, and channel B stays at code 128, where it needs none.
    # A STEP is aimed at the start of P1 and, one repeat of the clock phases
    # later, a HOLD at the start of P2, as its twin. A chip that treats HOLD
    # as it treats STEP in the cycle in which a record starts gives one of the
    # two outcomes. Normal record R shows the taps in the first bins of a
    # readout that the next reset cuts, along with a HOLD cut by that reset.
    repeat_words = CLOCKS_REPEAT_PS // ADC_PERIOD_PS
    for number in range(12):
        shift = 2500 * number
        fall = case.host_edge(case.next_time() + 3 * NS, 1) + 100
        case.send(hold_packet(1), at=fall - 35 * NS, label="hold cut by reset")
        case.idle_until(fall + 10 * NS)
        case.reset(fall, 40 * NS)
        case.advance(300)
        case.check("error")
        for index in range(1024):
            case.send(template_packet(0, 0, index, templates[0][index]),
                      label=f"template A0[{index}]")
        case.catch_up()
        case.idle(10 + number % 3)
        aim = case.next_time() - 80 * NS
        if shift:
            case.stretch(shift)
        step = case.send(step_packet(14, 15), at=aim, alternatives=True,
                         label=f"step against P1 moved by {shift} ps")
        case.record(blank=1, ring=4, base=(3, 0), noise=0, seed=1990 + number)
        case.idle(repeat_words - 2048)
        # one nibble shorter, so it starts one host_clk cycle later to end one repeat later
        negedge = step.first_sample - HOST_PERIOD_PS // 2 + HOST_PERIOD_PS + CLOCKS_REPEAT_PS
        case.send(hold_packet(1), at=negedge - HOST_PERIOD_PS // 2,
                  alternatives=True, twin=(step, repeat_words),
                  label=f"hold against P2 moved by {shift} ps")
        case.record(blank=1, ring=4, base=(3, 0), noise=0)
        case.record(ring=4, base=(3, 0), noise=0)
        case.advance(1000)
        case.send(readout_packet(), label="readout cut by reset")
        case.catch_up()
        case.advance(4000)
    case.reset(case.next_time() + 3 * NS, 40 * NS)
    case.advance(500)
    case.check("ready")
    case.check("error")

    # hold_taps was 1 before that reset, so the mode 1 training must adapt
    hold_in_mode_one(case, ring=5)
    hold_right_after_reset(case, ring=4)
    return case


def hold_in_mode_one(case, ring):
    """Train on mode 1 templates, hold through leaky blank records, release
    with reserved bits set, then adapting and held blank records back to back."""
    case.send(step_packet(8, 12))
    case.send(quiet_packet(1600, 448))
    case.send(count_packet(3))
    load_templates(case, 1)

    def blank_record(table, noise, base, seed):
        case.record(blank=1, mode=1, ring=table, noise=noise, base=base, seed=seed)

    def normal_record(seed, marks=None):
        case.record(mode=1, ring=ring, noise=3, base=(2, -1), seed=seed, marks=marks)

    def send_in_window(nibbles, start, label):
        return case.send(nibbles, at=case.slot_times[start + 150], label=label)

    for number, gap in enumerate([0, 2, 0]):
        start = case.slot
        blank_record(ring, 3, (2, -1), 2100 + number)
        if number == 2:
            send_in_window(hold_packet(1), start, "mode 1 hold in the last training record")
        case.idle(gap)
    normal_record(2110)
    blank_record(ring + 1, 6, (5, -4), 2111)
    blank_record(ring + 1, 6, (5, -4), 2112)
    case.idle(1)
    start = case.slot
    # payload 0x6 also sets push_error, so the push at word 1,200 raises host_error
    normal_record(2113, marks={1200: PUSH})
    send_in_window(hold_packet(0, reserved=3), start, "mode 1 release with reserved bits")
    case.idle(2)
    start = case.slot
    blank_record(ring + 1, 3, (2, -1), 2114)
    send_in_window(hold_packet(1), start, "mode 1 hold in an adapting record")
    blank_record(ring + 1, 6, (5, -4), 2115)
    normal_record(2116)
    case.advance(1000)
    case.check("ready")
    case.check("error")
    request = case.send(readout_packet(), label="mode 1 readout")
    wait_readout(case, request)


def hold_right_after_reset(case, ring):
    """A HOLD whose opcode is sampled on the third rising edge of host_clk
    after rst_n rises, its payload on the fourth and its check nibble on the
    fifth, with the rise swept over a host_clk period in 5 ns steps. The
    templates follow at once, and the blank records after them must leave
    the weights at zero. The normal record after them shows the weights in
    the first bins of a readout that the next reset cuts."""
    templates = mode_templates(0)
    for number in range(4):
        rise = case.host_edge(case.next_time() + 200 * NS, 1) + 5000 * number + 100
        case.idle_until(rise + 10 * NS)
        case.reset(rise - 40 * NS, 40 * NS)
        hold = case.send(hold_packet(1), at=case.host_edge(rise, 3) - 15 * NS,
                         label="hold on the third host_clk edge")
        for index in range(1024):
            case.send(template_packet(0, 0, index, templates[0][index]),
                      label=f"template A0[{index}]")
        case.catch_up()
        case.check("error")
        if host_posedges_between(rise, hold.first_sample) != 3 or \
                host_posedges_between(rise, hold.last_sample) != 5:
            raise CaseError("the early HOLD must span host_clk edges 3 to 5 after reset")
        case.idle(10 + number)
        case.record(blank=1, ring=ring, base=(3, 0), noise=0, seed=2200 + number)
        case.idle(number)
        case.record(blank=1, ring=ring, base=(3, 0), noise=0)
        case.record(ring=ring, base=(3, 0), noise=0)
        case.advance(1000)
        case.send(readout_packet(), label="readout cut by reset")
        case.catch_up()
        case.advance(4000)
    case.reset(case.next_time() + 3 * NS, 40 * NS)
    case.advance(500)
    case.check("ready")
    case.check("error")


def domain_resets(core_period_ps=CORE_PERIOD_PS):
    case = Case("domain_resets", (), "N = 1 from a random start, each clock stopped across "
                "rst_n while the other two carry traffic, and the fall of rst_n swept through "
                "the crossings of a push, a packet and a readout word",
                core_period_ps=core_period_ps)
    case.idle(30, seed=2300)
    case.send(count_packet(1))
    case.catch_up()
    case.record(noise=6, base=(17, -23), seed=2301)
    case.advance(1000)
    case.check("ready")
    request = case.send(readout_packet(), label="first readout")
    wait_readout(case, request)

    adc_clock_stopped(case)
    host_clock_stopped(case)
    core_clock_stopped(case)
    readout_sweep(case)
    crossing_sweep(case)
    return case


BAD_OPCODE = [0x7, 0x1, 0x6]


def send_ending_on(case, nibbles, edge, label):
    """Send a packet whose last nibble is sampled on the host_clk edge at `edge`."""
    packet = case.send(nibbles, at=edge - (len(nibbles) - 1) * HOST_PERIOD_PS - 15 * NS,
                       label=label)
    if packet.last_sample != edge:
        raise CaseError(f"{packet.describe()} can't end on the edge at {edge / NS:.0f} ns")
    return packet


def adc_clock_stopped(case):
    """adc_clk stops inside a held-off record and stays stopped across two
    resets, while the host reads out, drops a packet and writes settings.
    When it runs again, pushes on its first two edges are lost and the one
    on its third starts the record that the last readout shows."""
    case.send(step_packet(12, 6))
    case.send(quiet_packet(0, 2048))
    case.send(count_packet(1))
    case.catch_up()
    case.record(noise=4, base=(9, -5), seed=2310)
    case.record(noise=4, base=(9, -5), seed=2311, length=1000)
    stop = case.next_time()
    case.stop_adc(14000)

    case.check("ready", at=stop + 100 * NS)
    request = case.send(readout_packet(), at=stop + 200 * NS,
                        label="readout while adc_clk is stopped")
    fall = request.last_sample + 4000 * NS
    case.reset(fall, 40 * NS)
    rise = fall + 40 * NS
    case.send(BAD_OPCODE, at=case.host_edge(rise, 3) - 15 * NS, label="bad opcode")
    for nibbles in (step_packet(3, 2), quiet_packet(5, 40), count_packet(5)):
        case.send(nibbles, at=rise)
    case.check("error", at=rise + 1500 * NS)
    case.check("ready", at=rise + 1500 * NS)
    request = case.send(readout_packet(), at=rise + 1600 * NS,
                        label="readout in the armed state, adc_clk stopped")
    case.check("error", at=request.last_sample + 800 * NS)

    fall = request.last_sample + 3000 * NS
    case.reset(fall, 40 * NS)
    rise = fall + 40 * NS
    case.send(step_packet(11, 7), at=case.host_edge(rise, 3) - 15 * NS)
    case.send(quiet_packet(100, 900), at=rise)
    last = case.send(count_packet(1), at=rise)
    if last.last_sample + 1000 * NS > case.next_time():
        raise CaseError("the packets after the second reset must land before adc_clk restarts")

    case.record(noise=4, base=(-4, 8), seed=2312, length=2, rest_flags=PUSH)
    case.record(noise=4, base=(-4, 8), seed=2313)
    case.advance(1000)
    case.check("ready")
    case.check("error")
    request = case.send(readout_packet(), label="readout after adc_clk restarts")
    wait_readout(case, request)


def host_clock_stopped(case):
    """host_clk stops in a readout and stays stopped across a reset, while
    sixteen records complete a run at the reset value of N, one of them
    with an ignored push. host_ready stays low until the host side has left
    reset, and the first packet after the restart is taken on its third
    edge."""
    case.send(count_packet(1))
    case.catch_up()
    case.record(noise=3, base=(-7, 12), seed=2320)
    case.advance(1000)
    request = case.send(readout_packet(), label="readout cut by a stop of host_clk")
    case.catch_up()
    stop = request.last_sample + 2500 * NS
    fall = stop + 1000 * NS
    case.idle_until(fall + 10 * NS)
    case.reset(fall, 40 * NS)
    rise = fall + 40 * NS

    case.idle_until(case.adc_edge(rise, 3))
    for number in range(16):
        case.record(noise=3, base=(-7, 12), seed=2321 + number,
                    marks={700: PUSH} if number == 2 else None)
    case.advance(2000)
    case.check("ready")
    restart = case.next_time() + 1000 * NS
    case.stop_host(stop, restart)

    send_ending_on(case, BAD_OPCODE, case.host_edge(rise, 5), "bad opcode on the third "
                   "host_clk edge after the restart")
    case.idle_until(case.host_edge(rise, 30))
    case.check("ready")
    case.check("error")
    request = case.send(readout_packet(), label="readout after host_clk restarts")
    wait_readout(case, request)


def core_clock_stopped(case):
    """core_clk stops in a readout and stays stopped across a reset. The
    stream pauses once the readout FIFO is empty. Pushes and packets that
    come while the core is stopped or held in reset are lost, and
    host_ready and host_error stay low. The first push and packet after
    the third core_clk edge are taken, the packet although it began while
    the core was still in reset."""
    case.send(count_packet(1))
    case.send(quiet_packet(200, 1500))
    case.catch_up()
    case.record(noise=4, base=(6, 6), seed=2340)
    case.advance(1000)
    request = case.send(readout_packet(), label="readout paused by a stop of core_clk")
    case.catch_up()
    stop = request.last_sample + 2000 * NS
    fall = stop + 1000 * NS
    rise = fall + 40 * NS
    end = rise + 3000 * NS

    # held-off records through the stop, then pushes into the core's reset
    case.record(noise=4, base=(6, 6), seed=2341, length=case.first_slot_after(rise) - case.slot)
    case.idle_until(rise + 300 * NS)
    case.record(noise=4, base=(6, 6), seed=2342, length=200,
                marks={50: PUSH, 100: PUSH, 150: PUSH})
    case.send(step_packet(2, 2), at=stop + 300 * NS, label="STEP while core_clk is stopped")
    case.send(count_packet(2), at=rise + 200 * NS, label="COUNT while the core is in reset")
    case.send(BAD_OPCODE, at=rise, label="bad opcode while the core is in reset")
    case.send(readout_packet(), at=rise, label="READOUT while the core is in reset")
    case.reset(fall, 40 * NS)
    case.stop_core(stop, end)
    case.check("ready", at=end - 300 * NS)
    case.check("error", at=end - 300 * NS)

    third = case.core_edges(end, 3)[2]
    case.idle_until(case.adc_edge(third, 1))
    start = case.slot
    case.record(noise=4, base=(-3, 5), seed=2343)
    send_ending_on(case, BAD_OPCODE, case.host_edge(third, 1),
                   "bad opcode ending after the third core_clk edge")
    case.check("error", at=case.time_of(start + 100))
    case.check("ready", at=case.time_of(start + 100))
    start = case.slot
    case.record(noise=4, base=(-3, 5), seed=2344)
    request = case.send(readout_packet(), at=case.time_of(start + 500),
                        label="readout after core_clk restarts")
    wait_readout(case, request, records=1)


def readout_sweep(case, points=135):
    """rst_n falls from 80 to 415 ns after a READOUT's last nibble in the
    armed state, in 2.5 ns steps: before the readout starts, through the
    crossing of its first word into host_clk and until the first words
    written after the stream began have crossed. Each reset is followed by
    a blank record with one to three ignored pushes, a dropped packet and
    the READOUT, so that a word left over from the last readout would show
    in the header. The record's codes sit at 128, so it needs no template."""
    fall = case.next_time() + 1000 * NS
    for number in range(points + 1):
        case.idle_until(fall + 10 * NS, noise=0)
        case.reset(fall, 40 * NS)
        if number == points:
            break
        rise = fall + 40 * NS
        case.idle_until(case.adc_edge(rise, 3), noise=0)
        ignored = 1 + number % 3
        case.record(blank=1, noise=0, length=ignored + 1, rest_flags=PUSH)
        case.send(BAD_OPCODE, at=case.host_edge(rise, 3) - 15 * NS, label="bad opcode")
        request = case.send(readout_packet(), at=rise,
                            label=f"readout cut {80 + 2.5 * number} ns after")
        request.near_reset = True
        fall = request.last_sample + 80 * NS + 2500 * number


def crossing_sweep(case, points=43):
    """rst_n falls from 5 ns before to 100 ns after the adc_clk edge that
    samples a push, in 2.5 ns steps, while a packet whose last nibble comes
    on the nearest host_clk edge is on its way in too, a READOUT and a
    dropped packet in turn. Each reset is followed by a push on the third
    adc_clk edge, a dropped packet on the third host_clk edge and a readout
    of that record, which the next reset cuts after its first bins."""
    fall = case.next_time() + 1000 * NS
    for number in range(points + 1):
        case.idle_until(fall + 10 * NS)
        case.reset(fall, 40 * NS)
        if number == points:
            break
        rise = fall + 40 * NS
        case.idle_until(case.adc_edge(rise, 3))
        start = case.slot
        case.record(noise=3, base=(5 - number % 11, 4 + number % 7), seed=2400 + number)
        case.send(BAD_OPCODE, at=case.host_edge(rise, 3) - 15 * NS,
                  label="bad opcode on the third host_clk edge")
        case.send(readout_packet(), at=case.time_of(start + 300),
                  label="readout of the record after a reset")
        case.idle(250)
        push = case.next_time()
        nibbles = readout_packet() if number % 2 == 0 else BAD_OPCODE
        packet = send_ending_on(case, nibbles, case.host_edge(push - 10 * NS, 1),
                                "packet crossing at the reset")
        packet.near_reset = True
        case.record(noise=3, base=(1, 1), length=1)
        fall = push - 5 * NS + 2500 * number
    case.advance(500)


CASES = [workload, sustained, adaptation, templates, header_counts, readout_race, first_record,
         tap_update, resets, malformed, hold, domain_resets, push_error]


def write_case(core_period_ps, name, root):
    begin = time.time()
    case = globals()[name](core_period_ps)
    case.simulate()
    case.write(os.path.join(root, grade_folder(core_period_ps)))
    paths = max(len(segment) for segment in case.segments)
    return (f"{grade_folder(core_period_ps)}/{case.name}: "
            f"{case.time_of(len(case.words) - 1) / 1e6:.0f} us, "
            f"{len(case.segments)} segments, {len(case.streams)} streams, "
            f"up to {paths} outcomes a segment, {len(case.packets)} packets, "
            f"{time.time() - begin:.1f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases",
                        help="root of the grade folders (core_<period>ps)")
    parser.add_argument("--period-ps", type=int, action="append", dest="periods",
                        help="core_clk period in ps, once for each grade to write "
                        f"(default: {' and '.join(map(str, CORE_GRADES_PS))})")
    parser.add_argument("--jobs", type=int, default=1, help="cases written side by side")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    known = [build.__name__ for build in CASES]
    unknown = sorted(set(arguments.names) - set(known))
    if unknown:
        parser.error(f"no case named {', '.join(unknown)}")
    names = [name for name in known if not arguments.names or name in arguments.names]
    jobs = [(period, name, arguments.out) for period in arguments.periods or CORE_GRADES_PS
            for name in names]

    # the longest cases first, so that side by side they end together
    longest = ["readout_race", "hold", "malformed", "sustained", "header_counts",
               "domain_resets"]
    jobs.sort(key=lambda job: longest.index(job[1]) if job[1] in longest else len(longest))
    if arguments.jobs > 1:
        with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
            for line in pool.map(write_case, *zip(*jobs)):
                print(line, flush=True)
    else:
        for job in jobs:
            print(write_case(*job), flush=True)


if __name__ == "__main__":
    main()
