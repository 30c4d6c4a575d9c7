#!/usr/bin/env python3
"""Current in the supply grid and pad connections against the technology LEF's DC current limits."""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

# Lengths in database units
BUCKET = 20000
TOLERANCE = 2
VIA_REACH = 10000


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read the {what}: {error}")


def rect_via(rects, cut_layers):
    """Via made of rectangles: its metal layers with their boxes, and its cut count."""
    boxes = {}
    cuts = 0
    for layer, x1, y1, x2, y2 in rects:
        if layer in cut_layers:
            cuts += 1
            continue
        box = boxes.get(layer, (x1, y1, x2, y2))
        boxes[layer] = (min(box[0], x1), min(box[1], y1), max(box[2], x2), max(box[3], y2))
    return (boxes, cuts) if len(boxes) == 2 and cuts else None


def tech_rules(path):
    """DC limits (mA per um of width, or per cut), the layer order, and the LEF's own vias."""
    text = read(path, "technology LEF")
    limits = {}
    cut_layers = set()
    order = []
    for name, body in re.findall(r"^[ \t]*LAYER[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.S | re.M):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind:
            continue
        order.append(name)
        if kind.group(1).upper() == "CUT":
            cut_layers.add(name)
        value = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([-0-9.eE]+)\s*;", body)
        if value:
            limits[name] = float(value.group(1))
    if not limits:
        fail(f"{path} gives no DCCURRENTDENSITY AVERAGE")
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    scale = int(units.group(1)) if units else 1000
    vias = {}
    for name, body in re.findall(r"^[ \t]*VIA[ \t]+(\S+)[^\n]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.S | re.M | re.I):
        rects = []
        for layer, shapes in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)*)", body):
            for corners in re.findall(r"RECT\s+([^;]*);", shapes):
                x1, y1, x2, y2 = (int(round(float(value) * scale)) for value in corners.split()[:4])
                rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        via = rect_via(rects, cut_layers)
        if via:
            vias[name] = via
    return limits, cut_layers, order, vias


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = read(path, "LEF")
        for name, body in re.findall(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END\s+{name}\b", text, re.M)
    if not start or not end:
        fail(f"the DEF has no {name} section")
    return text[start.end():end.start()]


def def_vias(text, cut_layers):
    """Vias that the DEF defines, as generated arrays or as rectangles."""
    vias = {}
    for statement in section(text, "VIAS").split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if layers:
            if re.search(r"\+\s*(ORIGIN|OFFSET|PATTERN)\b", statement):
                fail(f"via {name.group(1)} has an origin, offset or pattern, which is not read here")
            cut_x, cut_y = (int(value) for value in re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", statement).groups())
            space_x, space_y = (int(value) for value in re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", statement).groups())
            enclosure = [int(value) for value in re.search(r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)",
                                                           statement).groups()]
            grid = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", statement)
            rows, columns = (int(grid.group(1)), int(grid.group(2))) if grid else (1, 1)
            half_x = (columns * cut_x + (columns - 1) * space_x) // 2
            half_y = (rows * cut_y + (rows - 1) * space_y) // 2
            bottom, top = layers.group(1), layers.group(3)
            boxes = {bottom: (-half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1]),
                     top: (-half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3])}
            vias[name.group(1)] = (boxes, rows * columns)
            continue
        rects = [(layer, min(int(x1), int(x2)), min(int(y1), int(y2)), max(int(x1), int(x2)), max(int(y1), int(y2)))
                 for layer, x1, y1, x2, y2 in re.findall(
                     r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        via = rect_via(rects, cut_layers)
        if via:
            vias[name.group(1)] = via
    return vias


def add_box(index, box, item):
    for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            index[(column, row)].append((box, item))


def inside(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def read_layout(path, nets, sizes, tech_vias, cut_layers):
    text = read(path, "DEF")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail("the DEF gives no distance units")
    dbu = int(units.group(1))
    vias = dict(tech_vias)
    vias.update(def_vias(text, cut_layers))

    # Outlines of cells, macros and pads, whose own metal is theirs to judge
    outlines = defaultdict(list)
    placements = re.findall(r"-\s+\S+\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                            section(text, "COMPONENTS"))
    for master, x, y, orient in placements:
        if master in sizes:
            width, height = (int(round(size * dbu)) for size in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            add_box(outlines, (int(x), int(y), int(x) + width, int(y) + height), master)

    # Supply wires, and the metal and cuts of each supply via
    wires = defaultdict(lambda: defaultdict(list))
    via_sites = defaultdict(list)
    for statement in section(text, "SPECIALNETS").split(";"):
        header = re.match(r"\s*-\s+(\S+)", statement)
        if not header or header.group(1) not in nets:
            continue
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        index = 0
        layer = None
        width = 0
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer, last = tokens[index + 1], None
                width = int(tokens[index + 2]) if tokens[index + 2].isdigit() else 0
                index += 3 if tokens[index + 2].isdigit() else 2
            elif token == "(" and layer is not None:
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and width > 0:
                    half = width // 2
                    extension = half if len(values) < 3 else int(values[2])
                    left, right = sorted((last[0], x))
                    bottom, top = sorted((last[1], y))
                    if bottom == top:
                        box = (left - extension, bottom - half, right + extension, top + half)
                    else:
                        box = (left - half, bottom - extension, right + half, top + extension)
                    add_box(wires[layer], box, None)
                last = (x, y)
                index = close + 1
            elif token == "RECT" and layer is not None and last is not None:
                # A rectangle given relative to the last point
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                add_box(wires[layer], (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2), None)
                index += 7
            elif token in vias and last is not None:
                boxes, cuts = vias[token]
                placed = {metal: (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3])
                          for metal, box in boxes.items()}
                for metal, box in placed.items():
                    add_box(wires[metal], box, None)
                site = (frozenset(boxes), cuts, (token, last))
                for box in placed.values():
                    add_box(via_sites, box, site)
                index += 1
            elif token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("RECT", "POLYGON"):
                shape_layer = tokens[index + 2]
                close = index + 3
                points = []
                while close < len(tokens) and tokens[close] == "(":
                    end = tokens.index(")", close)
                    points.append((int(tokens[close + 1]), int(tokens[close + 2])))
                    close = end + 1
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                add_box(wires[shape_layer], (min(xs), min(ys), max(xs), max(ys)), None)
                layer = None
                index = close
            else:
                index += 1
    return dbu, wires, via_sites, outlines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_folder", help="sign-off's ir folder with NET.current.csv")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout that sign-off analysed")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the DC current limits")
    parser.add_argument("--lefs", nargs="+", default=[], help="LEFs of the macros and pads")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    options = parser.parse_args()

    limits, cut_layers, order, tech_vias = tech_rules(options.tech_lef)
    print("limits " + ", ".join(f"{name} {limits[name]:g} mA/{'cut' if name in cut_layers else 'um'}"
                                for name in order if name in limits))
    dbu, wires, via_sites, outlines = read_layout(options.def_path, set(options.nets),
                                                  macro_sizes(options.lefs), tech_vias, cut_layers)
    print(f"layout {options.def_path}")

    misses = []
    for net in options.nets:
        path = os.path.join(options.ir_folder, f"{net}.current.csv")
        if not os.path.isfile(path):
            fail(f"no {path}")
        worst = {}
        counts = defaultdict(int)
        unmatched = []
        via_current = defaultdict(float)
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header is None or len(header) != 7 or "Current" not in header[6]:
                fail(f"{path} does not hold two nodes and a current a row: {header}")
            for row in rows:
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = (int(round(float(value) * dbu)) for value in (row[1], row[2], row[4], row[5]))
                current = abs(float(row[6])) * 1000.0
                key = (x0 // BUCKET, y0 // BUCKET)

                # Wires: the widest supply shape that holds both nodes
                if layer0 == layer1:
                    if (x0, y0) == (x1, y1):
                        counts["zero length"] += 1
                        continue
                    size = 0
                    for box, _ in wires.get(layer0, {}).get(key, []):
                        if inside(box, x0, y0) and inside(box, x1, y1):
                            if y0 == y1:
                                across = box[3] - box[1]
                            elif x0 == x1:
                                across = box[2] - box[0]
                            else:
                                across = min(box[2] - box[0], box[3] - box[1])
                            size = max(size, across / dbu)
                    if size and layer0 in limits:
                        counts["wires"] += 1
                        ratio = current / size / limits[layer0]
                        if layer0 not in worst or ratio > worst[layer0][0]:
                            worst[layer0] = (ratio, current, size, row)
                        continue

                # Vias: the analysis joins a via to the nearest node of each
                # layer and splits a wide via over several nodes, so the current
                # of every node pair is given to the nearest via of that pair of
                # layers and summed over its cuts.
                else:
                    pair = frozenset((layer0, layer1))
                    middle_x, middle_y = (x0 + x1) // 2, (y0 + y1) // 2
                    nearest = None
                    for column in range(middle_x // BUCKET - 1, middle_x // BUCKET + 2):
                        for row_index in range(middle_y // BUCKET - 1, middle_y // BUCKET + 2):
                            for box, site in via_sites.get((column, row_index), []):
                                if site[0] != pair:
                                    continue
                                distance = max(box[0] - middle_x, middle_x - box[2], 0) + \
                                    max(box[1] - middle_y, middle_y - box[3], 0)
                                if nearest is None or distance < nearest[0]:
                                    nearest = (distance, site)
                    if nearest is not None and nearest[0] <= VIA_REACH:
                        via_current[nearest[1]] += current
                        counts["via nodes"] += 1
                        continue

                if any(inside(box, x0, y0) for box, _ in outlines.get(key, [])):
                    counts["inside"] += 1
                else:
                    unmatched.append(row)

        for (pair, cuts, _), current in via_current.items():
            lower = min(pair, key=order.index)
            cut = order[order.index(lower) + 1]
            if cut not in limits:
                continue
            ratio = current / cuts / limits[cut]
            if cut not in worst or ratio > worst[cut][0]:
                worst[cut] = (ratio, current, cuts, None)

        print(f"{net}: {counts['wires']} wire resistors, {counts['via nodes']} via nodes in {len(via_current)} vias,"
              f" {counts['inside']} inside cells, macros and pads, {len(unmatched)} on no supply shape")
        for layer in (name for name in order if name in worst):
            ratio, current, size, row = worst[layer]
            unit = "cuts" if layer in cut_layers else "um"
            place = f" at ({row[1]}, {row[2]})" if row else ""
            print(f"{net} {layer}: worst {current:.3f} mA over {size:g} {unit}{place},"
                  f" {100 * ratio:.1f}% of {limits[layer]:g} mA/{unit.rstrip('s')}")
            if ratio > 1.0:
                misses.append(f"{net} {layer} carries {current:.3f} mA over {size:g} {unit}{place}")
        if unmatched:
            misses.append(f"{net}: {len(unmatched)} resistors lie on no supply shape of the DEF, among them "
                          + "; ".join(",".join(row[:6]) for row in unmatched[:3]))
        if counts["wires"] == 0 or not via_current:
            misses.append(f"{net}: no wire or no via could be judged")

    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        sys.exit(1)
    print("PASS current density")


if __name__ == "__main__":
    main()
