#!/usr/bin/env python3
"""Timing of a routed layout with its metal fill taken as grounded metal."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

import klayout.db as db

# Fill layers as flow/metal_fill.py and the kit's filler write them
FILL_LAYERS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
               ("TopMetal1", 126), ("TopMetal2", 134)]
FILL_DATATYPE = 22
FILL_NET = "FILL"
SIDES = {"max": "setup", "min": "hold"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def def_header(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not (units and die and design):
        fail("the DEF gives no design, units or rectangular die area")
    return design.group(1), int(units.group(1)), [int(value) for value in die.groups()]


def fill_squares(gds, design, units, die):
    """Fill boxes of each layer in DEF units, after the GDS is checked against the die."""
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != design:
        fail(f"{gds}: top cells {[cell.name for cell in tops]}, {design} alone expected")
    top = tops[0]
    scale = layout.dbu * units
    outline = top.bbox()
    outline = [round(value * scale) for value in (outline.left, outline.bottom, outline.right, outline.top)]
    print(f"die: DEF {die}, GDS outline {outline} (DEF units)")
    if outline != die:
        fail(f"the GDS outline {outline} is not the DEF's die {die}; the two are of different layouts")

    squares = {}
    for name, number in FILL_LAYERS:
        index = layout.find_layer(number, FILL_DATATYPE)
        boxes = []
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                boxes.append((round(box.left * scale), round(box.bottom * scale),
                              round(box.right * scale), round(box.top * scale)))
                shapes.next()
        squares[name] = boxes
        print(f"fill {name} {number}/{FILL_DATATYPE}: {len(boxes)} squares")

    empty = [name for name, boxes in squares.items() if not boxes]
    if empty:
        fail(f"{gds} has no fill squares on {', '.join(empty)}; a layout without its fill cannot be timed with it")
    outside = sum(1 for boxes in squares.values() for box in boxes
                  if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3])
    if outside:
        fail(f"{outside} fill squares lie outside the die")
    return squares


def write_fill_def(text, squares, layers, path):
    """Copy of the DEF with the squares of the given layers as a grounded special net."""
    if "\nEND SPECIALNETS" not in text:
        fail("the DEF has no SPECIALNETS section")
    head, tail = text.split("\nEND SPECIALNETS", 1)
    head, count = re.subn(r"^SPECIALNETS (\d+) ;",
                          lambda match: f"SPECIALNETS {int(match.group(1)) + 1} ;", head, count=1, flags=re.M)
    if count != 1:
        fail("the DEF has no SPECIALNETS section")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write(head)
        out.write(f"\n    - {FILL_NET} + USE GROUND")
        for layer in layers:
            for box in squares[layer]:
                out.write(f"\n      + RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
        out.write(" ;\nEND SPECIALNETS")
        out.write(tail)


def run(command, environment, log):
    with open(log, "w") as handle:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    return status


def extract(args, name, def_path, folder):
    os.makedirs(folder, exist_ok=True)
    spef = os.path.join(folder, "extracted.spef")
    log = os.path.join(folder, "extract.log")
    environment = {"RCX_LEFS": " ".join(args.lefs), "RCX_DEF": def_path, "RCX_SPEF": spef, "RCX_RULES": args.rules}
    status = run([args.extractor, "-no_init", "-threads", "1", "-exit", args.extract_script], environment, log)
    text = open(log).read()
    wires = re.findall(r"of (\d+) wires extracted", text)
    if status or not wires or not os.path.exists(spef):
        fail(f"extraction {name} failed (exit {status}), see {log}")
    return spef, int(wires[-1])


def scale_spef(source, target, scale):
    """Corner copy of a SPEF with its capacitance unit scaled, as sign-off and the flow scale it."""
    with open(source) as inp, open(target, "w") as out:
        scaled = False
        for line in inp:
            if not scaled and line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                line = f"*C_UNIT {float(value) * scale:g} {unit}\n"
                scaled = True
            out.write(line)
    if not scaled:
        fail(f"{source} has no C_UNIT line")


def time_case(args, spef, sdc, libs, folder):
    os.makedirs(folder, exist_ok=True)
    environment = {"FILL_LIBS": " ".join(libs), "FILL_LEFS": " ".join(args.lefs), "FILL_DEF": args.def_file,
                   "FILL_SPEF": spef, "FILL_SDC": sdc, "FILL_REPORTS": folder}
    log = os.path.join(folder, "timing.log")
    status = run([args.timer, "-no_init", "-threads", "1", "-exit", args.timing_script], environment, log)
    if status or not re.search(r"^done ", open(log).read(), re.M):
        return f"timing failed (exit {status}), see {log}"
    return None


def read_endpoints(folder):
    worst = {}
    slacks = {"max": {}, "min": {}}
    with open(os.path.join(folder, "endpoints.tsv")) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "endpoint":
                side, slack, endpoint, startpoint = fields[1], float(fields[2]), fields[3], fields[4]
                if endpoint not in slacks[side] or slack < slacks[side][endpoint][0]:
                    slacks[side][endpoint] = (slack, startpoint)
    if set(worst) != {"max", "min"}:
        fail(f"{folder}/endpoints.tsv has no worst slack for each side")
    return worst, slacks


def annotation(folder):
    text = open(os.path.join(folder, "annotation.rpt")).read()
    found = re.findall(r"Found (\d+) unannotated", text)
    if not found:
        fail(f"{folder}/annotation.rpt has no count of unannotated drivers")
    return int(found[0])


def spef_nets(path):
    """Total capacitance in fF and the driving pin of every net of a SPEF."""
    names = {}
    caps = {}
    drivers = {}
    unit = None
    net = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if in_map:
                match = re.match(r"^(\*\d+) (.*)$", line)
                if match:
                    names[match.group(1)] = match.group(2).strip().replace("\\", "")
                    continue
                in_map = not line.startswith("*")
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*C_UNIT"):
                _, value, prefix = line.split()
                unit = float(value) * {"PF": 1000.0, "FF": 1.0}[prefix.upper()]
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, key)
                caps[net] = float(total) * unit
            elif line.startswith("*I ") and net is not None:
                fields = line.split()
                if fields[2] == "O":
                    instance, _, port = fields[1].rpartition(":")
                    drivers.setdefault(net, f"{names.get(instance, instance)}/{port}")
            elif line.startswith("*P ") and net is not None:
                fields = line.split()
                if fields[2] == "I":
                    drivers.setdefault(net, f"port {names.get(fields[1], fields[1])}")
            elif line.startswith("*END"):
                net = None
    if unit is None or not caps:
        fail(f"{path} has no capacitance unit or no nets")
    return caps, drivers


def failing_path_nets(report, word):
    """Nets that slow the failing paths of a timing report: the launch clock
    and data nets of a setup path, the capture clock nets of a hold path.
    Nets on both sides are the shared clock trunk, whose delay the
    reconvergence credit takes back, and are left out."""
    nets = set()
    arrival, required = [], []
    side = arrival
    for line in open(report):
        if line.startswith("Startpoint:"):
            arrival, required = [], []
            side = arrival
        elif "data arrival time" in line:
            side = required
        match = re.search(r"(\S+) \(net\)\s*$", line)
        if match:
            side.append(match.group(1))
        if re.search(r"slack \(VIOLATED\)", line):
            late, early = (arrival, required) if word == "setup" else (required, arrival)
            nets.update(set(late) - set(early))
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final routed DEF, without the fill")
    parser.add_argument("--gds", required=True, help="GDS with the metal fill")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--rules", required=True, help="extraction rules")
    parser.add_argument("--extract-script", required=True)
    parser.add_argument("--timing-script", required=True)
    parser.add_argument("--extractor", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar="NAME SCALE LIB",
                        help="corner name, capacitance scale and its Liberty files")
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--signoff", help="sign-off's report.json, whose slacks the run without fill must match")
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns allowed between sign-off and us")
    parser.add_argument("--near", type=float, default=1.0, help="ns of slack under which losses are listed")
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    for path in [args.def_file, args.gds, args.rules, args.extract_script, args.timing_script] + args.lefs + \
            [sdc for _, sdc in args.mode] + [lib for corner in args.corner for lib in corner[2:]]:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    corners = [(corner[0], float(corner[1]), corner[2:]) for corner in args.corner]
    if any(not libs for _, _, libs in corners):
        fail("every corner needs its Liberty files")
    os.makedirs(args.out, exist_ok=True)

    # Fill squares and the DEFs with them
    text = open(args.def_file).read()
    design, units, die = def_header(text)
    squares = fill_squares(args.gds, design, units, die)
    layers = [name for name, _ in FILL_LAYERS]
    variants = {"no_fill": args.def_file}
    for name, chosen in [("fill", layers)] + [(f"fill_{layer}", [layer]) for layer in layers]:
        variants[name] = os.path.join(args.out, name, f"{design}.def")
        write_fill_def(text, squares, chosen, variants[name])
    del text

    # Extraction, all variants side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(extract, args, name, path, os.path.join(args.out, name))
                   for name, path in variants.items()}
        extracted = {name: future.result() for name, future in futures.items()}
    for name, path in variants.items():
        if name != "no_fill":
            os.remove(path)
    base_wires = extracted["no_fill"][1]
    for name, (_, wires) in extracted.items():
        chosen = layers if name == "fill" else [name[5:]] if name.startswith("fill_") else []
        expected = base_wires + sum(len(squares[layer]) for layer in chosen)
        print(f"extraction {name}: {wires} wires, {wires - base_wires} more than without fill")
        if wires != expected:
            fail(f"extraction {name} saw {wires} wires, {expected} expected from the fill squares")

    # Corner copies and timing of both modes at every corner, with and without fill
    cases = []
    for variant in ("no_fill", "fill"):
        for corner, scale, libs in corners:
            spef = os.path.join(args.out, variant, f"{corner}.spef")
            scale_spef(extracted[variant][0], spef, scale)
            for mode, sdc in args.mode:
                cases.append((variant, mode, corner, spef, sdc, libs))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [(case, pool.submit(time_case, args, case[3], case[4], case[5],
                                      os.path.join(args.out, case[0], case[1], case[2]))) for case in cases]
        errors = [f"{case[0]} {case[1]} {case[2]}: {future.result()}" for case, future in futures if future.result()]
    if errors:
        fail("; ".join(errors))
    results = {}
    for variant, mode, corner, *_ in cases:
        folder = os.path.join(args.out, variant, mode, corner)
        results[variant, mode, corner] = read_endpoints(folder) + (annotation(folder),)

    summary = []

    def say(line=""):
        print(line)
        summary.append(line)

    # Worst slack with and without fill, against sign-off
    figures = json.load(open(args.signoff))["figures"] if args.signoff else {}
    say("")
    say(f"{'mode':6} {'corner':16} {'side':5} {'sign-off':>9} {'no fill':>9} {'with fill':>9} {'change':>8} "
        f"{'failing':>8}")
    faults = []
    for mode, _ in args.mode:
        for corner, _, _ in corners:
            before, after = results["no_fill", mode, corner], results["fill", mode, corner]
            if before[2] != after[2]:
                faults.append(f"{mode} {corner}: {before[2]} unannotated drivers without fill, {after[2]} with it")
            for side, word in SIDES.items():
                reference = figures.get(f"{word}_slack_{mode}_{corner}_ns")
                if args.signoff and reference is None:
                    fail(f"{args.signoff} has no {word} slack for {mode} {corner}")
                if reference is not None and abs(before[0][side] - reference) > args.tolerance:
                    faults.append(f"{mode} {corner} {word}: {before[0][side]:+.4f} ns without fill, sign-off has "
                                  f"{reference:+.4f} ns")
                failing = sum(1 for slack, _ in after[1][side].values() if slack < 0)
                shown = f"{reference:+9.4f}" if reference is not None else f"{'-':>9}"
                say(f"{mode:6} {corner:16} {word:5} {shown} {before[0][side]:+9.4f} {after[0][side]:+9.4f} "
                    f"{after[0][side] - before[0][side]:+8.4f} {failing:8d}")

    # Nets whose capacitance grew most, and the fill layer that added most to each
    caps = {}
    drivers = {}
    for name, (spef, _) in extracted.items():
        caps[name], found = spef_nets(spef)
        if name == "no_fill":
            drivers = found
    if set(caps["fill"]) != set(caps["no_fill"]):
        faults.append("the extractions with and without fill hold different nets")
    growth = sorted(((caps["fill"][net] - caps["no_fill"][net], net) for net in caps["no_fill"]), reverse=True)
    total_before = sum(caps["no_fill"].values())
    total_after = sum(caps["fill"].values())
    say("")
    say(f"total net capacitance at scale 1: {total_before / 1000:.2f} pF without fill, {total_after / 1000:.2f} pF "
        f"with it ({100 * (total_after / total_before - 1):+.2f}%)")
    say(f"{'net':12} {'before fF':>9} {'after fF':>9} {'growth':>8} {'layer':9} {'alone':>7}  driver")
    with open(os.path.join(args.out, "nets.tsv"), "w") as table:
        table.write("net\tbefore_ff\tafter_ff\t" + "\t".join(f"{layer}_ff" for layer in layers) + "\tdriver\n")
        for rank, (added, net) in enumerate(growth):
            by_layer = {layer: caps[f"fill_{layer}"][net] - caps["no_fill"][net] for layer in layers}
            table.write(f"{net}\t{caps['no_fill'][net]:.3f}\t{caps['fill'][net]:.3f}\t"
                        + "\t".join(f"{by_layer[layer]:.3f}" for layer in layers) + f"\t{drivers.get(net, '')}\n")
            if rank < 10:
                layer = max(by_layer, key=by_layer.get)
                say(f"{net:12} {caps['no_fill'][net]:9.2f} {caps['fill'][net]:9.2f} {added:+8.2f} {layer:9} "
                    f"{by_layer[layer]:+7.2f}  {drivers.get(net, '')}")

    # Worst paths with fill against the same endpoints without it, and the largest losses
    for side, word in SIDES.items():
        rows = []
        for mode, _ in args.mode:
            for corner, _, _ in corners:
                before = results["no_fill", mode, corner][1][side]
                after = results["fill", mode, corner][1][side]
                for endpoint, (slack, startpoint) in after.items():
                    if endpoint in before:
                        rows.append((slack, before[endpoint][0], mode, corner, endpoint, startpoint,
                                     before[endpoint][1]))
        say("")
        say(f"worst {word} paths with fill")
        say(f"{'mode':6} {'corner':16} {'no fill':>9} {'with fill':>9} {'change':>8}  endpoint (startpoint)")
        for slack, old, mode, corner, endpoint, startpoint, old_start in sorted(rows)[:10]:
            moved = "" if startpoint == old_start else f", was from {old_start}"
            say(f"{mode:6} {corner:16} {old:+9.4f} {slack:+9.4f} {slack - old:+8.4f}  {endpoint} "
                f"({startpoint}{moved})")
        near = [row for row in rows if row[0] < args.near]
        say(f"largest {word} losses of the {len(near)} endpoints left with under {args.near:g} ns")
        for slack, old, mode, corner, endpoint, startpoint, _ in sorted(near, key=lambda row: row[0] - row[1])[:10]:
            say(f"{mode:6} {corner:16} {old:+9.4f} {slack:+9.4f} {slack - old:+8.4f}  {endpoint} ({startpoint})")
        slack, old, mode, corner, endpoint, _, _ = min(rows, key=lambda row: row[0] - row[1])
        say(f"largest {word} loss of any endpoint: {slack - old:+.4f} ns, {mode} {corner} {endpoint} "
            f"({old:+.4f} to {slack:+.4f} ns)")
        for mode, _ in args.mode:
            for corner, _, _ in corners:
                old = min(results["no_fill", mode, corner][1][side].items(), key=lambda item: item[1][0])
                new = min(results["fill", mode, corner][1][side].items(), key=lambda item: item[1][0])
                if old[0] != new[0]:
                    say(f"{mode} {corner}: the worst {word} endpoint moved from {old[0]} to {new[0]}")

    # Nets of failing paths, by their growth. These are the ones that need
    # more room from the fill.
    failing = sum(1 for result in (results["fill", mode, corner] for mode, _ in args.mode for corner, _, _ in corners)
                  for side in SIDES for slack, _ in result[1][side].values() if slack < 0)
    failing_nets = set()
    for mode, _ in args.mode:
        for corner, _, _ in corners:
            for word in SIDES.values():
                report = os.path.join(args.out, "fill", mode, corner, f"{word}.rpt")
                failing_nets.update(net for net in failing_path_nets(report, word) if net in caps["fill"])
    if failing:
        faults.append(f"{failing} endpoint checks miss timing with the fill")
        say("")
        say("nets that slow the failing paths in the reports, by their growth with fill")
        say(f"{'net':24} {'growth':>8} {'layer':9} {'alone':>7}  driver")
        ranked = sorted(failing_nets, key=lambda net: caps["no_fill"][net] - caps["fill"][net])
        for net in ranked[:20]:
            by_layer = {layer: caps[f"fill_{layer}"][net] - caps["no_fill"][net] for layer in layers}
            layer = max(by_layer, key=by_layer.get)
            say(f"{net:24} {caps['fill'][net] - caps['no_fill'][net]:+8.2f} {layer:9} {by_layer[layer]:+7.2f}  "
                f"{drivers.get(net, '')}")

    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        fail(f"{len(faults)} faults in the fill timing")
    print(f"PASS fill timing: {sum(len(boxes) for boxes in squares.values())} fill squares as grounded metal, "
          f"results in {args.out}")


if __name__ == "__main__":
    main()
