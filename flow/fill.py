import fnmatch
import sys
import time

import klayout.db as db

TOP = "pktbuf"
FILL_CELL = "pktbuf_fill"
THREADS = 4
TILE = 200.0
BORDER = 6.0
SEAL_MARGIN = 5.0
ROW_HEIGHT = 3.78
FILLER = 22

# BLOCKED CELLS
# No fill goes into the I/O cells, corners and bond pads. The SRAMs are kept clear up to Metal4, which their LEF
# obstructs. Metal5 and the top metals cross them, as the power grid does, because the 800 um windows over the
# SRAM array stay below the Metal5 floor of MFil.h otherwise.
PAD_CELLS = ["sg13g2_IOPad*", "sg13g2_Corner*", "bondpad_*"]
MACRO_CELLS = PAD_CELLS + ["RM_IHPSG13_*"]

# KEEP-OUTS
# Activ and GatPoly filler share one pattern, so the larger distance of AFil.c, c1, d, e and GFil.d, e, f applies.
# Contacts always sit on Activ or GatPoly, and their keep-out would add nothing but run time.
FEOL_KEEPOUT = [(1, 0, 1.15), (5, 0, 1.15), (14, 0, 1.15), (7, 21, 1.15), (28, 0, 1.15), (31, 0, 1.15),
                (32, 0, 1.15), (26, 0, 1.15), (46, 21, 1.55), (1, 23, 0.0), (5, 23, 0.0)]


def metal_keepout(number, distance, trans_distance):
    return [(number, 0, distance), (number, 2, distance), (number, 23, 0.0), (26, 0, trans_distance),
            (160, 0, 0.0)]


# name: (keep-outs, blocked cells, margin around them in um)
AREAS = {
    "feol": (FEOL_KEEPOUT, MACRO_CELLS, 2.0),
    "Metal1": (metal_keepout(8, 0.45, 1.05), MACRO_CELLS, 1.0),
    "Metal2": (metal_keepout(10, 0.45, 1.05), MACRO_CELLS, 1.0),
    "Metal3": (metal_keepout(30, 0.45, 1.05), MACRO_CELLS, 1.0),
    "Metal4": (metal_keepout(50, 0.45, 1.05), MACRO_CELLS, 1.0),
    "Metal5": (metal_keepout(67, 0.45, 1.05), PAD_CELLS, 1.0),
    "TopMetal1": (metal_keepout(126, 3.05, 4.95), PAD_CELLS, 3.5),
    "TopMetal2": (metal_keepout(134, 3.05, 4.95), PAD_CELLS, 3.5),
}

# FILL PATTERNS
# A pattern is a fill cell (layer and box in um from the lower left of its fill box), its fill box and its pitch.
# The second pattern of an area fills what the first one left, at the margin given below.
# Two GatPoly stripes cross each Activ square and stand 0.4 um beyond it (GFil.j asks 0.18). The pitch leaves
# 0.8 um between stripes (GFil.c) and 0.5 um between squares (AFil.b).
PATTERNS = {
    "feol": [
        ([(1, (0.4, 0.0, 4.4, 4.0)), (5, (0.0, 0.4, 4.8, 1.6)), (5, (0.0, 2.4, 4.8, 3.6))], (4.8, 4.0), (5.6, 4.5)),
        ([(1, (0.4, 0.0, 2.0, 1.6)), (5, (0.0, 0.4, 2.4, 1.2))], (2.4, 1.6), (3.2, 2.1)),
    ],
}
# Metal1 fill steps with the rows, because between the rails of the filler cells only a strip 2.44 um high is free.
METAL_PATTERNS = {
    "Metal1": (8, [((4.0, 2.3), (4.6, ROW_HEIGHT)), ((1.2, 2.3), (1.7, ROW_HEIGHT))]),
    "Metal2": (10, [((3.6, 3.6), (4.6, 4.6)), ((1.4, 1.4), (2.0, 2.0))]),
    "Metal3": (30, [((3.6, 3.6), (4.6, 4.6)), ((1.4, 1.4), (2.0, 2.0))]),
    "Metal4": (50, [((3.6, 3.6), (4.6, 4.6)), ((1.4, 1.4), (2.0, 2.0))]),
    "Metal5": (67, [((3.0, 3.0), (4.6, 4.6)), ((1.4, 1.4), (2.2, 2.2))]),
    "TopMetal1": (126, [((6.0, 6.0), (9.6, 9.6))]),
    "TopMetal2": (134, [((6.0, 6.0), (9.6, 9.6))]),
}
for name, (number, sizes) in METAL_PATTERNS.items():
    PATTERNS[name] = [([(number, (0.0, 0.0) + size)], size, step) for size, step in sizes]
FILL_MARGIN = {"feol": 0.8, "TopMetal1": 3.2, "TopMetal2": 3.2}
METAL1_OFFSET = 0.74


def fail(message):
    print(f"fill.py: {message}", file=sys.stderr)
    sys.exit(1)


def um(value):
    return int(round(value / layout.dbu))


def layer(number, datatype):
    return layout.find_layer(number, datatype)


def shapes(number, datatype, skipped, min_depth=0):
    iterator = top.begin_shapes_rec(layer(number, datatype))
    iterator.min_depth = min_depth
    for pattern in skipped:
        iterator.unselect_cells(pattern)
    return iterator


# INPUT
if len(sys.argv) != 3:
    fail("usage: fill.py IN.gds OUT.gds")
source, target = sys.argv[1:]
start = time.time()
layout = db.Layout()
try:
    layout.read(source)
except RuntimeError as error:
    fail(f"cannot read {source}: {error}")
top = layout.cell(TOP)
if top is None:
    fail(f"{source} has no cell {TOP}")
if layout.cell(FILL_CELL) is not None:
    fail(f"{source} already contains {FILL_CELL}")

# SEAL RING
# The fill stays inside the inner edge of the seal ring, whose corners are chamfered.
if layer(39, 0) is None:
    fail(f"{source} has no seal ring (EdgeSeal 39/0)")
inner = db.Region()
for polygon in db.Region(top.begin_shapes_rec(layer(39, 0))).merged().each():
    for hole in range(polygon.holes()):
        inner.insert(db.Polygon(list(polygon.each_point_hole(hole))))
if inner.is_empty():
    fail("the seal ring encloses no area")
inner = inner.sized(-um(SEAL_MARGIN))

# ROWS
outline = layer(189, 4)
if outline is None:
    fail(f"{source} has no cell outlines (189/4)")
row_base = None
for instance in top.each_inst():
    box = instance.bbox(outline)
    if box.height() == um(ROW_HEIGHT):
        row_base = (box.bottom * layout.dbu) % ROW_HEIGHT
        break
if row_base is None:
    fail(f"{source} has no standard cells of {ROW_HEIGHT} um height")

# FREE AREAS
# The free area of each filler layer is computed in tiles and merged afterwards.
processor = db.TilingProcessor()
processor.dbu = layout.dbu
processor.threads = THREADS
processor.tile_size(TILE, TILE)
processor.tile_border(BORDER, BORDER)
processor.frame = top.dbbox()
processor.input("inner", inner)
processor.input("outlines", shapes(189, 4, MACRO_CELLS, min_depth=1))
# The processor holds no reference to its input regions, so they are kept in a list.
inputs = []
free = {}
for name, (keepouts, blocked_cells, margin) in AREAS.items():
    blocks = db.Region()
    for instance in top.each_inst():
        if any(fnmatch.fnmatchcase(instance.cell.name, pattern) for pattern in blocked_cells):
            blocks.insert(instance.bbox())
    inputs.append(blocks.sized(um(margin)))
    processor.input(f"{name}_blocks", inputs[-1])
    expression = f"_tile & inner - {name}_blocks"
    if name == "feol":
        expression += " - outlines"
    for index, (number, datatype, distance) in enumerate(keepouts):
        if layer(number, datatype) is not None:
            processor.input(f"{name}_{index}", shapes(number, datatype, blocked_cells))
            expression += f" - {name}_{index}.sized({um(distance)})"
    free[name] = db.Region()
    processor.output(f"{name}_free", free[name])
    processor.queue(f"_output({name}_free, {expression})")
processor.execute("free areas")
print(f"free areas found in {time.time() - start:.0f} s")

# FILL
fill = layout.create_cell(FILL_CELL)
top.insert(db.CellInstArray(fill.cell_index(), db.Trans()))
for name, patterns in PATTERNS.items():
    region = free[name].merged()
    origin = db.Point(0, um(row_base + METAL1_OFFSET)) if name == "Metal1" else db.Point(0, 0)
    margin = um(FILL_MARGIN.get(name, 0.6))
    for index, (boxes, size, step) in enumerate(patterns):
        cell = layout.create_cell(f"{FILL_CELL}_{name}_{index}")
        for number, (left, bottom, right, top_edge) in boxes:
            cell.shapes(layout.layer(number, FILLER)).insert(db.Box(um(left), um(bottom), um(right), um(top_edge)))
        remaining = db.Region()
        fill.fill_region(region, cell.cell_index(), db.Box(0, 0, um(size[0]), um(size[1])),
                         db.Vector(um(step[0]), 0), db.Vector(0, um(step[1])), origin, remaining,
                         db.Vector(margin, margin), None, db.Box())
        region = remaining
print(f"fill placed in {time.time() - start:.0f} s")

# REPORT
for name, number in [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
                     ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]:
    filler = db.Region(fill.begin_shapes_rec(layout.layer(number, FILLER)))
    print(f"{name:10s} {filler.count():8d} filler shapes {filler.area() * layout.dbu ** 2 / 1e6:7.3f} mm2")

try:
    layout.write(target)
except RuntimeError as error:
    fail(f"cannot write {target}: {error}")
print(f"{target} written in {time.time() - start:.0f} s")
