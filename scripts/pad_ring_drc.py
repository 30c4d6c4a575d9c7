#!/usr/bin/env python3
"""The kit's DRC decks on the pad ring, pad cells included.

The sign-off DRC takes the kit's pad cells as black boxes: it checks spacing
and shorts to their metal, but not the design's shapes against what lies
inside a cell, such as the cell's own cuts. This script cuts four strips out
of the final GDS, each from a die edge to DEPTH um inward (through the pad
ring and the core ring, short of the standard cells), and runs the kit's
main deck (ihp-sg13g2.drc) and its maximal deck (sg13g2_maximal.drc) on
each. The strips keep their hierarchy, so a deck reports a marker in the
cell where it finds it, in that cell's coordinates: the design's shapes
against a pad cell's contents are found in the top cell.

The kit's I/O cells, bond pads and seal ring break some of the decks' rules
on their own and where they abut. So each strip is also cut from a copy of
the GDS whose top cell holds only those cells, and run through the same
decks: a marker of the layout counts unless the same rule marks an
overlapping place in the same cell of that copy. Those markers are listed
apart as the kit cells' own.

Cutting makes shapes end at a strip's inner edge. A marker of the top cell
that lies within MARGIN um of that edge, and any marker inside a cut copy of
one of the design's own cells (a via or fill cell that crossed the edge), is
listed apart as a cut-edge marker: that line lies in the gap between the
core ring and the core, which the sign-off DRC reads on the whole die. Every
other marker fails the check, and so does a deck that does not finish or
leaves a report that can't be read.

Usage: pad_ring_drc.py GDS --depth UM --out DIR [--margin UM] [--jobs N]
"""

import argparse
import concurrent.futures
import os
import subprocess
import sys
import xml.etree.ElementTree as ET

import klayout.db as db

DECKS = {
    "main": "ihp-sg13g2.drc",
    "maximal": "rule_decks/sg13g2_maximal.drc",
}


# The kit's own cells of the pad ring
KIT_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_", "sealring")


def is_kit_cell(name):
    return name.startswith(KIT_CELLS)


def cut_strips(gds, depth, out, kit_only):
    """Four edge strips of the top cell, each written as its own GDS.
    With kit_only, the top cell keeps only its instances of the kit's cells."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    box = top.bbox()
    if kit_only:
        for layer in layout.layer_indexes():
            top.shapes(layer).clear()
        for inst in list(top.each_inst()):
            if not is_kit_cell(inst.cell.name):
                inst.delete()
    d = int(round(depth / layout.dbu))
    strips = {
        "south": (db.Box(box.left, box.bottom, box.right, box.bottom + d), "top"),
        "north": (db.Box(box.left, box.top - d, box.right, box.top), "bottom"),
        "west": (db.Box(box.left, box.bottom, box.left + d, box.top), "right"),
        "east": (db.Box(box.right - d, box.bottom, box.right, box.top), "left"),
    }
    files = {}
    top_name = top.name
    suffix = ".kit" if kit_only else ""
    for name, (strip, inner) in strips.items():
        index = layout.clip(top.cell_index(), strip)
        cell = layout.cell(index)
        top.name = top_name + "_whole"
        cell.name = top_name
        options = db.SaveLayoutOptions()
        options.add_cell(index)
        path = os.path.join(out, name + suffix + ".gds")
        layout.write(path, options)
        cell.name = top_name + "_" + name
        top.name = top_name
        files[name] = (path, strip, inner)
    return top_name, layout.dbu, files


def run_deck(kit_drc, deck, gds, top, report, log, threads, timeout):
    command = ["klayout", "-b", "-r", os.path.join(kit_drc, DECKS[deck]),
               "-rd", "input=" + gds, "-rd", "topcell=" + top,
               "-rd", "report=" + report, "-rd", "log=" + log + ".deck",
               "-rd", "threads=%d" % threads]
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return "timed out after %d s" % timeout
    if result.returncode != 0:
        return "exit status %d" % result.returncode
    if not os.path.exists(report):
        return "no report"
    return None


def marker_boxes(item):
    """Bounding boxes (um) of a report item's values."""
    boxes = []
    for value in item.iter("value"):
        text = (value.text or "").strip()
        kind, _, body = text.partition(":")
        if kind not in ("polygon", "box", "edge-pair", "edge"):
            raise ValueError("unread marker value: " + text[:80])
        numbers = []
        for token in body.replace("(", " ").replace(")", " ").replace(";", " ").replace("/", " ").replace("|", " ").split():
            for part in token.split(","):
                if part:
                    numbers.append(float(part))
        xs, ys = numbers[0::2], numbers[1::2]
        if not xs or len(xs) != len(ys):
            raise ValueError("unread marker value: " + text[:80])
        boxes.append((min(xs), min(ys), max(xs), max(ys)))
    if not boxes:
        raise ValueError("marker without a value")
    return boxes


def near_inner_edge(box, strip, inner, dbu, margin):
    x0, y0, x1, y1 = box
    edge = {"top": strip.top, "bottom": strip.bottom, "left": strip.left, "right": strip.right}[inner] * dbu
    if inner in ("top", "bottom"):
        return abs(y0 - edge) <= margin or abs(y1 - edge) <= margin
    return abs(x0 - edge) <= margin or abs(x1 - edge) <= margin


def read_markers(report):
    """(cell, rule, boxes) of each marker of a report."""
    root = ET.parse(report).getroot()
    markers = []
    items = root.find("items")
    for item in (items if items is not None else []):
        rule = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        if not rule or not cell:
            raise ValueError("marker without a rule or a cell")
        markers.append((cell, rule, marker_boxes(item)))
    return markers


def overlaps(a, b, tolerance=0.005):
    return (a[0] <= b[2] + tolerance and b[0] <= a[2] + tolerance
            and a[1] <= b[3] + tolerance and b[1] <= a[3] + tolerance)


def classify(markers, kit_markers, top, strip, inner, dbu, margin):
    counted, cut_edge, kit = [], [], []
    kit_by_key = {}
    for cell, rule, boxes in kit_markers:
        kit_by_key.setdefault((cell, rule), []).extend(boxes)
    for cell, rule, boxes in markers:
        base = cell.split(":")[0]
        place = (cell, boxes[0])
        if all(any(overlaps(b, k) for k in kit_by_key.get((cell, rule), [])) for b in boxes):
            kit.append((rule, place))
        elif base == top and all(near_inner_edge(b, strip, inner, dbu, margin) for b in boxes):
            cut_edge.append((rule, place))
        elif "$" in base and not is_kit_cell(base):
            cut_edge.append((rule, place))
        else:
            counted.append((rule, place))
    return counted, cut_edge, kit


def by_rule(markers):
    rules = {}
    for rule, place in markers:
        rules.setdefault(rule, []).append(place)
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--depth", type=float, required=True, help="strip depth from the die edge, um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=2.0, help="cut-edge band, um")
    parser.add_argument("--jobs", type=int, default=4, help="decks at once")
    parser.add_argument("--threads", type=int, default=2, help="threads per deck")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds per deck")
    parser.add_argument("--kit-drc", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "ihp-sg13g2/libs.tech/klayout/tech/drc"))
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if not os.path.exists(args.gds):
        print("pad ring DRC: FAIL, no GDS at " + args.gds)
        return 1
    top, dbu, files = cut_strips(args.gds, args.depth, args.out, False)
    _, _, kit_files = cut_strips(args.gds, args.depth, args.out, True)

    runs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for copy, strips in (("layout", files), ("kit", kit_files)):
            for name, (path, _, _) in strips.items():
                for deck in DECKS:
                    stem = os.path.join(args.out, "%s.%s%s" % (name, deck, ".kit" if copy == "kit" else ""))
                    if os.path.exists(stem + ".lyrdb"):
                        os.remove(stem + ".lyrdb")
                    runs[(name, deck, copy)] = (stem + ".lyrdb", pool.submit(
                        run_deck, args.kit_drc, deck, path, top, stem + ".lyrdb", stem + ".log",
                        args.threads, args.timeout))

    failed = False
    total = 0
    for name in files:
        _, strip, inner = files[name]
        for deck in DECKS:
            read = {}
            for copy in ("layout", "kit"):
                report, future = runs[(name, deck, copy)]
                error = future.result()
                if error is None:
                    try:
                        read[copy] = read_markers(report)
                    except (ET.ParseError, ValueError) as problem:
                        error = "report not read (%s)" % problem
                if error:
                    print("pad ring DRC: %s strip, %s deck, %s copy: FAIL, %s" % (name, deck, copy, error))
                    failed = True
            if len(read) < 2:
                continue
            counted, cut_edge, kit = classify(read["layout"], read["kit"], top, strip, inner, dbu, args.margin)
            print("pad ring DRC: %s strip, %s deck: %d markers; apart: %d of the kit's cells alone, "
                  "%d within %.1f um of the cut edge" % (name, deck, len(counted), len(kit), len(cut_edge), args.margin))
            for rule, places in sorted(by_rule(counted).items()):
                shown = "; ".join("(%.3f, %.3f)%s" % (box[0], box[1], "" if cell == top else " in " + cell)
                                  for cell, box in places[:3])
                print("  %s: %d, at %s%s" % (rule, len(places), shown, " ..." if len(places) > 3 else ""))
            for label, listed in (("kit cells alone", kit), ("cut edge", cut_edge)):
                rules = by_rule(listed)
                if rules:
                    print("  %s: %s" % (label, ", ".join("%s %d" % (r, len(p)) for r, p in sorted(rules.items()))))
            total += len(counted)
    if failed or total:
        print("pad ring DRC: FAIL, %d markers%s" % (total, " and decks that did not finish" if failed else ""))
        return 1
    print("pad ring DRC: PASS, no marker of the layout's own on %d strips with both decks" % len(files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
