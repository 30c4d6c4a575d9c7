#!/usr/bin/env python3
# Layer-by-layer mask comparison of two GDS files
#
# python3 mask_compare.py BEFORE.gds AFTER.gds REPORT.txt [--top tarawa_abc]
# klayout -b -r mask_compare.py -rd before=BEFORE.gds -rd after=AFTER.gds -rd report=REPORT.txt

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as kdb
except ImportError:
    import pya as kdb

# Layers a metal-only change may touch: drawing and fill of Metal1 to Metal5,
# drawing of Via1 to Via4
METALS = (8, 10, 30, 50, 67)
VIAS = (19, 29, 49, 66)
MAY_DIFFER = {(number, 0) for number in METALS + VIAS} | {(number, 22) for number in METALS}

KIT_LAYERS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                          "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")


def layer_names(path):
    names = {}
    if not path or not os.path.exists(path):
        return names
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        match = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if match and properties.findtext("name"):
            names.setdefault((int(match.group(1)), int(match.group(2))), properties.findtext("name"))
    return names


def read_layout(path, top_name):
    layout = kdb.Layout()
    layout.read(path)
    # Only the named top is compared, so a stray top cell is refused.
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        raise RuntimeError(f"{path} has top cells {', '.join(tops)}, not {top_name} alone")
    return layout, layout.cell(top_name)


class Side:
    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.layers = {(info.layer, info.datatype): index
                       for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}

    def index(self, key):
        return self.layers.get(key)

    def holds(self, cell, key):
        index = self.index(key)
        return index is not None and not cell.bbox(index).empty()


# The child's name stands in for its index, which differs between files. A
# complex placement is keyed by its exact angle and magnification, which the
# printed form rounds.
def instance_key(instance):
    array = instance.cell_inst
    if array.is_complex():
        trans = array.cplx_trans
        placement = (trans.angle, trans.mag, trans.is_mirror(), trans.disp.x, trans.disp.y)
    else:
        placement = str(array.trans)
    if array.is_regular_array():
        placement = (placement, array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb)
    return (instance.cell.name, placement)


class Comparison:
    """Windows outside which a layer is known to be the same in both files

    A cell's own shapes are compared by XOR and its instances by child name
    and placement. A matched instance passes on its child's window, and an
    unmatched one its whole extent on the layer.
    """

    def __init__(self, before, after):
        self.before = before
        self.after = after
        self.instances = {}
        self.windows = {}

    def instance_diff(self, name):
        if name in self.instances:
            return self.instances[name]
        counts = {}
        for sign, side in ((1, self.before), (-1, self.after)):
            for instance in side.layout.cell(name).each_inst():
                key = instance_key(instance)
                entry = counts.setdefault(key, [0, None, None])
                entry[0] += sign
                if sign > 0 and entry[1] is None:
                    entry[1] = instance.cell_inst
                if sign < 0 and entry[2] is None:
                    entry[2] = instance.cell_inst
        matched = {}
        only_before = []
        only_after = []
        for key, (balance, array_before, array_after) in counts.items():
            if array_before is not None and array_after is not None:
                matched.setdefault(key[0], []).append((array_before, array_after))
            if balance > 0:
                only_before.append(array_before)
            elif balance < 0:
                only_after.append(array_after)
        self.instances[name] = (matched, only_before, only_after)
        return self.instances[name]

    def window(self, name, key):
        if (name, key) in self.windows:
            return self.windows[(name, key)]
        before_cell = self.before.layout.cell(name)
        after_cell = self.after.layout.cell(name)
        window = kdb.Region()
        if self.before.holds(before_cell, key) or self.after.holds(after_cell, key):
            before_index = self.before.index(key)
            after_index = self.after.index(key)

            # Own shapes and labels
            own_before = kdb.Region(before_cell.shapes(before_index)) if before_index is not None else kdb.Region()
            own_after = kdb.Region(after_cell.shapes(after_index)) if after_index is not None else kdb.Region()
            for polygon in (own_before ^ own_after).each():
                add_box(window, polygon.bbox())
            labels_before = label_set(before_cell.shapes(before_index) if before_index is not None else None)
            labels_after = label_set(after_cell.shapes(after_index) if after_index is not None else None)
            for string, trans, x, y in labels_before ^ labels_after:
                add_box(window, kdb.Box(x, y, x, y))

            # Instances
            matched, only_before, only_after = self.instance_diff(name)
            for arrays, side, index in ((only_before, self.before, before_index),
                                        (only_after, self.after, after_index)):
                if index is None:
                    continue
                for array in arrays:
                    add_box(window, array.bbox(side.layout, index))
            for child, arrays in matched.items():
                child_window = self.window(child, key)
                if child_window.is_empty():
                    continue
                for pair in arrays:
                    if pair[0].size() == 1:
                        window.insert(child_window.transformed(pair[0].cplx_trans))
                        continue
                    # Arrays are taken whole, as in either file.
                    for array, side, index in zip(pair, (self.before, self.after), (before_index, after_index)):
                        if index is not None:
                            add_box(window, array.bbox(side.layout, index))
            window.merge()
        self.windows[(name, key)] = window
        return window


# Boxes go in one unit larger, because the extent of labels alone is a point
# or a line, which a region drops.
def add_box(window, box):
    if not box.empty():
        window.insert(box.enlarged(1, 1))


# Labels count by string, place and orientation, not by size or font.
def label(text):
    return (text.string, text.trans.rot, text.x, text.y)


def label_set(shapes):
    if shapes is None:
        return set()
    return {label(shape.text) for shape in shapes.each(kdb.Shapes.STexts)}


def flat_layer(side, key, window):
    index = side.index(key)
    if index is None:
        return kdb.Region(), set()
    # Shapes are taken by touch, then clipped. The iterator's overlapping mode
    # was seen to drop a shape one unit wide that fills the window exactly.
    shapes = kdb.Region(kdb.RecursiveShapeIterator(side.layout, side.top, index, window, False)) & window
    labels = set()
    iterator = kdb.RecursiveShapeIterator(side.layout, side.top, index, window, False)
    iterator.shape_flags = kdb.Shapes.STexts
    while not iterator.at_end():
        labels.add(label(iterator.shape().text.transformed(iterator.trans())))
        iterator.next()
    return shapes, labels


def write_report(path, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


def compare(before_path, after_path, report_path, top_name, names_path):
    started = time.time()
    try:
        before = Side(*read_layout(before_path, top_name))
        after = Side(*read_layout(after_path, top_name))
        if abs(before.layout.dbu - after.layout.dbu) > 1e-12:
            raise RuntimeError(f"database units {before.layout.dbu} and {after.layout.dbu} differ")
    except Exception as error:
        message = f"FAIL mask comparison: {error}"
        write_report(report_path, [message])
        print(message)
        return 1
    read_time = time.time() - started
    names = layer_names(names_path)
    dbu = before.layout.dbu

    comparison = Comparison(before, after)
    rows = []
    for key in sorted(set(before.layers) | set(after.layers)):
        window = comparison.window(top_name, key)
        polygons = 0
        area = 0.0
        labels = 0
        if not window.is_empty():
            shapes_before, labels_before = flat_layer(before, key, window)
            shapes_after, labels_after = flat_layer(after, key, window)
            difference = shapes_before ^ shapes_after
            polygons = difference.count()
            area = difference.area() * dbu * dbu
            labels = len(labels_before ^ labels_after)
        result = "differs" if polygons or labels else "identical"
        rows.append((names.get(key, ""), f"{key[0]}/{key[1]}", "may differ" if key in MAY_DIFFER else "frozen",
                     result, polygons, area, labels, key in MAY_DIFFER))

    changed = [row for row in rows if row[3] == "differs"]
    forbidden = [row for row in changed if not row[7]]
    lines = [f"Mask comparison, top cell {top_name}",
             f"before {os.path.abspath(before_path)}",
             f"after  {os.path.abspath(after_path)}",
             "",
             f"{'layer':<20} {'gds':<8} {'rule':<11} {'result':<10} {'xor polygons':>12} {'xor area um2':>16} {'labels':>7}"]
    for name, gds, rule, result, polygons, area, labels, _ in rows:
        lines.append(f"{name or '-':<20} {gds:<8} {rule:<11} {result:<10} {polygons:>12} {area:>16.6f} {labels:>7}")
    lines.append("")
    lines.append(f"{len(rows)} layers compared, {len(changed)} differ"
                 + (": " + ", ".join(row[0] or row[1] for row in changed) if changed else ""))
    if forbidden:
        verdict = "FAIL mask comparison: frozen layers differ: " + ", ".join(row[0] or row[1] for row in forbidden)
    else:
        verdict = "PASS mask comparison: only metal and via layers differ" if changed \
            else "PASS mask comparison: every layer identical"
    lines.append(verdict)
    lines.append(f"{time.time() - started:.1f} s, {read_time:.1f} s of it reading")

    write_report(report_path, lines)
    print("\n".join(line for line in lines if " identical " not in line))
    return 1 if forbidden else 0


def main():
    script_variables = globals()
    if "before" in script_variables and "after" in script_variables:
        status = compare(script_variables["before"], script_variables["after"],
                         script_variables.get("report", "mask_compare.txt"),
                         script_variables.get("top", "tarawa_abc"),
                         script_variables.get("layer_properties", KIT_LAYERS))
        sys.exit(status)
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer as masks.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("report")
    parser.add_argument("--top", default="tarawa_abc")
    parser.add_argument("--layer-properties", default=KIT_LAYERS)
    arguments = parser.parse_args()
    sys.exit(compare(arguments.before, arguments.after, arguments.report, arguments.top,
                     arguments.layer_properties))


if __name__ == "__main__":
    main()
