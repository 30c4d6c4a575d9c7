#!/usr/bin/env python3
"""Metal coverage and cell share of the metal fill rule's windows."""

import argparse
import concurrent.futures
import re
import sys

import klayout.db as db

# Metal1 to Metal5, the layers of rule MFil.h: drawn and fill datatypes, slit removed
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWN = 0
FILL = 22
SLIT = 24


def read_lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_cells(def_path, sizes):
    """Placed standard cells as (kind, x0, y0, x1, y1) in um."""
    cells = []
    units = None
    in_components = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    statement = ""
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = pattern.search(statement)
            statement = ""
            if not match:
                continue
            master = match.group(2)
            if master not in sizes or not master.startswith("sg13g2_"):
                continue
            width, height = sizes[master]
            x = int(match.group(3)) / units
            y = int(match.group(4)) / units
            if match.group(5) in ("N", "S", "FN", "FS"):
                box = (x, y, x + width, y + height)
            else:
                box = (x, y, x + height, y + width)
            if master.startswith("sg13g2_fill_"):
                kind = "filler"
            elif master.startswith("sg13g2_decap_"):
                kind = "decap"
            else:
                kind = "logic"
            cells.append((kind,) + box)
    if units is None:
        sys.exit(f"{def_path}: no UNITS line")
    return cells


def window_starts(low, high, window, step):
    """Starts of the rule's windows along one side of the die: a step apart
    from the low edge, and where the steps stop short of the high edge, one
    more that ends on it, as the kit's density deck places them."""
    starts = [low + index * step for index in range(int((high - low - window) // step) + 1)]
    if starts[-1] + window < high:
        starts.append(high - window)
    return starts


def tile_metal(arguments):
    gds, tiles = arguments
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    results = []
    for (x0, y0, x1, y1) in tiles:
        box = db.Box(int(x0 / layout.dbu), int(y0 / layout.dbu), int(x1 / layout.dbu), int(y1 / layout.dbu))
        clip = db.Region(box)
        row = {}
        for name, number in LAYERS.items():
            regions = {}
            for datatype in (DRAWN, FILL, SLIT):
                index = layout.find_layer(number, datatype)
                if index is None:
                    regions[datatype] = db.Region()
                else:
                    regions[datatype] = db.Region(top.begin_shapes_rec_touching(index, box)) & clip
            drawn = regions[DRAWN].merged()
            both = (regions[DRAWN] + regions[FILL]).merged() - regions[SLIT]
            row[name] = (drawn.area() * layout.dbu ** 2, both.area() * layout.dbu ** 2)
        results.append(((x0, y0), row))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--window", type=float, default=800.0)
    parser.add_argument("--step", type=float, default=400.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=float, default=25.0)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    die = layout.top_cell().dbbox()
    step = arguments.step
    per_window = int(arguments.window // step)
    windows = [(x0, y0) for x0 in window_starts(die.left, die.right, arguments.window, step)
               for y0 in window_starts(die.bottom, die.top, arguments.window, step)]
    origins = sorted({(x0 + a * step, y0 + b * step) for x0, y0 in windows
                      for a in range(per_window) for b in range(per_window)})
    tiles = [(x0, y0, x0 + step, y0 + step) for x0, y0 in origins]

    chunks = [tiles[k::arguments.jobs] for k in range(arguments.jobs)]
    metal = {}
    with concurrent.futures.ProcessPoolExecutor(arguments.jobs) as pool:
        for result in pool.map(tile_metal, [(arguments.gds, chunk) for chunk in chunks]):
            for origin, row in result:
                metal[origin] = row

    cells = read_cells(arguments.def_file, read_lef_sizes(arguments.lef))
    if not cells:
        sys.exit("no placed standard cells read from the DEF")
    share = {}
    for (x0, y0, x1, y1) in tiles:
        areas = {"logic": 0.0, "decap": 0.0, "filler": 0.0}
        for kind, cx0, cy0, cx1, cy1 in cells:
            width = min(x1, cx1) - max(x0, cx0)
            height = min(y1, cy1) - max(y0, cy0)
            if width > 0 and height > 0:
                areas[kind] += width * height
        share[(x0, y0)] = areas

    print("x0,y0,logic_pct,decap_pct," + ",".join(f"{name}_drawn_pct,{name}_pct" for name in LAYERS))
    for x0, y0 in windows:
        parts = [(x0 + a * step, y0 + b * step) for a in range(per_window) for b in range(per_window)]
        area = arguments.window ** 2
        values = [sum(share[o]["logic"] for o in parts) / area * 100,
                  sum(share[o]["decap"] for o in parts) / area * 100]
        for name in LAYERS:
            values.append(sum(metal[o][name][0] for o in parts) / area * 100)
            values.append(sum(metal[o][name][1] for o in parts) / area * 100)
        print(f"{x0:.0f},{y0:.0f}," + ",".join(f"{value:.3f}" for value in values))


if __name__ == "__main__":
    main()
