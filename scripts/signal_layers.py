#!/usr/bin/env python3
"""Signal wiring of a routed DEF stays on Metal1 to Metal5, and only Metal5 crosses an SRAM."""

import argparse
import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
UNDER_MACRO = {"Metal1", "Metal2", "Metal3", "Metal4"}
SUPPLY_USES = {"POWER", "GROUND"}
# Half the width of a signal wire, and the room a wire may take round a
# macro pin it ends on (um)
HALF_WIDTH = 0.1
PIN_ROOM = 0.5


def read_macros(lef_files):
    """Size and signal pin shapes of every BLOCK macro."""
    macros = {}
    for path in lef_files:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            if not re.search(r"^\s*CLASS BLOCK", body, re.M):
                continue
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = []
            for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                layer = None
                for line in pin.group(2).splitlines():
                    found = re.match(r"\s*LAYER (\S+)", line)
                    if found:
                        layer = found.group(1)
                    rect = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
                    if rect and layer:
                        pins.append((layer, tuple(float(value) for value in rect.groups())))
            macros[name] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


def place(rect, origin, orient, width, height):
    x1, y1, x2, y2 = rect
    ox, oy = origin
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    else:
        raise ValueError(f"orientation {orient}")
    return (ox + box[0], oy + box[1], ox + box[2], oy + box[3])


def overlap(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def shapes(entry, scale):
    """Layer and box of each wire segment and via of a net, in um."""
    found = []
    for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|\bNEW\b", entry)[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        vias = []
        index = 1
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else float(values[0]) / scale
                y = last[1] if values[1] == "*" else float(values[1]) / scale
                last = (x, y)
                points.append(last)
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index + 2)
                dx1, dy1, dx2, dy2 = (float(value) / scale for value in tokens[index + 2:close])
                found.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                index = close + 1
            elif token in ("SHAPE", "MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token in ("+", "TAPER", "VIRTUAL"):
                index += 1
            elif re.match(r"^-?\d", token):
                index += 1
            else:
                if last is not None:
                    vias.append((token, last))
                index += 1
        for start, end in zip(points, points[1:]):
            box = (min(start[0], end[0]) - HALF_WIDTH, min(start[1], end[1]) - HALF_WIDTH,
                   max(start[0], end[0]) + HALF_WIDTH, max(start[1], end[1]) + HALF_WIDTH)
            found.append((layer, box))
        for name, (x, y) in vias:
            box = (x - HALF_WIDTH, y - HALF_WIDTH, x + HALF_WIDTH, y + HALF_WIDTH)
            found.append((layer, box))
            below = re.match(r"Via(\d)", name)
            if below:
                found.append((f"Metal{int(below.group(1)) + 1}", box))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="*", help="LEF of the SRAMs and other BLOCK macros")
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
    except OSError as error:
        print(f"FAIL cannot read {args.def_file}: {error}")
        return 1
    scale = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not scale:
        print(f"FAIL no UNITS in {args.def_file}")
        return 1
    scale = float(scale.group(1))

    # Outlines and pins of the placed macros
    macros = read_macros(args.lef_files)
    if not macros:
        print("FAIL no BLOCK macro in the LEF files given")
        return 1
    placed = []
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
                             components.group(1), re.M):
        name, master, x, y, orient = match.groups()
        if master not in macros:
            continue
        width, height, pins = macros[master]
        origin = (float(x) / scale, float(y) / scale)
        outline = place((0, 0, width, height), origin, orient, width, height)
        rooms = [(layer, (box[0] - PIN_ROOM, box[1] - PIN_ROOM, box[2] + PIN_ROOM, box[3] + PIN_ROOM))
                 for layer, box in (pin[:1] + (place(pin[1], origin, orient, width, height),) for pin in pins)]
        placed.append((name, outline, rooms))
    if not placed:
        print(f"FAIL no SRAM placed in {args.def_file}")
        return 1

    # Regular nets carry the signal routing. Special signal nets are checked
    # too, since a hand-made connection would land there.
    sections = {}
    for name in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
        if not match:
            print(f"FAIL no {name} section in {args.def_file}")
            return 1
        sections[name] = match.group(1)

    nets = 0
    wired = 0
    misses = []
    crossings = []
    at_pins = 0
    for name, body in sections.items():
        for entry in body.split(";\n"):
            entry = entry.strip()
            if not entry.startswith("- "):
                continue
            net = entry.split()[1]
            use = re.search(r"\+ USE (\w+)", entry)
            if use and use.group(1) in SUPPLY_USES:
                continue
            nets += 1
            layers = re.findall(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|NEW) (\w+)", entry)
            if layers:
                wired += 1
            for layer in set(layers):
                if layer not in ALLOWED:
                    misses.append((net, layer))
            for layer, box in shapes(entry, scale):
                if layer not in UNDER_MACRO:
                    continue
                for macro, outline, rooms in placed:
                    common = overlap(box, outline)
                    if not common:
                        continue
                    if any(room_layer == layer and inside(common, room) for room_layer, room in rooms):
                        at_pins += 1
                    else:
                        crossings.append((net, layer, macro, box))

    if wired == 0:
        print(f"FAIL no routed signal net in {args.def_file}")
        return 1
    print(f"signal nets {nets}, routed {wired}, SRAMs {len(placed)}, shapes ending on SRAM pins {at_pins}")
    status = 0
    if misses:
        for net, layer in misses[:20]:
            print(f"signal net {net} is wired on {layer}")
        print(f"FAIL {len(misses)} signal nets are wired above Metal5")
        status = 1
    if crossings:
        for net, layer, macro, box in crossings[:20]:
            print(f"signal net {net} crosses {macro} on {layer} at "
                  f"({box[0]:.2f} {box[1]:.2f}) ({box[2]:.2f} {box[3]:.2f})")
        print(f"FAIL {len(crossings)} signal shapes on Metal1 to Metal4 lie over an SRAM away from its pins")
        status = 1
    if status == 0:
        print("PASS signal wiring on Metal1 to Metal5 only, and only Metal5 over the SRAMs")
    return status


if __name__ == "__main__":
    sys.exit(main())
