# Activ and GatPoly fill in the top cell, clear of every cell
#
# klayout -b -r device_fill.py -rd input=IN.gds -rd metal_fill="FILL.gds ..." -rd reference=MERGED.gds
#   -rd output=OUT.gds
#
# The metal fill files are read into the input's top cell first.
#
# The kit's own Activ and GatPoly fill does not finish on a die of this
# size, and device layers may not lie over any cell of the database, so the
# fill goes only where no cell stands: between the seal ring and the pads,
# between the pads and the core, in the macro halos and in the channels.
# Each tile holds one Activ and one GatPoly square, 1.1 um apart as both
# layers' fill rules ask. The tiles are plain shapes of the top cell.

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

# Metal fill of its own, one file a layer, each with a top cell of this name
for path in metal_fill.split():
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise SystemExit(f"{path} adds a top cell besides {top.name}")

activ_fill = layout.layer(1, 22)
poly_fill = layout.layer(5, 22)

# Keep-outs: the outline of each cell of the database, with the fill rules'
# largest spacing to device shapes. Vias and the metal fill carry no device
# layers, and the seal ring is kept out by its inner edge instead.
merged = kdb.Layout()
merged.read(reference)
database_cells = {cell.name for cell in merged.each_cell()}
outlines = kdb.Region()
seals = []
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("sealring"):
        seals.append(inst)
    elif name in database_cells and not name.upper().startswith("VIA"):
        outlines.insert(inst.bbox())
outlines.merge()
if len(seals) != 1:
    raise SystemExit(f"expected one seal ring in {top.name}, found {len(seals)}")

# Inside of the seal ring: the largest hole of its Metal1 frame
die = top.bbox()
ring = kdb.Region(seals[0].cell.begin_shapes_rec(layout.layer(8, 0))).transformed(seals[0].cplx_trans)
ring.merge()
holes = kdb.Region(die) - ring
inner = max((polygon.dup() for polygon in holes.each()), key=lambda polygon: polygon.area())
seal_clearance = int(10.0 * um)
spacing = int(1.1 * um)
inside = kdb.Region(inner).sized(-seal_clearance)
free = inside - outlines.sized(spacing)

# Tiles: Activ 5.0 x 3.9 um, then GatPoly 3.0 x 3.9 um, on a 10.2 x 5.0 um
# pitch, each where its whole footprint is free
pitch_x = 10200
pitch_y = 5000
box = inside.bbox()
# The footprints touch, so the region must not merge them.
footprints = kdb.Region()
footprints.merged_semantics = False
for y in range(box.bottom, box.top - pitch_y, pitch_y):
    for x in range(box.left, box.right - pitch_x, pitch_x):
        footprints.insert(kdb.Box(x, y, x + pitch_x, y + pitch_y))
tiles = footprints.inside(free)

activ = top.shapes(activ_fill)
poly = top.shapes(poly_fill)
count = 0
for tile in tiles.each():
    corner = tile.bbox().p1.dup()
    activ.insert(kdb.Box(corner.x, corner.y, corner.x + 5000, corner.y + 3900))
    poly.insert(kdb.Box(corner.x + 6100, corner.y, corner.x + 9100, corner.y + 3900))
    count += 1

layout.write(output)
print(f"{count} Activ and GatPoly fill tiles in {top.name}")
