#!/usr/bin/env python3
"""Slacks at the ports from the hand-off timing views against flat timing, and the timing at the pins."""

import argparse
import csv
import os
import re
import sys

# Port groups of the interface document, in the order of its ports table
GROUPS = [
    ("ADC bus", re.compile(r"adc_[ab]\[\d+\]$")),
    ("ADC flags", re.compile(r"adc_(push|blank|mode)$")),
    ("command", re.compile(r"cmd_(data\[\d+\]|frame)$")),
    ("host_ready", re.compile(r"host_ready$")),
    ("host_error", re.compile(r"host_error$")),
    ("rd_clk", re.compile(r"rd_clk$")),
    ("readout", re.compile(r"rd_(data\[\d+\]|valid)$")),
]

# Checks of a port, and the arrivals of a forwarded clock at its pin, which
# come in pairs
PAIRS = {"setup": "hold", "hold": "setup", "late": "early", "early": "late"}
ARRIVALS = ("late", "early")
# Ends that flat timing bounds with set_max_delay or set_min_delay
PATH_DELAYS = ("max_delay", "min_delay")
# Ports that a session does not time, with what it found at them
MARKS = ("clock", "constant", "untimed")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def group_of(port, strict=True):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    if strict:
        fail(f"port {port} belongs to no group of the interface")
    return None


def number(text):
    return None if text == "-" else float(text)


def read_slacks(path):
    """A session's rows by port, check, clock and edge, and its ports without a check, with what it found there."""
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    rows = {}
    marks = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["check"] in MARKS:
                marks[row["port"]] = (row["check"], row["clock"])
                continue
            key = (row["port"], row["check"], row["clock"], row["edge"])
            rows[key] = {name: number(row[name])
                         for name in ("period_ns", "slack_ns", "arrival_ns", "edge_ns", "clock_ns")}
    if not rows:
        fail(f"{path} holds no slacks")
    for port, check in sorted({key[:2] for key in rows}):
        if check in PAIRS and not any(key[:2] == (port, PAIRS[check]) for key in rows):
            fail(f"{os.path.basename(path)}: no {PAIRS[check]} check at {port}")
    return rows, marks


def listing(names, literal=False):
    names = [f"``{name}``" if literal else name for name in names]
    return names[0] if len(names) == 1 else f"{', '.join(names[:-1])} and {names[-1]}"


def not_compared(port, view, view_marks, flat, flat_marks):
    """Why a port cannot be compared, or None where it can, and a failure where the sessions disagree."""
    view_mark = view_marks.get(port, (None, "-"))
    flat_mark = flat_marks.get(port, (None, "-"))
    flat_checks = {key[1] for key in flat if key[0] == port}
    view_checks = {key[1] for key in view if key[0] == port}
    if view_mark[0] == "clock" and flat_mark[0] == "clock":
        return "clock inputs, whose tree delays are part of the other ports' checks", None
    if view_mark[0] == "clock" or flat_mark[0] == "clock":
        return None, f"{port} is a clock in {'the view' if view_mark[0] == 'clock' else 'flat timing'} only"
    if view_mark[0] == "untimed" and view_mark[1] == "-" and flat_mark[0] == "constant":
        return f"held at {flat_mark[1]} by the constraints, with no arc in the view", None
    if flat_checks and flat_checks <= set(PATH_DELAYS) and not view_checks:
        bounds = " and ".join(f"set_{check}" for check in sorted(flat_checks))
        reason = f"bounded in flat timing only by {bounds}, which a timing view cannot carry"
        arcs = {}
        for arc in view_mark[1].split() if view_mark[1] != "-" else []:
            role, _, pin = arc.partition(":")
            arcs.setdefault(role, []).append(pin)
        for role, pins in sorted(arcs.items()):
            reason += f", and the view has {role.replace('_', ' ')} arcs against {listing(pins)} in its place"
        return reason, None
    if view_mark[0] and flat_mark[0]:
        return None, f"neither the view nor flat timing times {port}"
    return None, None


def after_edge(values):
    """Data arrival after the launching edge, which lies within a period of the capturing one."""
    return (values["arrival_ns"] - values["edge_ns"]) % values["period_ns"]


def about_clock(values):
    """Data arrival about the capturing edge at the clock pin, within half a period."""
    offset = values["arrival_ns"] - values["clock_ns"]
    return offset - round(offset / values["period_ns"]) * values["period_ns"]


def signoff_slacks(path):
    """Sign-off's worst setup and hold slack of each output port it lists."""
    if not os.path.isfile(path):
        fail(f"cannot read sign-off's timing facts {path}")
    found = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) >= 6 and fields[3] == "1":
                check = "setup" if fields[1] == "max" else "hold"
                key = (fields[5], check)
                found[key] = min(found.get(key, float("inf")), float(fields[4]))
    return found


def rst_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def compare(corners, limit):
    """Rows of every corner, port and check, the ports that cannot be compared by reason, and the failures."""
    table = []
    uncompared = {}
    failures = []
    for corner, view_path, flat_path, signoff_path in corners:
        view, view_marks = read_slacks(view_path)
        flat, flat_marks = read_slacks(flat_path)
        signoff = signoff_slacks(signoff_path)
        view_ports = {key[0] for key in view} | set(view_marks)
        flat_ports = {key[0] for key in flat} | set(flat_marks)
        for port in sorted(view_ports ^ flat_ports):
            failures.append(f"{corner}: {port} is a port of {'the view' if port in view_ports else 'flat timing'} only")
        compared = set()
        for port in sorted(view_ports & flat_ports):
            reason, failure = not_compared(port, view, view_marks, flat, flat_marks)
            if failure:
                failures.append(f"{corner}: {failure}")
            if reason:
                uncompared.setdefault(reason, {}).setdefault(port, []).append(corner)
            else:
                compared.add(port)

        for key in sorted(set(view) | set(flat)):
            if key[0] not in compared:
                continue
            if key not in view or key not in flat:
                failures.append(f"{corner}: {' '.join(key)} is timed in {'the view' if key in view else 'flat'} only")
                continue
            port, check, clock, edge = key
            if check in ARRIVALS:
                view_value = view[key]["arrival_ns"] - view[key]["edge_ns"]
                flat_value = flat[key]["arrival_ns"] - flat[key]["edge_ns"]
            else:
                view_value = view[key]["slack_ns"]
                flat_value = flat[key]["slack_ns"]
            difference = view_value - flat_value
            kinder = -difference if check == "late" else difference
            shown = None
            listed = signoff.get((port, check))
            if listed is not None:
                worst_edge = min(flat[other]["slack_ns"] for other in flat if other[:2] == (port, check))
                shown = listed if abs(worst_edge - flat[key]["slack_ns"]) < 1e-9 else None
                if abs(listed - worst_edge) > 0.0005:
                    failures.append(f"{corner}: flat timing gives {port} {check} {worst_edge:.4f} ns,"
                                    f" sign-off {listed:.4f} ns")
            if kinder > limit:
                verdict = "kinder"
                failures.append(f"{corner}: the view is {1000 * kinder:.1f} ps kinder than flat timing at"
                                f" {port} {check} ({clock} {edge})")
            elif kinder < -limit:
                verdict = "tighter"
            else:
                verdict = "same"
            table.append({"corner": corner, "port": port, "group": group_of(port), "check": check, "clock": clock,
                          "edge": edge, "view": view_value, "flat": flat_value,
                          "signoff": shown, "difference": difference, "verdict": verdict})
        for port, check in signoff:
            if not any(row["corner"] == corner and row["port"] == port and row["check"] == check for row in table):
                if group_of(port, strict=False):
                    failures.append(f"{corner}: sign-off lists {port} {check}, which neither session timed")
    return table, uncompared, failures


def picoseconds(value):
    text = f"{1000 * value:+.0f}"
    return "+0" if text == "-0" else text


def uncompared_lines(uncompared, corners, literal=False):
    """The ports of each reason, their count, and the reason with the corners where it is not all of them."""
    lines = []
    for reason, ports in uncompared.items():
        by_corners = {}
        for port, found in ports.items():
            by_corners.setdefault(tuple(found), []).append(port)
        for found, names in by_corners.items():
            where = "" if list(found) == list(corners) else f" at {', '.join(found)}"
            lines.append((listing(sorted(names), literal), len(names), reason + where))
    return lines


def comparison_document(table, uncompared, limit, source):
    corners = list(dict.fromkeys(row["corner"] for row in table))
    groups = [name for name, _ in GROUPS]
    checks = list(PAIRS)
    keys = sorted({(row["group"], row["check"], row["clock"], row["edge"]) for row in table},
                  key=lambda key: (groups.index(key[0]), checks.index(key[1]), key[2], key[3] != "rise"))
    rows = []
    for key in keys:
        cells = [key[0], f"{key[1]} arrival" if key[1] in ARRIVALS else key[1], f"{key[2]} {key[3]}"]
        verdicts = set()
        for corner in corners:
            members = [row for row in table if row["corner"] == corner
                       and (row["group"], row["check"], row["clock"], row["edge"]) == key]
            if not members:
                cells += ["", ""]
                continue
            worst = max if key[1] == "late" else min
            view = worst(row["view"] for row in members)
            flat = worst(row["flat"] for row in members)
            low = min(row["difference"] for row in members)
            high = max(row["difference"] for row in members)
            cells += [f"{view:.3f} / {flat:.3f}", f"{picoseconds(low)} to {picoseconds(high)}"]
            verdicts |= {row["verdict"] for row in members}
        cells.append("kinder" if "kinder" in verdicts else "tighter" if "tighter" in verdicts else "within")
        rows.append(cells)
    head = ["ports", "check", "capture"]
    for corner in corners:
        head += [f"{corner} view / flat (ns)", f"{corner} view - flat (ps)"]
    lines = [f".. Written by scripts/handoff_timing_table.py from {source}. Edit the script, not this part.", ""]
    lines += rst_table(head + ["result"], rows, [11, 7, 12] + [12, 10] * len(corners) + [8])
    lines += ["", f"Slacks are the worst of the group's ports, and the differences run over its ports. A view more than"
              f" {1000 * limit:.0f} ps kinder than flat timing at any port fails the check, and one more than that"
              f" tighter is marked."]
    forwarded = sorted({row["port"] for row in table if row["check"] in ARRIVALS})
    if forwarded:
        lines[-1] += (f" For {listing(forwarded, True)}, which ends no check, the figures are the arrivals of its"
                      f" edges at the pin after the clock's edge, and a view is kinder where its late arrival is"
                      f" earlier or its early arrival later.")
    for names, count, reason in uncompared_lines(uncompared, corners, True):
        lines[-1] += f" {names} {'is' if count == 1 else 'are'} not compared ({reason})."
    return lines


def pins_document(corners, source):
    """Margins, clock-to-output and readout window at the pins from the flat sessions."""
    lines = [f".. Written by scripts/handoff_timing_table.py from {source}. Edit the script, not this part.", ""]
    inputs = []
    outputs = []
    window = []
    for corner, _, flat_path, _ in corners:
        flat, _ = read_slacks(flat_path)
        for group, title in (("ADC bus", "``adc_a``, ``adc_b``"), ("ADC flags", "``adc_push``, ``adc_blank``, ``adc_mode``"),
                             ("command", "``cmd_data``, ``cmd_frame``")):
            members = {check: [(values["slack_ns"], key[0]) for key, values in flat.items()
                               if group_of(key[0], strict=False) == group and key[1] == check]
                       for check in ("setup", "hold")}
            if not members["setup"] or not members["hold"]:
                fail(f"{corner}: no setup or hold rows for the {group}")
            setup, hold = min(members["setup"]), min(members["hold"])
            inputs.append([corner, title, f"{setup[0]:.3f} (``{setup[1]}``)", f"{hold[0]:.3f} (``{hold[1]}``)"])
        for port in ("host_ready", "host_error"):
            late = [after_edge(values) for key, values in flat.items() if key[0] == port and key[1] == "setup"]
            early = [after_edge(values) for key, values in flat.items() if key[0] == port and key[1] == "hold"]
            if not late or not early:
                fail(f"{corner}: no clock-to-output of {port}")
            outputs.append([corner, f"``{port}``", f"{min(early):.3f}", f"{max(late):.3f}"])
        for edge in ("rise", "fall"):
            latest = [(about_clock(values), key[0]) for key, values in flat.items()
                      if group_of(key[0], strict=False) == "readout" and key[1] == "setup" and key[3] == edge]
            earliest = [(about_clock(values), key[0]) for key, values in flat.items()
                        if group_of(key[0], strict=False) == "readout" and key[1] == "hold" and key[3] == edge]
            if not latest or not earliest:
                fail(f"{corner}: no readout window at the {edge} of rd_clk")
            first, last = min(earliest), max(latest)
            window.append([corner, "rising" if edge == "rise" else "falling", f"{first[0]:+.3f} (``{first[1]}``)",
                           f"{last[0]:+.3f} (``{last[1]}``)"])
    lines += rst_table(["corner", "inputs", "setup margin (ns)", "hold margin (ns)"], inputs, [8, 36, 28, 28])
    lines += [""]
    lines += rst_table(["corner", "output", "earliest change (ns)", "latest change (ns)"], outputs, [8, 32, 30, 30])
    lines += [""]
    lines += rst_table(["corner", "rd_clk edge", "earliest change (ns)", "latest change (ns)"], window, [8, 20, 36, 36])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "VIEW_TSV", "FLAT_TSV", "SIGNOFF_TSV"),
                        help="a corner's slacks from its view, from flat timing, and sign-off's timing facts")
    parser.add_argument("--limit", type=float, default=0.020, help="ns a view may be kinder than flat timing")
    parser.add_argument("--table", required=True, help="every row, as a tab-separated file")
    parser.add_argument("--comparison", help="RST part with the comparison by port group")
    parser.add_argument("--pins", help="RST part with the timing at the pins")
    parser.add_argument("--pins-corners", nargs="+", default=["slow", "fast"], help="corners of the pins part")
    parser.add_argument("--source", default="the hand-off views and sign-off's layout",
                        help="what the parts are written from, as the document names it")
    args = parser.parse_args()

    table, uncompared, failures = compare(args.corner, args.limit)
    with open(args.table, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t")
        writer.writerow(["corner", "port", "check", "clock", "edge", "view_ns", "flat_ns", "signoff_ns",
                         "view_minus_flat_ps", "verdict"])
        for row in table:
            writer.writerow([row["corner"], row["port"], row["check"], row["clock"], row["edge"], f"{row['view']:.4f}",
                             f"{row['flat']:.4f}", "" if row["signoff"] is None else f"{row['signoff']:.4f}",
                             f"{1000 * row['difference']:+.1f}", row["verdict"]])
    corners = list(dict.fromkeys(row["corner"] for row in table))
    for corner in corners:
        rows = [row for row in table if row["corner"] == corner and row["check"] not in ARRIVALS]
        kindest = max(rows, key=lambda row: row["difference"])
        tightest = min(rows, key=lambda row: row["difference"])
        listed = sum(row["signoff"] is not None for row in rows)
        print(f"{corner}: {len(rows)} checks, view - flat {1000 * tightest['difference']:+.1f} ps"
              f" ({tightest['port']} {tightest['check']} {tightest['edge']}) to {1000 * kindest['difference']:+.1f} ps"
              f" ({kindest['port']} {kindest['check']} {kindest['edge']}), {listed} equal to sign-off's listed slack")
        arrivals = [row for row in table if row["corner"] == corner and row["check"] in ARRIVALS]
        for port in dict.fromkeys(row["port"] for row in arrivals):
            print(f"{corner}: {port} arrival at the pin, view - flat "
                  + ", ".join(f"{row['check']} {row['edge']} {1000 * row['difference']:+.1f} ps"
                              for row in sorted(arrivals, key=lambda row: (list(PAIRS).index(row["check"]),
                                                                           row["edge"] != "rise"))
                              if row["port"] == port))
    for names, _, reason in uncompared_lines(uncompared, corners):
        print(f"not compared: {names} ({reason})")
    for row in table:
        if row["verdict"] == "tighter":
            print(f"tighter: {row['corner']} {row['port']} {row['check']} {row['clock']} {row['edge']}"
                  f" view {row['view']:.4f} ns, flat {row['flat']:.4f} ns")
    if args.comparison:
        with open(args.comparison, "w") as handle:
            handle.write("\n".join(comparison_document(table, uncompared, args.limit, args.source)) + "\n")
    if args.pins:
        corners = [corner for corner in args.corner if corner[0] in args.pins_corners]
        with open(args.pins, "w") as handle:
            handle.write("\n".join(pins_document(corners, args.source)) + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS no view is more than {1000 * args.limit:.0f} ps kinder than flat timing")


if __name__ == "__main__":
    main()
