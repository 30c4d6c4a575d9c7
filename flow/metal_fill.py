# Metal1 to Metal5 fill in the top cell
#
# klayout -b -r metal_fill.py -rd input=IN.gds -rd layer=Metal2 -rd output=FILL.gds
#
# writes the fill of one layer as a layout of its own, with a top cell of the
# input's name, so that the layers can run side by side and be merged after.
#
# The kit's filler sets its squares on one fixed grid, so a gap between wires
# that would hold a square, but not at a grid point, stays empty. Over the
# lane logic that left Metal2 to Metal5 below the 25% coverage of an 800 um
# window. This fill keeps the kit's squares and keep-outs, and tries a new
# grid origin for each part of the free area that is left (KLayout's
# fill_region_multi), so that a square goes wherever it fits. The die is
# filled in tiles of 400 um, which keeps each step small.

import klayout.db as kdb

um = 1000  # database units per micron, checked below

layout = kdb.Layout()
layout.read(input)
if abs(layout.dbu - 1.0 / um) > 1e-12:
    raise SystemExit(f"unexpected database unit {layout.dbu}")
tops = layout.top_cells()
if len(tops) != 1:
    raise SystemExit(f"{input} has {len(tops)} top cells")
top = tops[0]


# Spacing between squares as the kit's filler sets it, but for Metal2 and
# Metal3. On release 4.0's smaller core the lane logic of the west strip is
# denser, and with the kit's 1.5 and 2 um the 800 um window at (400, 400)
# came out at 22.9% of Metal2 and 25.0% of Metal3. Squares 0.8 um apart,
# above the rules' 0.6 um, give 28 to 30% there.
metals = {"Metal1": (8, 1.5), "Metal2": (10, 0.8), "Metal3": (30, 0.8), "Metal4": (50, 2.0),
          "Metal5": (67, 2.0)}
if layer not in metals:
    raise SystemExit(f"unknown layer {layer}")
number, spacing = metals[layer]


def shapes(number, datatype, box):
    index = layout.find_layer(number, datatype)
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec_touching(index, box))


# Inside of the seal ring, as the kit's filler takes it
die = top.bbox()
inside = shapes(39, 0, die).holes()
if inside.is_empty():
    raise SystemExit(f"{input}: no EdgeSeal ring with an inside")

# The kit's squares stand 0.42 um from drawn metal and earlier fill, 1 um from
# the transistor marker, and off the no-fill, slit and no-metal-fill layers.
# Squares are 1 um, and 1 um twice with the spacing between, each with the
# spacing above and to the right in its footprint, so that squares of
# neighbouring tiles keep it too.
metal_space = int(0.42 * um)
space = int(spacing * um)
small = int(1.0 * um)
margin = int(2.0 * um)
tile = int(400 * um)
grid = 5

fill = kdb.Layout()
fill.dbu = layout.dbu
fill_top = fill.create_cell(top.name)
fill_layer = fill.layer(number, 22)
patterns = []
for label, side in (("medium", small + space + small), ("small", small)):
    cell = fill.create_cell(f"{layer}_{label}_fill")
    cell.shapes(fill_layer).insert(kdb.Box(0, 0, side, side))
    patterns.append((cell.cell_index(), side + space))

drawn_area = 0
covered_area = 0
for x in range(die.left, die.right, tile):
    for y in range(die.bottom, die.top, tile):
        box = kdb.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
        near = box.enlarged(margin, margin)
        drawn = shapes(number, 0, near) + shapes(number, 2, near)
        keepout = drawn.sized(metal_space) + shapes(number, 22, near).sized(metal_space) + \
            shapes(number, 23, near) + shapes(number, 24, near) + shapes(160, 0, near)
        trans = shapes(26, 0, near)
        keepout += trans + trans.sized(small)

        # Parts too narrow for the smallest square are dropped first, which
        # leaves the fill far fewer shapes to try.
        half = small // 2
        free = ((inside & kdb.Region(box)) - keepout).sized(-half).sized(half) & kdb.Region(box)

        # Every square must lie on the drawing grid of 5 nm, but the fill
        # centres its squares in each free part. The free parts are shrunk by
        # one grid step, so that moving each square to the grid below keeps
        # it 0.42 um from the metal.
        free = free.sized(-grid)
        for cell_index, pitch in patterns:
            left = kdb.Region()
            fill_top.fill_region_multi(free, cell_index, kdb.Box(0, 0, pitch, pitch), kdb.Vector(pitch, 0),
                                       kdb.Vector(0, pitch), kdb.Vector(0, 0), left, kdb.Box())
            free = left

        clip = kdb.Region(box) & inside
        tile_drawn = drawn & clip
        tile_fill = kdb.Region(fill_top.begin_shapes_rec_touching(fill_layer, box)) & clip
        drawn_area += tile_drawn.area()
        covered_area += (tile_drawn + tile_fill).merged().area()

# Squares and arrays of squares moved to the drawing grid
for inst in list(fill_top.each_inst()):
    array = inst.cell_inst
    shift = array.trans.disp
    snapped = kdb.Vector(grid * round(shift.x / grid), grid * round(shift.y / grid))
    if snapped != shift:
        array.trans = kdb.Trans(array.trans.rot, array.trans.is_mirror(), snapped)
        inst.cell_inst = array
off_grid = [inst for inst in fill_top.each_inst()
            if inst.cell_inst.trans.disp.x % grid or inst.cell_inst.trans.disp.y % grid
            or inst.cell_inst.a.x % grid or inst.cell_inst.a.y % grid
            or inst.cell_inst.b.x % grid or inst.cell_inst.b.y % grid]
if off_grid:
    raise SystemExit(f"{layer}: {len(off_grid)} fill instances off the {grid} nm grid")

# Coverage inside the seal ring, drawn and with the fill
area = inside.area()
print(f"{layer}: {100.0 * drawn_area / area:.2f}% drawn, {100.0 * covered_area / area:.2f}% with the fill")
fill.write(output)
