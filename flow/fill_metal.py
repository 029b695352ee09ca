import time

import klayout.db as db

FILL, NO_FILL, SLIT = 22, 23, 24
TRANS = (26, 0)
NO_MET_FILLER = (160, 0)
PASSIV = (9, 0)
EDGE_SEAL = (39, 0)

# fill squares as (side, pitch) in um, largest first
# The kit's layout rules, section 5.18 Metal(n=1-5):filler, allow sides of 1.0 um (MFil.a1) to 5.0 um (MFil.a2)
# and a fill space of 0.42 um (MFil.b). DENSE leaves 0.45 um between squares, for the layers short of metal in
# the core. OPEN covers at most 49% of a free area, so that Metal4 and Metal5 stay under the 60% global maximum
# (section 5.17, Mn.k) over the empty core.
DENSE = [(5.0, 5.45), (2.0, 2.45), (1.0, 1.45)]
OPEN = [(3.5, 5.0), (2.0, 2.6), (1.0, 1.5)]
FILL_SPACE = 0.45
PASSES = 4

# layer number, space from fill to drawn metal in um, squares
# Every space is above the 0.42 um of MFil.c. The signed-off parasitics come from the routed database without
# the fill, so the space is kept wide where the density rules leave room. Metal2 and Metal3 have the least free
# area in the core and get 0.6 um, which keeps their worst 800 um windows near 30% against the 25% minimum
# (MFil.h).
METALS = {
    "Metal1": (8, 1.0, OPEN),
    "Metal2": (10, 0.6, DENSE),
    "Metal3": (30, 0.6, DENSE),
    "Metal4": (50, 1.5, OPEN),
    "Metal5": (67, 1.5, OPEN),
}

# MFil.d
TRANS_SPACE = 1.0

# distance to the seal ring's inner edge, the pad cells and the passivation openings
SEAL_MARGIN = 5.0
PAD_MARGIN = 3.0

# Pads block every metal. Any other instance blocks its outline on the layers its own cell uses, which keeps
# the SRAM macros, the standard cells and the via stacks free of fill.
PAD_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")

start = time.time()
layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes(layer):
    return db.Region(top.begin_shapes_rec(layout.layer(*layer)))


# fill area before the metals: inside the seal ring, clear of the pads and passivation openings
seal_layer = layout.layer(*EDGE_SEAL)
inside = shapes(EDGE_SEAL).holes().merged().sized(-um(SEAL_MARGIN))
if inside.is_empty():
    raise RuntimeError("fill_metal: no seal ring in the top cell")

pads = db.Region()
outlines = {name: db.Region() for name in METALS}
uses = {}
for instance in top.each_inst():
    index = instance.cell_index
    if index not in uses:
        master = layout.cell(index)
        if not master.bbox_per_layer(seal_layer).empty():
            uses[index] = None
        elif master.name.startswith(PAD_CELLS):
            uses[index] = "pad"
        else:
            uses[index] = [name for name, (number, _, _) in METALS.items()
                           if not master.bbox_per_layer(layout.layer(number, 0)).empty()]
    if uses[index] == "pad":
        pads.insert(instance.bbox())
    elif uses[index]:
        for name in uses[index]:
            outlines[name].insert(instance.bbox())

openings = shapes(PASSIV) & inside
area = inside - (pads + openings).sized(um(PAD_MARGIN))
trans = shapes(TRANS).sized(um(TRANS_SPACE)) + shapes(NO_MET_FILLER)
print(f"base area {area.area() * dbu * dbu / 1e6:.3f} mm2, {time.time() - start:.0f} s")

# fill each metal
die = top.bbox().to_dtype(dbu)
die_area = die.width() * die.height()
for name, (number, space, squares) in METALS.items():
    metal = db.Region(top.shapes(layout.layer(number, 0))) + outlines[name]
    remaining = area - metal.sized(um(space)) - trans - shapes((number, NO_FILL)) - shapes((number, SLIT))

    # A fill pattern with a single origin misses most of the narrow gaps between wires, so each square size
    # is placed in repeated passes with a grid chosen per polygon, and the squares already placed are cut out,
    # grown by the fill space, before every pass.
    cells = set()
    for side, pitch in squares:
        cell = layout.create_cell(f"FILL_{name.upper()}_{round(side * 1000)}")
        cells.add(cell.cell_index())
        square = db.Box(0, 0, um(side), um(side))
        cell.shapes(layout.layer(number, FILL)).insert(square)
        for attempt in range(PASSES):
            remaining -= shapes((number, FILL)).sized(um(FILL_SPACE))
            top.fill_region(remaining, cell.cell_index(), square, db.Vector(um(pitch), 0), db.Vector(0, um(pitch)),
                            None, None, db.Vector(0, 0), None)

    # Neighbouring polygons get grids of their own, which can leave two of their squares closer than MFil.b.
    # Both squares of every such pair are removed, after the fill arrays are split into single instances.
    for instance in [instance for instance in top.each_inst() if instance.cell_index in cells]:
        if instance.is_regular_array():
            instance.explode()
    close = {}
    for pair in shapes((number, FILL)).space_check(um(FILL_SPACE)).each():
        for instance in top.each_touching_inst(pair.bbox()):
            if instance.cell_index in cells:
                close[(instance.cell_index, str(instance.trans))] = instance
    for instance in close.values():
        instance.delete()

    filled = shapes((number, FILL)).area() * dbu * dbu
    print(f"{name} fill {100 * filled / die_area:.1f}% of the die, {len(close)} squares removed, "
          f"{time.time() - start:.0f} s")

layout.write(output)
