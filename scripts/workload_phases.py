#!/usr/bin/env python3
"""Phases of a bench case counted from its files: idle words, records by kind, and
the share of the run in which each unit has work."""

import argparse
import json
import os
import sys

RECORD_WORDS = 2048
ADC_FIRST_PS = 2250
ADC_PERIOD_PS = 10000
HOST_FIRST_PS = 5000
HOST_PERIOD_PS = 20000
PUSH, BLANK = 1, 2
COUNT, READOUT, HOLD = 0x3, 0x5, 0x6


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def lines(path):
    try:
        with open(path) as handle:
            return [line.split() for line in handle if line.strip() and not line.startswith(("#", "//"))]
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def word_times(adc):
    """Rising edge of each word's adc_clk, and its flags."""
    times = []
    flags = []
    edge = ADC_FIRST_PS
    for fields in adc:
        if fields[0] == "stretch":
            edge += int(fields[1])
            continue
        if fields[0] != "words" or len(fields) != 10:
            fail(f"adc.txt: unread line {' '.join(fields)}")
        count, first, rest = int(fields[1]), int(fields[2]), int(fields[3])
        for index in range(count):
            times.append(edge)
            flags.append(first if index == 0 else rest)
            edge += ADC_PERIOD_PS
    return times, flags


def packets(host, reset_rise):
    """Opcode, payload and the time of the last nibble of each packet."""
    found = []
    first_edge = reset_rise + (HOST_FIRST_PS - reset_rise) % HOST_PERIOD_PS
    if first_edge <= reset_rise:
        first_edge += HOST_PERIOD_PS
    for fields in host:
        if fields[0] != "packet" or len(fields) != 5:
            fail(f"host.txt: unread line {' '.join(fields)}")
        edge, length, nibbles = int(fields[2]), int(fields[3]), fields[4]
        last = first_edge + (edge - 1 + length - 1) * HOST_PERIOD_PS
        found.append((int(nibbles[0], 16), nibbles[1:-1], last, length))
    return found


def phases(folder, cycle_ns):
    adc = lines(os.path.join(folder, "adc.txt"))
    host = lines(os.path.join(folder, "host.txt"))
    control = lines(os.path.join(folder, "control.txt"))
    resets = [(int(fields[1]), int(fields[2])) for fields in control if fields[0] == "reset"]
    ends = [int(fields[1]) for fields in control if fields[0] == "end"]
    if len(resets) != 1 or len(ends) != 1:
        fail(f"{folder}: the count needs one reset and one end, and control.txt has {len(resets)} and {len(ends)}")
    end_ps = ends[0]
    times, flags = word_times(adc)
    file_words = len(times)

    # Idle words follow the file until the end of the run.
    edge = times[-1] + ADC_PERIOD_PS if times else ADC_FIRST_PS
    while edge <= end_ps:
        times.append(edge)
        flags.append(0)
        edge += ADC_PERIOD_PS
    run_words = len(times)

    sent = packets(host, resets[0][1])
    settings = [(last, opcode, payload) for opcode, payload, last, _ in sent if opcode in (COUNT, READOUT, HOLD)]

    # Records: a push outside a record starts one of 2,048 words. A blank
    # record adapts unless the tap hold is on. A record with data is averaged
    # while the run has fewer than N of them, and held off after that.
    records = []
    word = 0
    count_n = 16
    hold = 0
    averaged = 0
    readout_ps = None
    while word < run_words:
        if not flags[word] & PUSH:
            word += 1
            continue
        start = times[word]
        for last, opcode, payload in settings:
            if last >= start:
                continue
            if opcode == COUNT:
                count_n = int(payload, 16) + 1
            elif opcode == HOLD:
                hold = int(payload, 16) & 1
            elif opcode == READOUT and readout_ps is None:
                readout_ps = last
        settings = [entry for entry in settings if entry[0] >= start]
        if flags[word] & BLANK:
            kind = "blank, hold on" if hold else "blank, hold off"
        elif averaged < count_n:
            if readout_ps is not None:
                fail(f"a readout is requested before the run's {count_n} records, which this count does not follow")
            kind = "averaged"
            averaged += 1
        else:
            kind = "held off" if readout_ps is not None and start > readout_ps else "past N"
        length = min(RECORD_WORDS, run_words - word)
        records.append(dict(start_word=word, start_ns=start / 1000.0, kind=kind, words=length))
        word += length

    after_request = [record for record in records
                     if readout_ps is not None and record["start_ns"] * 1000 > readout_ps]
    kinds = {}
    for record in records:
        entry = kinds.setdefault(record["kind"], dict(records=0, words=0))
        entry["records"] += 1
        entry["words"] += record["words"]
    record_words = sum(record["words"] for record in records)
    first_record = records[0]["start_word"] if records else run_words

    # Readout: every bin word of the readout passes the averager's port A
    # once, for three core cycles (port registers, macro, read register).
    paths = lines(os.path.join(folder, "paths.txt"))
    stream_words = [int(fields[2]) for fields in paths if fields[0] == "stream"]
    bin_reads = sum(max(0, words - 4) for words in stream_words)
    run_ns = end_ps / 1000.0
    readout_share = bin_reads / 4 * 3 * cycle_ns / run_ns

    def share(words):
        return words / run_words

    adapting = kinds.get("blank, hold off", {}).get("words", 0)
    average = kinds.get("averaged", {}).get("words", 0)
    units = {
        "canceller": share(record_words),
        "LMS update": share(adapting),
        "averager": share(average) + readout_share,
        "sequencer": 1.0,
        "capture FIFO": 1.0,
    }
    return dict(folder=folder, file_words=file_words, run_words=run_words, run_ns=run_ns,
                idle_before=first_record, idle_words=run_words - record_words, record_words=record_words,
                kinds=kinds, records=records, count_n=count_n,
                readout_request_ns=None if readout_ps is None else readout_ps / 1000.0,
                after_request=len(after_request),
                after_request_blank=sum(1 for record in after_request if record["kind"].startswith("blank")),
                bin_reads=bin_reads, readout_share=readout_share,
                shares=dict(records=share(record_words), idle=share(run_words - record_words),
                            **{kind: share(entry["words"]) for kind, entry in kinds.items()}),
                work=units)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case folder, for example tests/cases/core_8000ps/workload")
    parser.add_argument("--period-ns", type=float, default=8.0, help="core_clk period of the run")
    parser.add_argument("--json", help="phases for the power breakdown")
    options = parser.parse_args()

    result = phases(options.case, options.period_ns)
    if not result["records"]:
        fail(f"{options.case} starts no record")
    print(f"case {options.case}: {result['file_words']:,} words in the file, {result['run_words']:,} in the run "
          f"of {result['run_ns']:,.1f} ns")
    print(f"idle words {result['idle_words']:,} ({100 * result['shares']['idle']:.1f}%), "
          f"{result['idle_before']:,} of them before the first record")
    for kind, entry in sorted(result["kinds"].items()):
        print(f"{kind}: {entry['records']} records, {entry['words']:,} words "
              f"({100 * result['shares'][kind]:.1f}%)")
    print(f"records {len(result['records'])}, {100 * result['shares']['records']:.1f}% of the run, "
          f"{100 * result['record_words'] / result['file_words']:.1f}% of the file's words")
    if result["readout_request_ns"] is not None:
        print(f"readout requested at {result['readout_request_ns']:,.1f} ns, {result['bin_reads']:,} bin reads; "
              f"{result['after_request']} records after it, {result['after_request_blank']} of them blank")
    for unit, work in result["work"].items():
        print(f"work {unit}: {100 * work:.1f}%")
    if options.json:
        with open(options.json, "w") as handle:
            json.dump(result, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
