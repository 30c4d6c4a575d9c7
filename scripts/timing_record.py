#!/usr/bin/env python3
"""Slack of a sign-off run, by mode and corner, as a run record's timing section."""

import argparse
import json
import math
import os
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

# The reports print four decimals and report.json six.
REPORT_ROUNDING = 0.000051
SUM_ROUNDING = 0.0003

ADJUSTMENTS = {
    "clock uncertainty": "uncertainty",
    "inter-clock uncertainty": "uncertainty",
    "clock reconvergence pessimism": "crpr",
    "library setup time": "check",
    "library hold time": "check",
    "library recovery time": "check",
    "library removal time": "check",
    "clock gating setup time": "check",
    "clock gating hold time": "check",
    "output external delay": "check",
    "time borrowed from endpoint": "check",
}

CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


class RecordError(Exception):
    pass


class Line:
    def __init__(self, number, delay, time, description):
        self.number = number
        self.delay = delay
        self.time = time
        self.description = description


class Path:
    def __init__(self, mode, corner, side):
        self.mode = mode
        self.corner = corner
        self.side = side
        self.missing = []


def parse_number(token):
    try:
        value = float(token)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def parse_line(text, number, where):
    """Split a report line into its Delay and Time columns and its description."""
    tokens = text.split()
    values = []
    while tokens and parse_number(tokens[0]) is not None:
        values.append(parse_number(tokens.pop(0)))
    if tokens and tokens[0] in ("^", "v"):
        tokens.pop(0)
    if not values or not tokens:
        raise RecordError(f"{where}:{number}: cannot read line: {text.strip()!r}")
    delay = values[-2] if len(values) >= 2 else None
    return Line(number, delay, values[-1], " ".join(tokens))


def split_point(lines, index, label, where):
    """Name and description of a Startpoint or Endpoint, on one line or two."""
    text = lines[index][len(label):].strip()
    match = re.match(r"^(\S+)(?:\s+\((.*)\))?$", text)
    if not match:
        raise RecordError(f"{where}:{index + 1}: cannot read {label.strip()} line")
    name, description = match.group(1), match.group(2)
    if description is None and index + 1 < len(lines):
        following = re.match(r"^\s+\((.*)\)\s*$", lines[index + 1])
        if following:
            description = following.group(1)
    if description is None:
        raise RecordError(f"{where}:{index + 1}: {label.strip()} {name} has no description")
    return name, description


def check_kind(path, where):
    if path.group == "path delay":
        return "max delay" if path.side == "max" else "min delay"
    description = path.end_description
    if description.startswith("recovery check"):
        return "recovery"
    if description.startswith("removal check"):
        return "removal"
    if "gating" in description:
        return "gating setup" if path.side == "max" else "gating hold"
    if description.startswith("output port"):
        return "output setup" if path.side == "max" else "output hold"
    if "flip-flop" in description or "latch" in description:
        return "setup" if path.side == "max" else "hold"
    raise RecordError(f"{where}: cannot tell the check of endpoint {path.endpoint} ({description})")


def launch_arrival(path, launch, where):
    """Time at which the launching clock reaches the start of the data path."""
    description = path.start_description
    if "flip-flop" in description or "latch" in description:
        for line in launch:
            if line.description.startswith(path.startpoint + "/"):
                return line.time
        raise RecordError(f"{where}: no clock pin of startpoint {path.startpoint} in the launch path")
    if description.startswith("input port"):
        for previous, line in zip(launch, launch[1:]):
            if line.description == "input external delay":
                return previous.time
        raise RecordError(f"{where}: input port {path.startpoint} without an input external delay line")
    if description.startswith("clock source"):
        for line in launch:
            if line.description == "clock source latency":
                return line.time
        raise RecordError(f"{where}: clock source {path.startpoint} without a source latency line")
    raise RecordError(f"{where}: cannot tell the kind of startpoint {path.startpoint} ({description})")


def parse_path(block, first, mode, corner, side, report):
    lines = block
    where = f"{report}:{first + 1}"
    path = Path(mode, corner, side)
    path.report = report
    path.line = first + 1

    # header
    path.startpoint, path.start_description = split_point(lines, 0, "Startpoint:", report)
    fields = {}
    for index, text in enumerate(lines):
        if text.startswith("Endpoint:"):
            path.endpoint, path.end_description = split_point(lines, index, "Endpoint:", report)
        match = re.match(r"^(Path Group|Path Type): (.+)$", text)
        if match:
            fields[match.group(1)] = match.group(2).strip()
    if not hasattr(path, "endpoint") or "Path Group" not in fields or "Path Type" not in fields:
        raise RecordError(f"{where}: path without Endpoint, Path Group or Path Type")
    path.group = fields["Path Group"]
    if fields["Path Type"] != side:
        raise RecordError(f"{where}: Path Type {fields['Path Type']} in a {side} report")

    # launch and capture sections
    header = next((i for i, text in enumerate(lines) if text.split()[:1] == ["Fanout"]), None)
    if header is None or header + 1 >= len(lines) or not lines[header + 1].startswith("---"):
        raise RecordError(f"{where}: no column header in path")
    sections = [[]]
    tail = None
    for index in range(header + 2, len(lines)):
        text = lines[index]
        number = first + index + 1
        if not text.strip():
            if sections[-1]:
                sections.append([])
            continue
        if text.startswith("---"):
            tail = index
            break
        sections[-1].append(parse_line(text, number, report))
    sections = [section for section in sections if section]
    if tail is None or len(sections) != 2:
        raise RecordError(f"{where}: expected a launch and a capture section")
    launch, capture = sections
    if launch[-1].description != "data arrival time" or capture[-1].description != "data required time":
        raise RecordError(f"{where}: sections do not end in data arrival and data required time")
    path.arrival = launch[-1].time
    path.required = capture[-1].time
    launch, capture = launch[:-1], capture[:-1]
    if not launch or not capture:
        raise RecordError(f"{where}: empty launch or capture section")

    # slack
    slack_line = next((SLACK.match(text) for text in lines[tail:] if SLACK.match(text)), None)
    if slack_line is None:
        raise RecordError(f"{where}: no slack line")
    path.slack = float(slack_line.group(1))
    difference = path.required - path.arrival if side == "max" else path.arrival - path.required
    if abs(difference - path.slack) > SUM_ROUNDING:
        raise RecordError(f"{where}: slack {path.slack} does not follow from required {path.required} "
                          f"and arrival {path.arrival}")
    path.check = check_kind(path, where)

    # launch clock
    edge = CLOCK_EDGE.match(launch[0].description)
    if edge:
        path.launch_clock = f"{edge.group(1)} {edge.group(2)}"
        path.launch_edge = launch[0].time
        start = launch_arrival(path, launch, where)
        path.launch_latency = start - path.launch_edge
        path.data_delay = path.arrival - start
    else:
        path.missing.append(f"no launch clock edge (first line {launch[0].description!r})")

    # capture clock and the terms after it
    edge = CLOCK_EDGE.match(capture[0].description)
    if not edge:
        path.missing.append(f"no capture clock edge (first line {capture[0].description!r})")
        return path
    path.capture_clock = f"{edge.group(1)} {edge.group(2)}"
    path.capture_edge = capture[0].time
    split = next((i for i, line in enumerate(capture) if line.description in ADJUSTMENTS), None)
    if split is None or split == 0:
        raise RecordError(f"{where}: capture section without uncertainty, pessimism or check time")
    path.capture_latency = capture[split - 1].time - path.capture_edge
    terms = {}
    for line in capture[split:]:
        key = ADJUSTMENTS.get(line.description)
        if key is None or line.delay is None:
            raise RecordError(f"{report}:{line.number}: unexpected line after the capture clock: "
                              f"{line.description!r}")
        if key in terms:
            raise RecordError(f"{report}:{line.number}: second {key} line in one path")
        terms[key] = line.delay
        if key == "check":
            path.check_term = line.description
    for key in ("uncertainty", "crpr", "check"):
        if key not in terms:
            path.missing.append(f"no {key} line in the capture section")
    path.uncertainty = terms.get("uncertainty")
    path.crpr = terms.get("crpr")
    path.check_time = terms.get("check")
    total = capture[split - 1].time + sum(terms.values())
    if abs(total - path.required) > SUM_ROUNDING:
        raise RecordError(f"{where}: capture terms add up to {total:.4f}, not {path.required:.4f}")
    return path


def read_report(folder, mode, corner, side):
    name = "setup.rpt" if side == "max" else "hold.rpt"
    report = os.path.join(folder, "timing", mode, corner, name)
    if not os.path.isfile(report):
        raise RecordError(f"missing report {report}")
    with open(report) as handle:
        lines = handle.read().splitlines()
    starts = [i for i, text in enumerate(lines) if text.startswith("Startpoint:")]
    if not starts:
        raise RecordError(f"{report}: no paths")
    paths = []
    for start, end in zip(starts, starts[1:] + [len(lines)]):
        paths.append(parse_path(lines[start:end], start, mode, corner, side, report))
    return paths


def read_endpoints(folder, mode, corner):
    """Every endpoint's slack from sign-off's sta.tsv: count, failing, TNS, worst."""
    table = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(table):
        raise RecordError(f"missing {table}")
    endpoints = {"max": {}, "min": {}}
    worst = {}
    ended = False
    with open(table) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.rstrip("\n").split("\t")
            if fields[0] == "slack":
                value = parse_number(fields[4]) if len(fields) >= 6 else None
                if value is None or fields[1] not in endpoints:
                    raise RecordError(f"{table}:{number}: cannot read slack row")
                side = endpoints[fields[1]]
                side[fields[5]] = min(value, side.get(fields[5], value))
            elif fields[0] == "worst":
                value = parse_number(fields[2]) if len(fields) >= 3 else None
                if value is None or fields[1] not in endpoints:
                    raise RecordError(f"{table}:{number}: cannot read worst row")
                worst[fields[1]] = value
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise RecordError(f"{table}: no end row, so the file is cut short")
    result = {}
    for side, slacks in endpoints.items():
        if not slacks or side not in worst:
            raise RecordError(f"{table}: no {side} slacks")
        if abs(min(slacks.values()) - worst[side]) > 1e-6:
            raise RecordError(f"{table}: worst {side} row {worst[side]} is not the least endpoint slack")
        failing = [value for value in slacks.values() if value < 0]
        result[side] = {"endpoints": len(slacks), "failing": len(failing), "tns": sum(failing),
                        "worst": worst[side]}
    return result


def read_figures(folder):
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        raise RecordError(f"missing {report}")
    try:
        with open(report) as handle:
            data = json.load(handle)
    except json.JSONDecodeError as error:
        raise RecordError(f"{report}: {error}")
    if not isinstance(data.get("figures"), dict):
        raise RecordError(f"{report}: no figures")
    return data, report


def figure(figures, key, report):
    value = figures["figures"].get(key)
    if not isinstance(value, (int, float)):
        raise RecordError(f"{report}: no figure {key}")
    return value


def agree(value, reference, what, source="report.json"):
    if abs(value - reference) > REPORT_ROUNDING:
        raise RecordError(f"{what}: {value:.4f} in the path report against {reference} in {source}")


def slack_text(value):
    return f"{value:+.4f}"


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    body = [rule, "  ".join(h.ljust(w) for h, w in zip(headings, widths)).rstrip(), rule]
    body += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    body.append(rule)
    return body


def require_fields(path, label):
    if path.missing:
        raise RecordError(f"{label} ({path.report}:{path.line}, {path.startpoint} to {path.endpoint}): "
                          + "; ".join(path.missing))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off output folder")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--output", help="file for the fragment, written only when every figure was read")
    arguments = parser.parse_args()
    folder = arguments.folder.rstrip("/")

    # every expected mode and corner, and nothing else
    timing = os.path.join(folder, "timing")
    if not os.path.isdir(timing):
        raise RecordError(f"missing {timing}")
    for mode in sorted(os.listdir(timing)):
        if mode not in arguments.modes:
            raise RecordError(f"{timing}/{mode} is not one of the modes {' '.join(arguments.modes)}")
        for corner in sorted(os.listdir(os.path.join(timing, mode))):
            if corner not in arguments.corners:
                raise RecordError(f"{timing}/{mode}/{corner} is not one of the corners")
    for mode in arguments.modes:
        for corner in arguments.corners:
            if not os.path.isdir(os.path.join(timing, mode, corner)):
                raise RecordError(f"missing {timing}/{mode}/{corner}")

    run, report = read_figures(folder)
    worst = {"max": [], "min": []}
    rows = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            endpoints = read_endpoints(folder, mode, corner)
            row = [mode, corner]
            for side, word in (("max", "setup"), ("min", "hold")):
                paths = read_report(folder, mode, corner, side)
                paths.sort(key=lambda path: path.slack)
                worst[side] += paths
                counts = endpoints[side]
                agree(paths[0].slack, counts["worst"], f"{mode} {corner} {word}", "sta.tsv")
                agree(paths[0].slack, figure(run, f"{word}_slack_{mode}_{corner}_ns", report),
                      f"{mode} {corner} {word}")
                row += [slack_text(paths[0].slack), paths[0].check,
                        f"{counts['failing']} of {counts['endpoints']}", f"{counts['tns']:.4f}"]
            rows.append(row)

    setup = sorted(worst["max"], key=lambda path: path.slack)[:3]
    hold = sorted(worst["min"], key=lambda path: path.slack)[:1]
    agree(setup[0].slack, figure(run, "setup_slack_ns", report), "worst setup")
    agree(hold[0].slack, figure(run, "hold_slack_ns", report), "worst hold")
    chosen = [(f"S{index}", path) for index, path in enumerate(setup, 1)] + [("H1", hold[0])]
    for label, path in chosen:
        require_fields(path, label)

    out = []
    out += ["Timing", "------", ""]
    out += [f"The figures are from sign-off run ``{os.path.basename(folder)}`` "
            f"(``{run.get('name', '?')}``, verdict {run.get('verdict', '?')}). Each slack is the worst "
            "path in the timer's own report for its mode and corner (``timing/MODE/CORNER/setup.rpt`` "
            "and ``hold.rpt``), so the setup column also covers recovery and output checks. Those "
            "reports list only the five worst paths of each path group, so the failing endpoints and "
            "the total negative slack (TNS) are counted from sign-off's list of every endpoint's slack "
            "(``sta.tsv``). Every worst slack agrees with report.json.", ""]
    out += [".. table:: Worst slack by mode and corner (ns)", ""]
    headings = ["Mode", "Corner", "Setup", "Check", "Failing", "TNS", "Hold", "Check", "Failing", "TNS"]
    out += ["   " + text for text in table(headings, rows)]
    out += [""]
    out += [f"The worst setup slack is {slack_text(setup[0].slack)} ns ({setup[0].mode}, "
            f"{setup[0].corner}) and the worst hold slack {slack_text(hold[0].slack)} ns "
            f"({hold[0].mode}, {hold[0].corner}).", ""]

    out += ["Worst paths", "~~~~~~~~~~~", ""]
    out += ["The three worst setup paths (S) and the worst hold path (H) over every mode "
            "and corner are below. Latencies run from the clock edge to the clock pin of the "
            "launching or capturing register, and the data path from there to the endpoint. Both are "
            "differences of the report's Time column. Check is the library setup or hold time, the "
            "output external delay at a port, or the time borrowed at a latch.", ""]
    rows = [[label, path.mode, path.corner, path.group, f"``{path.startpoint}``", f"``{path.endpoint}``"]
            for label, path in chosen]
    out += [".. table:: Start and end of the worst paths", ""]
    out += ["   " + text for text in
            table(["Path", "Mode", "Corner", "Group", "Startpoint", "Endpoint"], rows)]
    out += [""]
    rows = [[label, f"{path.launch_clock} {path.launch_edge:.4f}", f"{path.launch_latency:.4f}",
             f"{path.data_delay:.4f}", f"{path.capture_clock} {path.capture_edge:.4f}",
             f"{path.capture_latency:.4f}", f"{path.crpr:+.4f}", f"{path.uncertainty:+.4f}",
             f"{path.check_time:+.4f}", slack_text(path.slack)] for label, path in chosen]
    out += [".. table:: Delays of the worst paths (ns)", ""]
    out += ["   " + text for text in
            table(["Path", "Launch edge", "Launch latency", "Data path", "Capture edge",
                   "Capture latency", "CRPR", "Uncertainty", "Check", "Slack"], rows)]
    out += [""]
    text = "\n".join(out)

    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
        print(f"{arguments.output}: setup {slack_text(setup[0].slack)} ns ({setup[0].mode} {setup[0].corner}), "
              f"hold {slack_text(hold[0].slack)} ns ({hold[0].mode} {hold[0].corner})")
    else:
        print(text, end="")


if __name__ == "__main__":
    try:
        main()
    except (RecordError, OSError) as error:
        print(f"timing_record: {error}", file=sys.stderr)
        sys.exit(1)
