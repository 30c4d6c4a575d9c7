#!/usr/bin/env python3
"""Scales the delay arcs of a Liberty timing view by the derates of the constraints it was written from."""

import argparse
import os
import re
import sys

MARK = "Delay arcs scaled by scripts/handoff_view_derate.py"
CHECKS = ("setup", "hold", "recovery", "removal", "skew", "width", "period", "nochange", "non_seq")
TABLES = ("cell_rise", "cell_fall")
NUMBER = re.compile(r"-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def derates(path):
    """Design-wide early and late factors of cells and wires, as set_timing_derate gives them."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read the constraints: {error}")
    factors = {("early", "cell"): 1.0, ("late", "cell"): 1.0, ("early", "net"): 1.0, ("late", "net"): 1.0}
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words or words[0] != "set_timing_derate":
            continue
        options = [word for word in words[1:] if word.startswith("-")]
        values = [word for word in words[1:] if not word.startswith("-")]
        sides = [side for side in ("early", "late") if f"-{side}" in options]
        kinds = [kind for kind in ("cell", "net") if f"-{kind}_delay" in options] or ["cell", "net"]
        others = set(options) - {"-early", "-late", "-cell_delay", "-net_delay"}
        if len(sides) != 1 or len(values) != 1 or others:
            fail(f"{path}:{number}: only design-wide -early or -late derates of cell and net delays are handled: {line.strip()}")
        for kind in kinds:
            factors[(sides[0], kind)] = float(values[0])
    for side in ("early", "late"):
        if factors[(side, "cell")] != factors[(side, "net")]:
            fail(f"{side} derates differ between cells and nets, and a view's arc holds both")
    return factors[("early", "cell")], factors[("late", "cell")]


def groups(lines):
    """Start and end line of every timing group, with the pin it belongs to."""
    found = []
    stack = []
    pin = None
    for index, line in enumerate(lines):
        name = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
        if name:
            stack.append((name.group(1), index))
            if name.group(1) == "pin":
                pin = name.group(2).strip().strip('"')
        opened = line.count("{") - (1 if name else 0)
        stack.extend(("", index) for _ in range(max(opened, 0)))
        for _ in range(line.count("}")):
            if not stack:
                fail(f"unbalanced braces at line {index + 1}")
            kind, start = stack.pop()
            if kind == "timing":
                found.append((pin, start, index))
    if stack:
        fail("the view ends inside a group")
    return found


def attribute(body, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", body, re.M)
    return match.group(1).strip() if match else None


def first_value(lines, start, end, table):
    for index in range(start, end):
        if re.match(rf"\s*{table}\s*\(", lines[index]):
            for line in lines[index:end]:
                match = NUMBER.search(line.split("values", 1)[1]) if "values" in line else None
                if match:
                    return float(match.group(0))
    return None


def scale(lines, start, end, factor):
    """Scales the values of the delay tables between two lines, and counts the rows."""
    count = 0
    table = False
    for index in range(start, end + 1):
        line = lines[index]
        opening = re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{", line)
        if opening:
            table = opening.group(1) in TABLES
        elif table and '"' in line:
            lines[index] = re.sub(r'"[^"]*"', lambda text: NUMBER.sub(
                lambda number: f"{float(number.group(0)) * factor:.6g}", text.group(0)), line)
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="Liberty timing view")
    parser.add_argument("--sdc", required=True, help="constraints the view was written from")
    parser.add_argument("--output", required=True, help="scaled view to write")
    args = parser.parse_args()

    early, late = derates(args.sdc)
    try:
        with open(args.view) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read the view: {error}")
    if any(MARK in line for line in lines[:5]):
        fail(f"{args.view} is scaled already")

    # Delay arcs come in pairs of one early and one late group; the early
    # group carries an sdf_cond. Clock tree arcs say which they are.
    arcs = {}
    scaled = []
    for pin, start, end in groups(lines):
        body = "\n".join(lines[start:end + 1])
        kind = attribute(body, "timing_type") or "combinational"
        if any(word in kind for word in CHECKS):
            continue
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            scaled.append((start, end, early if kind.startswith("min") else late))
            continue
        key = (pin, attribute(body, "related_pin"), kind, attribute(body, "timing_sense"))
        side = "early" if attribute(body, "sdf_cond") is not None else "late"
        arcs.setdefault(key, {}).setdefault(side, []).append((start, end))
    if not arcs:
        fail(f"{args.view} has no delay arcs")
    for key, sides in sorted(arcs.items(), key=lambda item: str(item[0])):
        if len(sides.get("early", [])) != 1 or len(sides.get("late", [])) != 1:
            fail(f"arc {key} has {len(sides.get('early', []))} early and {len(sides.get('late', []))} late groups, "
                 "so early and late can't be told apart")
        (early_start, early_end), (late_start, late_end) = sides["early"][0], sides["late"][0]
        for table in TABLES:
            low = first_value(lines, early_start, early_end, table)
            high = first_value(lines, late_start, late_end, table)
            if low is not None and high is not None and low > high + 1e-6:
                fail(f"arc {key}: the group taken as early has the larger {table} ({low} over {high})")
        scaled += [(early_start, early_end, early), (late_start, late_end, late)]

    tables = sum(scale(lines, start, end, factor) for start, end, factor in scaled)
    if tables == 0:
        fail("no delay table was found in the delay arcs")
    lines.insert(1, f"/* {MARK}: early x{early:g}, late x{late:g}, the derates of"
                    f" {os.path.basename(args.sdc)} */")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"derates {os.path.basename(args.view)}: {len(arcs)} arc pairs and {len(scaled) - 2 * len(arcs)}"
          f" clock tree arcs, {tables} table rows, early x{early:g}, late x{late:g}")


if __name__ == "__main__":
    main()
