#!/usr/bin/env python3
"""Generated parts of the integration note: clocks, timing at the pins, supplies, scan chains and equivalence."""

import argparse
import csv
import hashlib
import os
import re
import sys

BOND_PAD_HALF = 35.0


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read the {what}: {error}")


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


def clock_part(notes, corners, source):
    lines = header(source)
    figures = {(corner, mode): clock_rows(os.path.join(notes, f"clock_{corner}_{mode}.tsv"))
               for corner in corners for mode in ("func", "shift")}
    delays = []
    for corner in corners:
        internal = {group.split()[1]: row["insertion_max_ns"] for group, row in figures[(corner, "func")].items()
                    if group.startswith("internal ")}
        if len(internal) != 2:
            fail(f"the {corner} clock figures give {len(internal)} SRAM internal delays, two expected")
        delays.append(f"{corner} " + ", ".join(f"{delay} ns ({'bin' if '_2P_' in master else 'template'} SRAMs)"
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
    if "PASS spare check" not in log:
        fail(f"{log_path} does not end with a pass")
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
              f"({float(reach.group(2)):.0f}, {float(reach.group(3)):.0f}) um in the {reach.group(4)}.", ""]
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


PARTS = ["timing-views", "timing-pins", "clock-note", "supplies", "scan-chains", "spares", "equivalence"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("document", help="the integration note")
    parser.add_argument("--parts", nargs="+", choices=PARTS, default=PARTS[:-1], help="parts to write")
    parser.add_argument("--notes", help="folder of the hand-off check and note figures")
    parser.add_argument("--clock-corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--signoff", help="sign-off's output folder")
    parser.add_argument("--pads", help="pad list of the hand-off views")
    parser.add_argument("--shift-sdc")
    parser.add_argument("--netlist", help="hand-off netlist")
    parser.add_argument("--equivalence", help="folder of the hand-off netlist's equivalence run")
    parser.add_argument("--io-voltage", type=float, help="I/O supply at sign-off's power corner")
    parser.add_argument("--source", required=True, help="the run that made the figures, as the note names it")
    parser.add_argument("--equivalence-source", help="the equivalence run, as the note names it")
    args = parser.parse_args()

    needs = {
        "timing-views": ["notes"], "timing-pins": ["notes"], "clock-note": ["notes"],
        "supplies": ["notes", "signoff", "pads", "io_voltage"], "scan-chains": ["notes", "pads", "shift_sdc"],
        "spares": ["notes"], "equivalence": ["netlist", "equivalence", "equivalence_source"],
    }
    for name in args.parts:
        missing = [option for option in needs[name] if getattr(args, option) is None]
        if missing:
            fail(f"part {name} needs --{', --'.join(option.replace('_', '-') for option in missing)}")
    builders = {
        "timing-views": lambda: read(os.path.join(args.notes, "timing_views.rst"), "view comparison").splitlines(),
        "timing-pins": lambda: read(os.path.join(args.notes, "timing_pins.rst"), "timing at the pins").splitlines(),
        "clock-note": lambda: clock_part(args.notes, args.clock_corners, args.source),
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


if __name__ == "__main__":
    main()
