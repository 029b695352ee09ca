import klayout.db as db

ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)

# fill tile in um: an Activ square crossed by a GatPoly bar
# GatPoly fill may cross Activ fill with 0.18 um of end cap (GFil.j), which lets one tile carry both
# layers. The tile gives 51% Activ and 50% GatPoly, since the kit asks 35% and 15% of the whole die and
# only the core's margin band and the macro halos are free.
TILE = (5.6, 5.6)
ACTIV_BOX = (0.8, 0.8, 4.8, 4.8)
GATPOLY_BOX = (0.62, 1.0, 4.98, 4.6)

# Cell outlines grown by this much keep the fill clear of every device layer inside a cell
# (AFil.c, AFil.d and GFil.d need at most 1.1 um).
KEEP_OUT = 1.2

# the seal ring's inner edge is kept at this distance
SEAL_MARGIN = 5.0

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# fill area: inside the seal ring, clear of every cell and macro
seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
inside = seal.holes().merged().sized(-um(SEAL_MARGIN))
if inside.is_empty():
    raise RuntimeError("fill_front_end: no seal ring in the top cell")
# Only cells with front-end layers keep the fill out. The seal ring itself is left to its inner edge,
# and via cells hold metal only.
front_end = [layout.layer(*layer) for layer in (ACTIV, (5, 0), (6, 0), (7, 0), (14, 0), (31, 0))]
seal_layer = layout.layer(*EDGE_SEAL)
keeps_out = {}
cells = db.Region()
for instance in top.each_inst():
    index = instance.cell_index
    if index not in keeps_out:
        master = layout.cell(index)
        keeps_out[index] = (master.bbox_per_layer(seal_layer).empty()
                            and any(not master.bbox_per_layer(layer).empty() for layer in front_end))
    if keeps_out[index]:
        cells.insert(instance.bbox())
cells.merge()
area = inside - cells.sized(um(KEEP_OUT))

# tile cell
tile = layout.create_cell("FILL_ACTIV_GATPOLY")
tile.shapes(layout.layer(*ACTIV_FILL)).insert(db.Box(*[um(value) for value in ACTIV_BOX]))
tile.shapes(layout.layer(*GATPOLY_FILL)).insert(db.Box(*[um(value) for value in GATPOLY_BOX]))
footprint = db.Box(0, 0, um(TILE[0]), um(TILE[1]))
top.fill_region(area, tile.cell_index(), footprint, db.Point(0, 0), None, db.Vector(0, 0), None)
print(f"fill area {area.area() * dbu * dbu / 1e6:.3f} mm2")

# densities over the die, for the log
die = top.bbox().to_dtype(dbu)
die_area = die.width() * die.height()
for name, layers in (("Activ", [ACTIV, ACTIV_FILL]), ("GatPoly", [(5, 0), GATPOLY_FILL])):
    region = db.Region()
    for layer in layers:
        region += db.Region(top.begin_shapes_rec(layout.layer(*layer)))
    print(f"{name} density {100 * region.merged().area() * dbu * dbu / die_area:.1f}%")

layout.write(output)
