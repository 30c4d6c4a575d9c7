#!/usr/bin/env python3
"""Pad list, bonding table and bonding diagram of the final DEF, checked against the specification."""

import argparse
import csv
import os
import re
import sys

# tarawa-abc specification, section Pads: each edge from the corner named
SPEC_EDGES = {
    "west": ("north", [
        "adc_clk", "adc_a[15:12]", "VDD", "adc_a[11:8]", "IOVDD", "adc_a[7:4]", "VSS", "adc_a[3:0]",
    ]),
    "north": ("west", [
        "adc_b[15:12]", "VDD", "adc_b[11:8]", "IOVDD", "adc_b[7:4]", "IOVSS", "adc_b[3:0]", "VSS",
    ]),
    "east": ("south", [
        "cmd_data[0:3]", "cmd_frame", "host_clk", "IOVSS", "rd_data[0:1]", "IOVDD", "rd_data[2:3]",
        "rd_valid", "rd_clk", "rd_data[4:5]", "IOVSS", "rd_data[6:7]", "IOVDD",
    ]),
    "south": ("west", [
        "core_clk", "adc_push", "adc_blank", "adc_mode", "VDD", "VSS", "VDD", "VSS", "IOVDD", "rst_n",
        "scan_en", "test_mode", "IOVSS", "VDD", "VSS", "VDD", "VSS", "IOVSS", "host_ready", "host_error",
    ]),
}
SLOTS_PER_EDGE = 20
PITCH_TOLERANCE = 0.51

# Pad cells by kind (specification, Pads; interface, Ports)
SUPPLY_CELLS = {
    "VDD": "sg13g2_IOPadVdd",
    "VSS": "sg13g2_IOPadVss",
    "IOVDD": "sg13g2_IOPadIOVdd",
    "IOVSS": "sg13g2_IOPadIOVss",
}
OUTPUTS = {"rd_clk", "rd_valid", "host_ready", "host_error"} | {f"rd_data[{bit}]" for bit in range(8)}
INPUT_CELL = "sg13g2_IOPadIn"
OUTPUT_CELL = "sg13g2_IOPadOut30mA"
BOND_PAD = "bondpad_70x70"
CORNER_CELL = "sg13g2_Corner"

# QFN numbering: pin 1 is the first pad of the west edge from the north-west
# corner, and numbers run anticlockwise seen from the top (west edge down,
# south edge to the east, east edge up, north edge to the west).
PIN_ORDER = [
    ("west", lambda pad: -pad["bond"][1]),
    ("south", lambda pad: pad["bond"][0]),
    ("east", lambda pad: pad["bond"][1]),
    ("north", lambda pad: -pad["bond"][0]),
]

ROTATED = {"W", "E", "FW", "FE"}
PLACED_CELL = re.compile(
    r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DOC_BEGIN = ".. pad-list begin"
DOC_END = ".. pad-list end"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def expand(entry):
    """adc_a[15:12] gives adc_a[15] to adc_a[12] in that order."""
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", entry)
    if not match:
        return [entry]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def spec_order(edge):
    return [name for entry in SPEC_EDGES[edge][1] for name in expand(entry)]


def lef_sizes(paths, masters):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"cannot read LEF {path}")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if match.group(1) in masters and size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    missing = sorted(masters - sizes.keys())
    if missing:
        fail(f"no LEF size for {', '.join(missing)}")
    return sizes


def is_ring_cell(master):
    return master.startswith("sg13g2_IOPad") or master in (BOND_PAD, CORNER_CELL)


def read_def(path):
    """Die, ring cells and the nets on their pins, read line by line."""
    if not os.path.isfile(path):
        fail(f"cannot read DEF {path}")
    units = None
    die = None
    cells = {}
    nets = {}
    section = None
    statement = ""
    net = None
    in_header = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", text)]
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS ") or text.startswith("SPECIALNETS "):
                    section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS") \
                    or text.startswith("END SPECIALNETS"):
                section = None
                continue
            if section == "components":
                statement += " " + text
                if not text.endswith(";"):
                    continue
                match = PLACED_CELL.match(statement)
                statement = ""
                if match and is_ring_cell(match.group(2)):
                    cells[match.group(1)] = {
                        "name": match.group(1), "master": match.group(2),
                        "origin": (int(match.group(3)), int(match.group(4))), "orient": match.group(5),
                    }
                continue
            # Connections stand between a net's name and its first property
            if text.startswith("- "):
                net = text.split()[1]
                in_header = True
                text = text[2:].split(None, 1)[1] if len(text.split()) > 2 else ""
            if not in_header:
                continue
            stop = re.search(r"(^|\s)[+;]", text)
            if stop:
                text = text[:stop.start()]
                in_header = False
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                if inst in cells:
                    nets[(inst, pin)] = net
    if units is None or die is None or len(die) != 4:
        fail(f"{path} has no units or die area")
    return units, die, cells, nets


def ring(def_path, lef_paths):
    units, die, cells, nets = read_def(def_path)
    masters = {cell["master"] for cell in cells.values()}
    sizes = lef_sizes(lef_paths, masters)
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    errors = []

    for cell in cells.values():
        width, height = sizes[cell["master"]]
        if cell["orient"] in ROTATED:
            width, height = height, width
        x, y = (value / units for value in cell["origin"])
        cell["centre"] = (x + width / 2 - die[0] / units, y + height / 2 - die[1] / units)
        distances = {
            "west": cell["centre"][0], "east": die_width - cell["centre"][0],
            "south": cell["centre"][1], "north": die_height - cell["centre"][1],
        }
        cell["edge"] = min(distances, key=distances.get)

    corners = [cell for cell in cells.values() if cell["master"] == CORNER_CELL]
    corner_names = set()
    for cell in corners:
        x, y = cell["centre"]
        vertical = "south" if y < die_height / 2 else "north"
        corner_names.add(vertical + "-" + ("west" if x < die_width / 2 else "east"))
    if len(corners) != 4 or len(corner_names) != 4:
        errors.append(f"{len(corners)} corner cells on {len(corner_names)} die corners, 4 expected")

    # The slots divide the row between the corner cells evenly, so the pitch
    # follows the die. Pad origins are whole um.
    pitch = 0.0
    if corners:
        corner = min(corners, key=lambda cell: cell["centre"][0] + cell["centre"][1])
        row_start = corner["centre"][0] + sizes[CORNER_CELL][0] / 2
        pitch = (die_width - 2 * row_start) / SLOTS_PER_EDGE

    pads = [cell for cell in cells.values() if cell["master"].startswith("sg13g2_IOPad")]
    bonds = [cell for cell in cells.values() if cell["master"] == BOND_PAD]
    used = set()
    for pad in pads:
        along = 1 if pad["edge"] in ("west", "east") else 0
        near = [bond for bond in bonds if bond["edge"] == pad["edge"]
                and abs(bond["centre"][along] - pad["centre"][along]) < sizes[pad["master"]][0] / 2]
        if len(near) != 1:
            errors.append(f"{pad['name']} has {len(near)} bond pads in front of it")
            pad["bond"] = pad["centre"]
            pad["signal"] = nets.get((pad["name"], "pad"), "?")
            continue
        bond = near[0]
        used.add(bond["name"])
        pad["bond"] = bond["centre"]
        signal = nets.get((bond["name"], "pad"))
        cell_signal = nets.get((pad["name"], "pad"))
        if signal is None:
            errors.append(f"bond pad {bond['name']} is on no net")
        elif cell_signal is not None and cell_signal != signal:
            errors.append(f"{pad['name']} is on {cell_signal}, its bond pad on {signal}")
        pad["signal"] = signal or "?"
    for bond in bonds:
        if bond["name"] not in used:
            errors.append(f"bond pad {bond['name']} sits in front of no pad cell")

    # Order and cells against the specification
    for edge, (corner, _) in SPEC_EDGES.items():
        along = 1 if edge in ("west", "east") else 0
        on_edge = sorted((pad for pad in pads if pad["edge"] == edge), key=lambda pad: pad["bond"][along],
                         reverse=corner == "north")
        if pitch:
            for slot, pad in enumerate(sorted(on_edge, key=lambda pad: pad["centre"][along])):
                expected = row_start + (slot + 0.5) * pitch
                if abs(pad["centre"][along] - expected) > PITCH_TOLERANCE:
                    errors.append(f"{pad['name']} is centred at {pad['centre'][along]:.1f} um along the {edge} edge,"
                                  f" its slot at {expected:.1f} um")
        expected = spec_order(edge)
        if len(expected) != SLOTS_PER_EDGE:
            errors.append(f"the specification's {edge} edge lists {len(expected)} pads")
        found = [pad["signal"] for pad in on_edge]
        if len(found) != len(expected):
            errors.append(f"{edge} edge has {len(found)} pads, the specification {len(expected)}")
        for index, (got, want) in enumerate(zip(found, expected), 1):
            if got != want:
                errors.append(f"{edge} edge, slot {index} from the {corner}: {got}, the specification {want}")
        for pad in on_edge:
            want_cell = SUPPLY_CELLS.get(pad["signal"],
                                         OUTPUT_CELL if pad["signal"] in OUTPUTS else INPUT_CELL)
            if pad["master"] != want_cell:
                errors.append(f"{pad['name']} ({pad['signal']}) is a {pad['master']}, not a {want_cell}")

    numbered = []
    for edge, key in PIN_ORDER:
        numbered += sorted((pad for pad in pads if pad["edge"] == edge), key=key)
    for number, pad in enumerate(numbered, 1):
        pad["pin"] = number
    return (die_width, die_height), pitch, numbered, corners, errors


def kind(signal):
    if signal in SUPPLY_CELLS:
        return "supply"
    return "output" if signal in OUTPUTS else "input"


def write_csv(path, pads):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "edge", "signal", "kind", "pad_cell", "instance",
                         "pad_x_um", "pad_y_um", "bond_x_um", "bond_y_um"])
        for pad in pads:
            writer.writerow([pad["pin"], pad["edge"], pad["signal"], kind(pad["signal"]), pad["master"], pad["name"],
                             f"{pad['centre'][0]:.1f}", f"{pad['centre'][1]:.1f}",
                             f"{pad['bond'][0]:.1f}", f"{pad['bond'][1]:.1f}"])


def rst_table(pads):
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 8 10 18 26 19 19",
        "",
        "   * - pin",
        "     - edge",
        "     - signal or supply",
        "     - pad cell",
        "     - bond pad x (um)",
        "     - bond pad y (um)",
    ]
    for pad in pads:
        lines += [
            f"   * - {pad['pin']}",
            f"     - {pad['edge']}",
            f"     - ``{pad['signal']}``",
            f"     - {pad['master']}",
            f"     - {pad['bond'][0]:.1f}",
            f"     - {pad['bond'][1]:.1f}",
        ]
    return lines


def diagram(pads, die, pitch):
    """Die seen from the top, pin numbers round the edge, names on the west and east and listed below."""
    by_pin = {pad["pin"]: pad for pad in pads}
    west = [by_pin[pin] for pin in range(1, 21)]
    south = [by_pin[pin] for pin in range(21, 41)]
    east = [by_pin[pin] for pin in range(60, 40, -1)]
    north = [by_pin[pin] for pin in range(80, 60, -1)]
    name_width = max(len(pad["signal"]) for pad in west)
    inner = 3 * SLOTS_PER_EDGE + 3
    left = " " * (name_width + 4)
    lines = [
        f"tarawa_abc, die {die[0]:.0f} x {die[1]:.0f} um, pad pitch {pitch:g} um, top view, not to scale,"
        " * marks pin 1",
        "",
        left + "  " + "".join(f"{pad['pin']:>3}" for pad in north),
        left + "+" + "-" * inner + "+",
    ]
    for row, (west_pad, east_pad) in enumerate(zip(west, east)):
        mark = "*" if row == 0 else " "
        lines.append(f"{west_pad['signal']:>{name_width}} {west_pad['pin']:>2} |{mark}"
                     + " " * (inner - 1) + f"| {east_pad['pin']:>2} {east_pad['signal']}")
    lines += [
        left + "+" + "-" * inner + "+",
        left + "  " + "".join(f"{pad['pin']:>3}" for pad in south),
    ]
    for title, edge in (("north", sorted(north, key=lambda pad: pad["pin"])), ("south", south)):
        lines += ["", f"{title} edge"]
        for start in range(0, len(edge), 5):
            lines.append("  " + "".join(f"{pad['pin']:>2} {pad['signal']:<12}" for pad in edge[start:start + 5])
                         .rstrip())
    return lines


def update_document(path, pads, die, pitch, source):
    with open(path) as handle:
        text = handle.read()
    begin = text.find(DOC_BEGIN)
    end = text.find(DOC_END)
    if begin < 0 or end < begin:
        fail(f"{path} has no '{DOC_BEGIN}' and '{DOC_END}' lines")
    begin = text.index("\n", begin) + 1
    body = [
        f".. Written by scripts/pad_list.py from {source}. Edit the script, not this part.",
        "",
    ] + rst_table(pads) + [
        "",
        ".. code-block:: text",
        "",
    ] + [("   " + line).rstrip() for line in diagram(pads, die, pitch)] + [""]
    with open(path, "w") as handle:
        handle.write(text[:begin] + "\n".join(body) + "\n" + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the pad cells, corners and bond pads")
    parser.add_argument("--csv", help="pad list and bonding table to write")
    parser.add_argument("--diagram", help="text bonding diagram to write")
    parser.add_argument("--document", help="RST file whose pad-list part is rewritten")
    parser.add_argument("--source-name", help="name of the DEF as the document gives it")
    args = parser.parse_args()

    die, pitch, pads, corners, errors = ring(args.def_file, args.lef)
    print(f"{len(pads)} pads, {len(corners)} corner cells, die {die[0]:.0f} x {die[1]:.0f} um, pitch {pitch:g} um")
    for error in errors:
        print(f"  {error}")
    if errors:
        fail(f"{len(errors)} differences between {args.def_file} and the specification's pad list")

    for pad in pads:
        print(f"{pad['pin']:>3} {pad['edge']:<6} {pad['signal']:<12} {pad['master']:<20} "
              f"{pad['bond'][0]:8.1f} {pad['bond'][1]:8.1f}")
    if args.csv:
        write_csv(args.csv, pads)
    if args.diagram:
        with open(args.diagram, "w") as handle:
            handle.write("\n".join(diagram(pads, die, pitch)) + "\n")
    if args.document:
        update_document(args.document, pads, die, pitch, args.source_name or args.def_file)
    print("PASS pad order, count, cells and pitch as in the specification")


if __name__ == "__main__":
    main()
