#!/usr/bin/env python3
"""Generated parts of the integration note: grades, clocks, lanes, timing at the pins, supplies, scan chains, spares and equivalence."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys

BOND_PAD_HALF = 35.0

# Limits that a script measured and the layout missed. The note names them,
# and the run fails once every part is written.
MISSES = []


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def script_result(log_path, what, limit_misses):
    """Misses of a script whose log ends with its exit status. Only a miss of a known limit lets the note go on."""
    log = read(log_path, f"{what} log")
    status = re.search(r"^exit (\d+)\s*\Z", log, re.M)
    if not status:
        fail(f"{log_path} does not end with the script's exit status")
    failures = [line[5:] for line in log.splitlines() if line.startswith("FAIL ")]
    misses = [line for line in failures if any(re.fullmatch(pattern, line) for pattern in limit_misses)]
    others = [line for line in failures if line not in misses and not re.fullmatch(r".*: \d+ failures?", line)]
    if others or (status.group(1) != "0" and not misses) or status.group(1) not in ("0", "1"):
        fail(f"{what} did not run through: {'; '.join(others) or 'exit ' + status.group(1)}")
    return misses


def read(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read the {what}: {error}")


def ns(value):
    """A period in ns with at least one decimal (8.0, 9.708)."""
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def header(source):
    return [f".. Written by scripts/handoff_notes.py from {source}. Edit the script, not this part.", ""]


def rst_table(head, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [head] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def replace_part(text, name, body):
    begin, end = f".. {name} begin", f".. {name} end"
    start = text.find(begin)
    stop = text.find(end)
    if start < 0 or stop < start:
        fail(f"the integration note has no '{begin}' and '{end}' lines")
    start = text.index("\n", start) + 1
    return text[:start] + "\n".join(body).rstrip("\n") + "\n\n" + text[stop:]


# Clocks

CLOCK_GROUPS = [
    ("core_clk registers", "``core_clk`` registers"),
    ("adc_clk registers", "``adc_clk`` registers"),
    ("host_clk registers", "``host_clk`` registers"),
    ("bin SRAMs", "bin SRAMs (8, ports A and B)"),
    ("template SRAMs", "template SRAMs (4)"),
    ("core_clk registers and SRAMs", "``core_clk`` registers and SRAMs"),
    ("every register and SRAM", "every register and SRAM"),
    ("rd_clk rise", "``rd_clk`` rising, against ``rd_data`` and ``rd_valid``"),
    ("rd_clk fall", "``rd_clk`` falling, against ``rd_data`` and ``rd_valid``"),
]


def clock_rows(path):
    if not os.path.isfile(path):
        fail(f"cannot read the clock figures {path}")
    with open(path, newline="") as handle:
        return {row["group"]: row for row in csv.DictReader(handle, delimiter="\t")}


def signoff_item(report, check, name, pattern, what):
    items = {item["name"]: item["text"] for item in report.get("checks", {}).get(check, {}).get("items", [])}
    match = re.match(pattern, items.get(name, ""))
    if not match:
        fail(f"sign-off's report gives no {what} ({check}, {name})")
    return match


def clock_part(notes, corners, signoff, source):
    lines = header(source)
    figures = {(corner, mode): clock_rows(os.path.join(notes, f"clock_{corner}_{mode}.tsv"))
               for corner in corners for mode in ("func", "shift")}
    delays = []
    for corner in corners:
        internal = {group.split()[1]: row["insertion_max_ns"] for group, row in figures[(corner, "func")].items()
                    if group.startswith("internal ")}
        if len(internal) != 2:
            fail(f"the {corner} clock figures give {len(internal)} SRAM internal delays, two expected")
        delays.append(f"{corner} " + ", ".join(f"{delay} ns ({'bin' if '_1024x64_' in master else 'template'} SRAMs)"
                                              for master, delay in sorted(internal.items())))
    lines += ["Internal clock delay counted into the skew of the SRAM pins: " + "; ".join(delays) + ".", ""]
    for mode, title in (("func", "Functional use"), ("shift", "Scan shift, every register on ``core_clk``")):
        rows = []
        for group, label in CLOCK_GROUPS:
            present = [figures[(corner, mode)].get(group) for corner in corners]
            if not any(present):
                continue
            if not all(present):
                fail(f"{group} is missing at a corner in {mode}")
            if group.startswith("rd_clk") and mode == "shift":
                label = label.split(",")[0] + ", pin only"
            cells = [label, present[0]["pins"]]
            for row in present:
                if row["insertion_min_ns"] == row["insertion_max_ns"]:
                    cells.append(row["insertion_max_ns"])
                else:
                    cells.append(f"{row['insertion_min_ns']} to {row['insertion_max_ns']}")
                cells.append(row["skew_ns"] if int(row["pins"]) > 1 else "")
            rows.append(cells)
        head = ["group", "pins"]
        for corner in corners:
            head += [f"{corner} insertion (ns)", f"{corner} skew (ns)"]
        lines += [f"{title}:", ""]
        lines += rst_table(head, rows, [30, 8] + [16, 10] * len(corners))
        lines += [""]
    report = json.loads(read(os.path.join(signoff, "report.json"), "sign-off report"))
    slew = signoff_item(report, "clocks", "slew/func/typ_1p20V_25C", r"([0-9.]+) ps \(at most ([0-9.]+)\)",
                        "clock pin slew")
    lines += [f"Sign-off's worst clock pin slew is {float(slew.group(1)):.0f} ps at the typical corner, against the"
              f" {float(slew.group(2)):g} ps that it allows."]
    return lines


# Lanes

LANE_SKEW = re.compile(r"^lane (\d) (C4 paths|SRAM read paths)\s+(\d+) paths, local skew worst ([-+0-9.]+) ns, "
                       r"spread ([0-9.]+) ns \(launch (\S+), capture (\S+)\)$", re.M)
LANE_PLACE = re.compile(r"^lane (\d): LMS (\d+) registers at \((\d+), (\d+)\), canceller (\d+) at \((\d+), (\d+)\), "
                        r"(\d+) um apart$", re.M)
READ_REGISTERS = re.compile(r"^(\S+)\s+(\d+) read registers, ([0-9.]+) um from their pins on average, "
                            r"([0-9.]+) um at most$", re.M)
CLOCK_MISS = (r"(\w+ flops|template SRAMs|bin SRAMs|core_clk with SRAMs): (skew|insertion) [0-9.]+ ns over [0-9.]+ ns.*"
              r"|\w+_clk: \d+ spare flip-flops outside the registers' latency range")
LANE_NAMES = ["A, lane 0", "A, lane 1", "B, lane 0", "B, lane 1"]


def lanes_part(notes, source):
    tree = read(os.path.join(notes, "clock_tree.txt"), "clock tree note")
    misses = script_result(os.path.join(notes, "clock_tree.log"), "the clock tree script", [CLOCK_MISS])
    skews = {(int(lane), kind): (int(count), float(worst), float(spread), launch, capture)
             for lane, kind, count, worst, spread, launch, capture in LANE_SKEW.findall(tree)}
    if len(skews) != 8:
        fail(f"the clock tree note gives {len(skews)} of the 8 lane skew figures")
    placement = read(os.path.join(notes, "lane_placement.log"), "lane placement log")
    places = {int(row[0]): row[1:] for row in LANE_PLACE.findall(placement)}
    registers = READ_REGISTERS.findall(placement)
    summary = re.search(r"^read registers (\d+), other loads on the read nets (\d+)$", placement, re.M)
    if len(places) != 4 or len(registers) != 12 or not summary:
        fail("the lane placement log lacks lanes, macros or the read register count")

    lines = header(source)
    averages = [float(row[2]) for row in registers]
    lines += [f"Each of the 12 SRAMs has its {int(summary.group(1)) // 12} read registers"
              f" {min(averages):.1f} to {max(averages):.1f} um from its data pins on average"
              f" ({max(float(row[3]) for row in registers):.1f} um at most), and"
              f" {'no other cell loads' if summary.group(2) == '0' else summary.group(2) + ' other cells load'}"
              " the read nets.", ""]
    rows = []
    for lane in range(4):
        c4, read_path = skews[(lane, "C4 paths")], skews[(lane, "SRAM read paths")]
        rows.append([str(lane), LANE_NAMES[lane], f"{c4[1]:+.3f}", f"{c4[2]:.3f}", f"{read_path[1]:+.3f}",
                     f"{read_path[2]:.3f}", places[lane][-1]])
    lines += rst_table(["lane", "channel", "C4 worst (ns)", "C4 spread (ns)", "SRAM read worst (ns)",
                        "SRAM read spread (ns)", "LMS to canceller (um)"], rows, [7, 19, 13, 13, 15, 15, 18])
    worst = min(((lane, kind) for lane, kind in skews), key=lambda key: skews[key][1])
    kind = "a C4 path" if worst[1].startswith("C4") else "an SRAM read path"
    lines += ["", f"The worst is {skews[worst][1]:+.3f} ns on {kind} of lane {worst[0]}, from"
                  f" ``{skews[worst][3]}`` to ``{skews[worst][4]}``."]
    if misses:
        for miss in misses:
            group, figure = re.match(r"(.+?): (.+)", miss).groups()
            pins = re.search(rf"^{re.escape(group)}\s+.*\(early (\S+), late (\S+)\)$", tree, re.M)
            detail = f", from ``{pins.group(1)}`` to ``{pins.group(2)}``" if pins else ""
            lines += ["", f"The clock script finds a group over its limit at the slow corner: {group}, {figure}"
                          f"{detail}."]
            MISSES.append(f"clock tree: {miss}")
    else:
        lines += ["", "Every clock group is within the specification's limits of insertion and skew at the slow"
                      " corner."]
    return lines


# Gated groups

GATED = re.compile(r"^(\S+)\s+(\d+) pins, gate ([0-9.]+) ns, insertion ([0-9.]+) to ([0-9.]+) ns, "
                   r"skew ([0-9.]+) ns, lead ([-0-9.]+) ns$", re.M)


def gated_part(notes, source):
    tree = read(os.path.join(notes, "clock_tree.txt"), "clock tree note")
    if "Gated groups" not in tree:
        fail("the clock tree note has no gated groups")
    rows = GATED.findall(tree)
    gates = len(re.findall(r"^\S+\s+\d+ pins, gate ", tree, re.M))
    if not rows or len(rows) != gates:
        fail(f"the clock tree note gives {gates} gated groups, of which {len(rows)} could be read")
    lines = header(source)
    leads = [float(row[6]) for row in rows]
    skews = [float(row[5]) for row in rows]
    lines += [f"The {len(rows)} clock gates of ``core_clk``, ``adc_clk`` and ``host_clk`` each head a group of"
              f" register and SRAM clock pins. Within a group the skew is {min(skews):.3f} to {max(skews):.3f} ns,"
              f" and each gate sees the edge {min(leads):.3f} to {max(leads):.3f} ns before its first register,"
              " which its enable path gives up.", ""]
    table = []
    for name, pins, gate, low, high, skew, lead in sorted(rows):
        table.append([f"``{name.replace('.u_gate', '')}``", pins, gate, f"{low} to {high}", skew, lead])
    lines += rst_table(["gate", "pins", "gate clock (ns)", "insertion (ns)", "skew (ns)", "lead (ns)"], table,
                       [46, 8, 12, 14, 10, 10])
    return lines


# Power by unit and kind, with the own count of SRAM access energy

POWER_GROUPS = [("four lanes' LMS update", r"lane \S+ LMS update"), ("four lanes' canceller", r"lane \S+ canceller"),
                ("four lanes' averager", r"lane \S+ averager"), ("four bin SRAMs with read registers", r"SRAM bins_"),
                ("four template SRAMs with read registers", r"SRAM tmpl_")]


def power_part(folder, source):
    breakdown = json.loads(read(os.path.join(folder, "power_breakdown.json"), "power breakdown"))
    sram = json.loads(read(os.path.join(folder, "sram_energy.json"), "SRAM energy count"))
    figures = breakdown["figures"]
    if sram["run"] != breakdown["run"]:
        fail(f"the SRAM count is of {sram['run']} and the breakdown of {breakdown['run']}")
    totals = {}
    for unit, kinds in breakdown["units"].items():
        name = next((label for label, pattern in POWER_GROUPS if re.match(pattern, unit)), unit)
        totals[name] = totals.get(name, 0.0) + 1000.0 * sum(kinds.values())
    core = figures["power_mw"] - figures["pad_power_mw"]
    if abs(sum(totals.values()) - figures["power_mw"]) > 0.005 * figures["power_mw"]:
        fail("the units do not add up to sign-off's power")
    lines = header(source)
    lines += [f"Sign-off's power on the workload at {figures['period_ns']:g} ns (typical corner,"
              f" ``{breakdown['run']}``) is {figures['power_mw']:.2f} mW, {core:.2f} mW of it in the core"
              f" and {figures['pad_power_mw']:.2f} mW in the pad cells.", ""]
    rows = [[unit, f"{value:.3f}", f"{100.0 * value / core:.1f}%" if unit != "pads" else ""]
            for unit, value in sorted(totals.items(), key=lambda item: -item[1])]
    lines += rst_table(["unit", "power (mW)", "of the core"], rows, [50, 20, 20])
    lines += [""]
    kinds = [[kind, f"{figures[kind + '_power_mw']:.3f}"] for kind in ("clock", "sequential", "combinational",
                                                                       "macro", "pad")]
    lines += rst_table(["kind (sign-off's grouping)", "power (mW)"], kinds, [50, 20])
    lines += ["", f"Sign-off prices the twelve SRAMs at {sram['signoff_mw']:.2f} mW. Our count of their accesses"
                  f" in the workload (``{sram['count']}``) at the typical Liberty energy gives"
                  f" {sram['own_mw']:.2f} mW, {sram['extra_mw']:.2f} mW more, or {sram['extra_ma']:.2f} mA at"
                  f" {sram['voltage']:g} V. Both macro figures are estimates. With that current the static drop is"
                  f" at most {sram['ir_drop_bound_mv']:.1f} mV (sign-off: {sram['ir_drop_mv']:.2f} mV), and the"
                  f" most loaded supply pad carries at most {max(pad['bound_ma'] for pad in sram['pads']):.1f} mA."]
    return lines


# Core clock grades

def grades_part(signoff, layout_run, signoff_run, source):
    report = json.loads(read(os.path.join(signoff, "report.json"), "sign-off report"))
    figures, checks = report.get("figures", {}), report.get("checks", {})
    needed = ["period_core_clk_ns", "setup_slack_func_slow_1p08V_125C_ns", "hold_slack_ns"]
    if any(name not in figures for name in needed) or "bench" not in checks:
        fail(f"{signoff}/report.json lacks the core period, the slacks or the bench")
    period = float(figures["period_core_clk_ns"])
    failed = [name for name, check in checks.items() if check.get("status") == "fail"]
    runs = []
    for item in checks["bench"].get("items", []):
        match = re.fullmatch(r"run/test=(\w+)(.*)", item["name"])
        if not match:
            continue
        grade = re.search(r"period_ns=([0-9.]+)", match.group(2))
        seed = re.search(r"verilator\+seed\+(\d+)", match.group(2))
        runs.append((match.group(1), float(grade.group(1)) if grade else period, seed.group(1) if seed else "",
                     item["status"]))
    if not runs:
        fail(f"{signoff}/report.json lists no bench run")
    slower = sorted({run[1] for run in runs if run[1] > period})
    pulse = signoff_item(report, "slack", "pulse_width/func/slow_1p08V_125C", r"([-0-9.]+) ns", "pulse width slack")
    if failed:
        verdict = (f"Its verdict is {report.get('verdict', '?')}, with the check"
                   f"{'s' if len(failed) > 1 else ''} {', '.join(f'``{name}``' for name in failed)} failed.")
    else:
        verdict = f"Its verdict is {report.get('verdict', '?')}."
    if layout_run == signoff_run:
        judged = f"``{signoff_run}`` built the layout and judged it"
    else:
        judged = f"``{signoff_run}`` judged ``{layout_run}``"
    lines = header(source)
    lines += [f"{judged} with ``core_clk`` at {ns(period)} ns"
              f" ({1000 / period:.0f} MHz). {verdict} Setup slack is"
              f" {float(figures['setup_slack_func_slow_1p08V_125C_ns']):+.3f} ns at the slow corner in functional"
              f" use, and the worst hold slack of both modes is {float(figures['hold_slack_ns']):+.3f} ns. The"
              f" narrowest clock pulse keeps {float(pulse.group(1)):.3f} ns of slack at the slow corner.", ""]
    rows = [[f"``{name}``" + (f" (seed {seed})" if seed else ""), ns(grade), status] for name, grade, seed, status
            in sorted(runs, key=lambda run: (run[1] != period, run[0]))]
    lines += rst_table(["bench run", "core_clk period (ns)", "result"], rows, [50, 25, 25])
    if not slower:
        MISSES.append("grades: no bench run at the slower grade's period")
        lines += ["", "No bench run used the slower grade's period."]
    bad = [run[0] for run in runs if run[3] != "pass"]
    if bad:
        MISSES.append(f"grades: bench runs {', '.join(bad)} did not pass")
    return lines


# Supplies

def power_by_rail(path):
    rails = {"core": [0.0, 0.0, 0.0], "I/O": [0.0, 0.0, 0.0]}
    if not os.path.isfile(path):
        fail(f"cannot read sign-off's power by instance {path}")
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rail = "I/O" if row["cell"].startswith("sg13g2_IOPad") else "core"
            for index, name in enumerate(("internal_w", "switching_w", "leakage_w")):
                rails[rail][index] += float(row[name])
    return rails


def ir_figures(folder, net):
    text = read(os.path.join(folder, f"{net}.log"), f"IR report of {net}")
    figures = {}
    for name, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop"), ("average", "Average IR drop"),
                        ("percent", "Percentage drop"), ("power", "Total power")):
        match = re.search(rf"{label}\s*:\s*([-0-9.eE+]+)", text)
        if not match:
            fail(f"{net}.log gives no {label}")
        figures[name] = float(match.group(1))
    return figures


def pad_currents(folder, net, pads):
    """Current through the edge of each bond pad of the net, where the analysis has its sources."""
    boxes = [(pad, float(pad["bond_x_um"]), float(pad["bond_y_um"])) for pad in pads if pad["signal"] == net]
    currents = {pad["pin"]: 0.0 for pad, _, _ in boxes}
    path = os.path.join(folder, f"{net}.current.csv")
    if not os.path.isfile(path):
        fail(f"cannot read {path}")

    def inside(x, y, box):
        return abs(x - box[1]) <= BOND_PAD_HALF + 0.01 and abs(y - box[2]) <= BOND_PAD_HALF + 0.01

    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        next(rows, None)
        for row in rows:
            x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
            for box in boxes:
                if inside(x0, y0, box) != inside(x1, y1, box):
                    currents[box[0]["pin"]] += abs(float(row[6]))
    return currents


def density_rows(path):
    text = read(path, "current density report")
    if "PASS current density" not in text:
        fail(f"{path} does not end with a pass")
    found = {}
    for net, layer, current, size, unit, percent in re.findall(
            r"^(\w+) (\w+): worst ([0-9.]+) mA over ([0-9.]+) (um|cuts)(?: at \([^)]*\))?, ([0-9.]+)% of", text, re.M):
        found[(net, layer)] = (float(current), float(size), unit, float(percent))
    listed = len(re.findall(r"^\w+ \w+: worst ", text, re.M))
    if not found or len(found) != listed:
        fail(f"{path}: {len(found)} of {listed} worst currents read")
    return found


def supplies_part(signoff, pads_path, density_path, io_voltage, source):
    pads = list(csv.DictReader(open(pads_path, newline="")))
    rails = power_by_rail(os.path.join(signoff, "power", "instances.tsv"))
    ir = {net: ir_figures(os.path.join(signoff, "ir"), net) for net in ("VDD", "VSS")}
    core_voltage = ir["VDD"]["supply"]
    lines = header(source)

    report = json.loads(read(os.path.join(signoff, "report.json"), "sign-off report"))
    items = {item["name"]: item["text"] for item in report.get("checks", {}).get("power", {}).get("items", [])}
    run = re.search(r"^([0-9.]+) mW on the run (\S+), mode (\w+), corner (\S+)$", items.get("total", ""))
    period = re.search(r"runs core_clk at ([0-9.]+) ns", items.get("period/core_clk", ""))
    clock = report.get("figures", {}).get("clock_power_mw")
    if not run or not period or clock is None:
        fail(f"{signoff}/report.json gives no workload power, core_clk period or clock power")
    test = re.match(r"test=(\w+)", run.group(2))
    lines += [f"Sign-off's power analysis runs the bench's ``{test.group(1) if test else run.group(2)}`` run with"
              f" ``core_clk`` at {ns(float(period.group(1)))} ns ({1000 / float(period.group(1)):.0f} MHz) in"
              f" {'functional use' if run.group(3) == 'func' else run.group(3)} at the typical corner. The chip"
              f" takes {float(run.group(1)):.2f} mW, {float(clock):.2f} mW of it in the clock network.", ""]

    rows = []
    currents_by_rail = {}
    for rail, voltage in (("core", core_voltage), ("I/O", io_voltage)):
        internal, switching, leakage = rails[rail]
        total = internal + switching + leakage
        currents_by_rail[rail] = total / voltage
        rows.append([rail, f"{voltage:g}", f"{1e3 * internal:.2f}", f"{1e3 * switching:.2f}",
                     f"{1e3 * leakage:.3f}", f"{1e3 * total:.2f}", f"{1e3 * total / voltage:.2f}"])
    lines += rst_table(["rail", "V", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)",
                        "current (mA)"], rows, [10, 8, 16, 16, 16, 16, 18])
    lines += [""]

    # The analysis feeds each net at its bond pads, so a pad's current is
    # what crosses the edge of its bond pad.
    pad_rows = []
    for net in ("VDD", "VSS"):
        currents = pad_currents(os.path.join(signoff, "ir"), net, pads)
        total = sum(currents.values())
        expected = ir[net]["power"] / core_voltage
        if abs(total - expected) > 0.02 * expected:
            fail(f"the {net} bond pads carry {1e3 * total:.2f} mA, the analysis {1e3 * expected:.2f} mA")
        for pin, current in currents.items():
            pad = next(pad for pad in pads if pad["pin"] == pin)
            pad_rows.append([pin, pad["edge"], f"``{net}``", f"{1e3 * current:.2f}", f"{100 * current / total:.0f}%"])
    for net in ("IOVDD", "IOVSS"):
        members = [pad for pad in pads if pad["signal"] == net]
        share = currents_by_rail["I/O"] / len(members)
        for pad in members:
            pad_rows.append([pad["pin"], pad["edge"], f"``{net}``", f"{1e3 * share:.2f} (even share)",
                             f"{100 / len(members):.0f}%"])
    pad_rows.sort(key=lambda row: int(row[0]))
    lines += rst_table(["pin", "edge", "supply", "current (mA)", "share of the net"], pad_rows, [8, 10, 14, 30, 18])
    lines += [""]

    rows = [[f"``{net}``", f"{1e3 * figures['worst']:.2f}", f"{figures['percent']:.2f}%",
             f"{1e3 * figures['average']:.2f}"] for net, figures in ir.items()]
    lines += rst_table(["net", "worst static drop (mV)", "of the supply", "average drop (mV)"], rows, [12, 26, 20, 22])
    lines += [""]

    density = density_rows(density_path)
    layers = list(dict.fromkeys(layer for _, layer in density))
    rows = []
    for layer in layers:
        cells = [layer]
        for net in ("VDD", "VSS"):
            if (net, layer) in density:
                current, size, unit, percent = density[(net, layer)]
                cells.append(f"{percent:.1f}% ({current:.3f} mA over {size:g} {unit})")
            else:
                cells.append("")
        rows.append(cells)
    lines += rst_table(["layer", "``VDD`` worst of the limit", "``VSS`` worst of the limit"], rows, [14, 43, 43])
    worst = max(density.items(), key=lambda item: item[1][3])
    lines += ["", f"The worst is {worst[1][3]:.1f}% of the technology LEF's limit, on {worst[0][1]} of"
                  f" ``{worst[0][0]}``."]
    return lines


# Scan test

def scan_part(chains_path, pads_path, shift_sdc, source):
    text = read(chains_path, "scan chain report")
    if "PASS scan chains" not in text:
        fail(f"{chains_path} does not end with a pass")
    pins = {row["signal"]: row["pin"] for row in csv.DictReader(open(pads_path, newline=""))}
    period = re.search(r"create_clock\s+-name\s+core_clk\s+-period\s+([0-9.]+)", read(shift_sdc, "shift constraints"))
    if not period:
        fail(f"{shift_sdc} gives core_clk no period")
    rows = []
    for chain, flops, latches, falling in re.findall(
            r"^chain (\d+): (\d+) flip-flops, (\d+) lockup latches, (\d+) on the falling edge", text, re.M):
        merged = re.search(rf"^note: chain {chain} has \d+ .* and shifts (\d+) bits a pass", text, re.M)
        scan_in, scan_out = f"cmd_data[{chain}]", f"rd_data[{chain}]"
        rows.append([chain, f"``{scan_in}`` (pin {pins[scan_in]})", f"``{scan_out}`` (pin {pins[scan_out]})", flops,
                     latches, falling, merged.group(1) if merged else flops])
    if not rows:
        fail(f"{chains_path} lists no chain")
    lines = header(source)
    lines += rst_table(["chain", "scan in", "scan out", "flip-flops", "lockup latches", "falling edge",
                        "shift cycles"], rows, [8, 22, 22, 12, 12, 12, 12])
    lines += ["", f"The shift constraints clock ``core_clk`` at {float(period.group(1)):g} ns, so the chains shift"
                  f" at up to {1000 / float(period.group(1)):g} MHz."]
    return lines


# Spare islands

SPARE_CELLS = ("one ``sg13g2_sdfrbpq_1`` (``_ff``), ``sg13g2_mux2_1`` (``_mux``), ``sg13g2_nand2_1`` (``_nand``), "
               "``sg13g2_nor2_1`` (``_nor``), ``sg13g2_a21oi_1`` (``_aoi``), ``sg13g2_inv_2`` (``_inv``), "
               "``sg13g2_tielo`` (``_lo``) and ``sg13g2_tiehi`` (``_hi``)")


def spares_part(table_path, log_path, source):
    rows = list(csv.DictReader(open(table_path, newline="")))
    log = read(log_path, "spare check log")
    misses = script_result(log_path, "the spare check", [r"reach [0-9.]+ um is over [0-9.]+ um"])
    reach = re.search(r"^reach ([0-9.]+) um, from \S+ at \(([0-9.]+), ([0-9.]+)\) in the (.+?) to island", log, re.M)
    area = re.search(r"^spare islands (\d+)( fully spare)?, spare area ([0-9.]+) um2", log, re.M)
    if not rows or not reach or not area:
        fail(f"{table_path} or {log_path} lacks the islands, area or reach")
    used = [row for row in rows if row.get("used")]
    lines = header(source)
    if used:
        lines += [f"The layout holds {len(rows)} islands, of which {len(used)} holds cells that a change uses"
                  f" (column used) and {area.group(1)} are fully spare, {float(area.group(3)):,.0f} um2 in all."]
    else:
        lines += [f"The layout holds {area.group(1)} islands, {float(area.group(3)):,.0f} um2 in all."]
    lines += [f"Each island is {SPARE_CELLS}, abutted in one row from the flip-flop eastwards, and named "
              "``spare_<island>_<kind>``. The farthest logic cell lies "
              f"{float(reach.group(1)):.0f} um (Manhattan) from its nearest fully spare island, at "
              f"({float(reach.group(2)):.0f}, {float(reach.group(3)):.0f}) um in the {reach.group(4)}."]
    for miss in misses:
        reach_um, limit_um = re.match(r"reach ([0-9.]+) um is over ([0-9.]+) um", miss).groups()
        lines += [f"The spare check fails on this layout, since the reach of {reach_um} um is over its bound of"
                  f" {limit_um} um."]
        MISSES.append(f"spares: {miss}")
    tree = read(os.path.join(os.path.dirname(table_path), "clock_tree.txt"), "clock tree note")
    domains = re.findall(r"^(\w+_clk)\s+spares\s+(\d+) at ([0-9.]+) to ([0-9.]+) ns, registers\s+(\d+) at "
                         r"([0-9.]+) to ([0-9.]+) ns, (\d+) spares outside$", tree, re.M)
    if len(domains) != 3:
        fail(f"the clock tree note gives spare latencies for {len(domains)} of the 3 domains")
    lines += ["", "The spare flip-flops join their domain's tree after it is built, and each must arrive inside"
              " the latency range of the registers that it may replace (slow corner, from the clock pad):", ""]
    lines += rst_table(["domain", "spare flip-flops", "their latency (ns)", "registers", "registers' latency (ns)",
                        "outside"],
                       [[f"``{row[0]}``", row[1], f"{row[2]} to {row[3]}", row[4], f"{row[5]} to {row[6]}", row[7]]
                        for row in domains], [12, 16, 18, 10, 22, 8])
    lines += [""]
    head = ["island", "x (um)", "y (um)", "orientation", "region", "flip-flop clock", "scan chain"]
    widths = [12, 10, 10, 10, 26, 16, 16]
    table = [[f"``{row['island']}``", row["x_um"], row["y_um"], row["orientation"], row["region"],
              f"``{row['clock']}``", row["chain"]] for row in rows]
    if "used" in (rows[0] if rows else {}):
        head.append("used")
        widths = [11, 9, 9, 10, 22, 13, 10, 16]
        for line, row in zip(table, rows):
            line.append(row["used"].replace(" ", ", ") if row["used"] else "")
    lines += rst_table(head, table, widths)
    return lines


# Equivalence of the hand-off netlist

def equivalence_part(netlist, folder, source):
    """The equivalence run's summary, for the netlist that is handed off now."""
    summary_path = os.path.join(folder, "summary.txt")
    if not os.path.isfile(summary_path):
        fail(f"no passing equivalence run in {folder}: run make handoff_equivalence")
    summary = dict(line.split(None, 1) for line in read(summary_path, "equivalence summary").splitlines() if line.strip())
    with open(netlist, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if summary.get("netlist") != digest:
        fail(f"the equivalence run in {folder} proved another netlist ({summary.get('netlist', '?')[:12]},"
             f" now {digest[:12]})")
    if summary.get("result") != "equivalent":
        fail(f"the equivalence run in {folder} ended {summary.get('result')}")
    lines = header(source)
    lines += [f"Netlist ``tarawa_abc.v``, sha256 ``{digest[:16]}``: equivalent to the RTL, with"
              f" {int(summary['compare_points']):,} compare points and {summary['outputs']} outputs compared,"
              f" ``scan_en`` and ``test_mode`` held at 0, the SRAMs compared at their pins"
              f" ({int(summary['box_pins']):,} pins) and the {summary['let_off']} antenna diodes left out as cells"
              f" that only load a net."]
    return lines


PARTS = ["grades", "timing-views", "timing-pins", "clock-note", "lanes", "gated-groups", "supplies", "power", "scan-chains", "spares",
         "equivalence"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("document", help="the integration note")
    parser.add_argument("--parts", nargs="+", choices=PARTS, default=PARTS, help="parts to write")
    parser.add_argument("--notes", help="folder of the hand-off check and note figures")
    parser.add_argument("--clock-corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--signoff", help="sign-off's output folder")
    parser.add_argument("--pads", help="pad list of the hand-off views")
    parser.add_argument("--shift-sdc")
    parser.add_argument("--netlist", help="hand-off netlist")
    parser.add_argument("--equivalence", help="folder of the hand-off netlist's equivalence run")
    parser.add_argument("--io-voltage", type=float, help="I/O supply at sign-off's power corner")
    parser.add_argument("--power", help="folder of make power_breakdown and sram_energy on the sign-off run")
    parser.add_argument("--layout-run", help="the layout, as the note names it")
    parser.add_argument("--signoff-run", help="the sign-off run, as the note names it")
    parser.add_argument("--source", required=True, help="the run that made the figures, as the note names it")
    parser.add_argument("--equivalence-source", help="the equivalence run, as the note names it")
    args = parser.parse_args()

    needs = {
        "grades": ["signoff", "layout_run", "signoff_run"], "lanes": ["notes"], "gated-groups": ["notes"], "power": ["power"],
        "timing-views": ["notes"], "timing-pins": ["notes"], "clock-note": ["notes", "signoff"],
        "supplies": ["notes", "signoff", "pads", "io_voltage"], "scan-chains": ["notes", "pads", "shift_sdc"],
        "spares": ["notes"], "equivalence": ["netlist", "equivalence", "equivalence_source"],
    }
    for name in args.parts:
        missing = [option for option in needs[name] if getattr(args, option) is None]
        if missing:
            fail(f"part {name} needs --{', --'.join(option.replace('_', '-') for option in missing)}")
    builders = {
        "grades": lambda: grades_part(args.signoff, args.layout_run, args.signoff_run, args.source),
        "lanes": lambda: lanes_part(args.notes, args.source),
        "gated-groups": lambda: gated_part(args.notes, args.source),
        "power": lambda: power_part(args.power, args.source),
        "timing-views": lambda: read(os.path.join(args.notes, "timing_views.rst"), "view comparison").splitlines(),
        "timing-pins": lambda: read(os.path.join(args.notes, "timing_pins.rst"), "timing at the pins").splitlines(),
        "clock-note": lambda: clock_part(args.notes, args.clock_corners, args.signoff, args.source),
        "supplies": lambda: supplies_part(args.signoff, args.pads, os.path.join(args.notes, "current_density.txt"),
                                          args.io_voltage, args.source),
        "scan-chains": lambda: scan_part(os.path.join(args.notes, "scan_chains.txt"), args.pads, args.shift_sdc,
                                         args.source),
        "spares": lambda: spares_part(os.path.join(args.notes, "spares.csv"), os.path.join(args.notes, "spares.log"),
                                      args.source),
        "equivalence": lambda: equivalence_part(args.netlist, args.equivalence, args.equivalence_source),
    }

    text = read(args.document, "integration note")
    for name in args.parts:
        text = replace_part(text, name, builders[name]())
    with open(args.document, "w") as handle:
        handle.write(text)
    print(f"integration note: {', '.join(args.parts)} written into {args.document}")
    for miss in MISSES:
        print(f"MISS {miss}")
    if MISSES:
        fail(f"{len(MISSES)} miss{'es' if len(MISSES) > 1 else ''}, which the note names")


if __name__ == "__main__":
    main()
