#!/usr/bin/env python3
"""TopMetal2 lines wider than 5 um keep 5 um from their neighbours along runs over 50 um."""

import argparse
import os
import sys

import klayout.db as db
import klayout.tl as tl

# Specification, Power
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
# TopMetal2 drawing in the kit's GDS layer map
GDS_LAYER = (134, 0)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def topmetal2(path, tech_lef):
    """TopMetal2 of the special nets of a DEF, or of a whole GDS, merged."""
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    # Only the technology LEF is read, so the DEF reader would warn about every cell master.
    tl.Logger.set_verbosity(-1)
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.endswith(".def"):
        if not tech_lef or not os.path.isfile(tech_lef):
            fail(f"cannot read the technology LEF '{tech_lef}'")
        config = options.lefdef_config
        config.lef_files = [tech_lef]
        config.read_lef_with_def = False
    layout.read(path, options)
    top = layout.top_cell()
    if path.endswith(".def"):
        layers = [index for index in layout.layer_indexes() if layout.get_info(index).name == "TopMetal2"]
    else:
        layers = [layout.find_layer(*GDS_LAYER)]
    region = db.Region()
    for index in layers:
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    if region.is_empty():
        fail(f"{path} has no TopMetal2")
    return region.merged(), layout.dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF (special nets) or GDS")
    parser.add_argument("--tech-lef", help="technology LEF, needed for a DEF")
    options = parser.parse_args()

    region, dbu = topmetal2(options.layout, options.tech_lef)
    half_wide = int(round(WIDE_UM / 2 / dbu))
    wide = region.sized(-half_wide).sized(half_wide)
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1
    # Shielding is off, because each wide part is also a shape of the layer,
    # and the edge of that shape, lying on the part's own edge, would shield
    # every pair of two wide lines. Such a pair is found from both sides and
    # counts once.
    pairs = region.separation_check(wide, space, False, db.Metrics.Euclidian, None, run, None, False)
    violations = list({str(pair.bbox()): pair for pair in pairs.each()}.values())

    print(f"layout {options.layout}")
    print(f"TopMetal2 {region.count()} merged shapes, {wide.count()} parts wider than {WIDE_UM:g} um")
    for pair in violations[:10]:
        box = pair.bbox()
        print(f"too close: {pair.distance() * dbu:.3f} um over {box.width() * dbu:.1f} x {box.height() * dbu:.1f} um"
              f" at ({box.center().x * dbu:.1f}, {box.center().y * dbu:.1f})")
    print(f"wide-line spacing violations {len(violations)} (under {SPACE_UM:g} um, run over {RUN_UM:g} um)")
    if violations:
        fail(f"{len(violations)} TopMetal2 pairs closer than {SPACE_UM:g} um")
    print("PASS TopMetal2 wide-line spacing")


if __name__ == "__main__":
    main()
