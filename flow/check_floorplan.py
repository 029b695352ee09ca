#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan  # noqa: E402

ALLOWED_ORIENTATIONS = {"R0", "MX", "MY", "R180"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# The derivation reproduces the cut rows and the tie cells exactly, so the tolerance only covers buffers
# that the floorplan keeps and a changed netlist, about 2% of the cell area.
UTILIZATION_TOLERANCE = 0.01

# Nets with pins on both sides of a macro go round it, since no signal layer crosses an SRAM from north to
# south. Clock and other wide nets are split by the tree and the repair, so only the rest count.
CROSSING_FANOUT = 32
CROSSING_DETOUR_UM = 100.0
# The goal is none. The limit is the count of the latest release's placement (run r29), so that it cannot grow
# while the rest stays open.
CROSSING_LIMIT = 132


def dump(floorplan_odb, placed_odb, out):
    import odb

    def load(path):
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        return database.getChip().getBlock()

    def box(rect, dbu):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    def cell_area(block):
        dbu = block.getDbUnitsPerMicron()
        area = 0.0
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isCore() and not master.isFiller():
                area += master.getWidth() * master.getHeight() / dbu / dbu
        return area

    def row_area(block):
        dbu = block.getDbUnitsPerMicron()
        return sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows()) / dbu / dbu

    planned = load(floorplan_odb)
    block = load(placed_odb)
    dbu = block.getDbUnitsPerMicron()
    layout = {
        "die": box(block.getDieArea(), dbu),
        "core": box(block.getCoreArea(), dbu),
        "manufacturing_grid": block.getTech().getManufacturingGrid() / dbu,
        "floorplan_cell_area_um2": round(cell_area(planned), 1),
        "floorplan_free_area_um2": round(row_area(planned), 1),
        "placed_cell_area_um2": round(cell_area(block), 1),
        "macros": [],
        "pads": [],
        "io_fillers": [],
        "cells_in_halos": [],
    }

    halos = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            bbox = inst.getBBox()
            halo = inst.getHalo()
            margins = [halo.xMin() / dbu, halo.yMin() / dbu, halo.xMax() / dbu, halo.yMax() / dbu] if halo else [0, 0, 0, 0]
            low = high = 0
            for iterm in inst.getITerms():
                if iterm.getMTerm().getSigType() != "SIGNAL":
                    continue
                pin = iterm.getBBox()
                if pin.yMin() - bbox.yMin() < bbox.yMax() - pin.yMax():
                    low += 1
                else:
                    high += 1
            layout["macros"].append({
                "instance": inst.getName(), "master": master.getName(), "orientation": inst.getOrient(),
                "bbox": box(bbox, dbu), "halo": margins, "pins": "south" if low > high else "north",
                "status": inst.getPlacementStatus(),
            })
            halos.append((bbox.xMin() - halo.xMin(), bbox.yMin() - halo.yMin(),
                           bbox.xMax() + halo.xMax(), bbox.yMax() + halo.yMax(), inst.getName()))
        elif master.isPad():
            entry = {"instance": inst.getName(), "master": master.getName(), "bbox": box(inst.getBBox(), dbu)}
            if master.getType() == "PAD_SPACER" or master.getName().startswith("sg13g2_Filler"):
                layout["io_fillers"].append(entry)
            else:
                layout["pads"].append(entry)

    for inst in block.getInsts():
        if not inst.getMaster().isCore():
            continue
        bbox = inst.getBBox()
        for x0, y0, x1, y1, name in halos:
            if bbox.xMax() > x0 and bbox.xMin() < x1 and bbox.yMax() > y0 and bbox.yMin() < y1:
                layout["cells_in_halos"].append([inst.getName(), name])
    layout["crossings"] = macro_crossings(block)
    Path(out).write_text(json.dumps(layout, indent=1) + "\n")


def macro_crossings(block):
    """Nets with pins on both sides of a macro, straight across it, with the detour round its nearer open end."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            bbox = inst.getBBox()
            open_ends = []
            if bbox.xMin() > core.xMin():
                open_ends.append(bbox.xMin() / dbu)
            if bbox.xMax() < core.xMax():
                open_ends.append(bbox.xMax() / dbu)
            macros.append((inst, bbox.xMin() / dbu, bbox.yMin() / dbu, bbox.xMax() / dbu, bbox.yMax() / dbu, open_ends))
    crossings = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        points = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            found, x, y = iterm.getAvgXY()
            if not found:
                box = inst.getBBox()
                x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
            # a macro's own pin stands just outside the face that it lies on
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                y = box.yMin() - 1 if y - box.yMin() < box.yMax() - y else box.yMax() + 1
            points.append((x / dbu, y / dbu))
        if len(points) < 2:
            continue
        for inst, x0, y0, x1, y1, open_ends in macros:
            north = [x for x, y in points if y >= y1 and x0 < x < x1]
            south = [x for x, y in points if y <= y0 and x0 < x < x1]
            if not north or not south:
                continue
            detour = 0.0
            for a in north:
                for b in south:
                    detour = max(detour, min(abs(a - end) + abs(b - end) - abs(a - b) for end in open_ends))
            crossings.append([net.getName(), inst.getName(), round(detour, 1), net.getSigType(), len(points)])
    return crossings


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        if ":" in line:
            key, value = line.split(":", 1)
            settings[key.strip()] = value.strip()
    return settings


def nearest_edge(bbox, area):
    distances = {
        "west": bbox[0] - area[0], "south": bbox[1] - area[1],
        "east": area[2] - bbox[2], "north": area[3] - bbox[3],
    }
    return distances


def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-6


def check_utilization(layout, failures, notes):
    utilization = layout["floorplan_cell_area_um2"] / layout["floorplan_free_area_um2"]
    core = layout["core"]
    width = core[2] - core[0]
    height = core[3] - core[1]
    sizes = {macro["master"]: (macro["bbox"][2] - macro["bbox"][0], macro["bbox"][3] - macro["bbox"][1])
             for macro in layout["macros"] if macro["orientation"] in ("R0", "MX", "MY", "R180")}
    side = min(width, height) - max(floorplan.SITE_WIDTH, floorplan.ROW_HEIGHT)
    macros_set_core = len(sizes) == 4 and not floorplan.arrangement(side, side, sizes, floorplan.HALO)
    target = floorplan.TARGET_UTILIZATION
    notes.append(f"utilization {utilization:.3f} at the floorplan, target {target}")
    frozen = all(abs(a - b) < 1e-3 for a, b in zip((width, height), floorplan.FROZEN_CORE))
    if frozen:
        notes.append("the core is the outline frozen with the RTL, so utilization may fall below the target")
        if utilization > target + UTILIZATION_TOLERANCE:
            failures.append(f"utilization {utilization:.3f} is above {target}")
    elif macros_set_core:
        notes.append("the macro arrangement sets the core, so utilization may fall below the target")
        if utilization > target + UTILIZATION_TOLERANCE:
            failures.append(f"utilization {utilization:.3f} is above {target}")
    elif abs(utilization - target) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {utilization:.3f} is off {target} by more than {UTILIZATION_TOLERANCE}")


def check_macros(layout, failures):
    core = layout["core"]
    grid = layout["manufacturing_grid"]
    halo = floorplan.HALO
    found = []
    for role, pattern, master, edge, orientation in floorplan.MACRO_PLAN:
        matches = [macro for macro in layout["macros"]
                   if macro["master"] == master and re.search(pattern, macro["instance"])]
        if len(matches) != 1:
            failures.append(f"{role}: {len(matches)} instances of {master} match {pattern}")
            continue
        macro = matches[0]
        found.append(macro)
        name = macro["instance"]
        if macro["orientation"] not in ALLOWED_ORIENTATIONS:
            failures.append(f"{name}: orientation {macro['orientation']} is not one of R0, MX, MY, R180")
        elif macro["orientation"] != orientation:
            failures.append(f"{name}: orientation {macro['orientation']}, planned {orientation}")
        distances = nearest_edge(macro["bbox"], core)
        if distances[edge] > min(distances.values()) + 1e-6:
            nearest = min(distances, key=distances.get)
            failures.append(f"{name}: nearest core edge is {nearest}, planned {edge}")
        if min(macro["halo"]) < halo:
            failures.append(f"{name}: halo {min(macro['halo']):g} um, below {halo:g}")
        if not all(on_grid(value, grid) for value in macro["bbox"]):
            failures.append(f"{name}: not on the {grid} um manufacturing grid")
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            failures.append(f"{name}: placement status {macro['status']}")
    for first in found:
        for second in found:
            if first["instance"] >= second["instance"]:
                continue
            a, b = first["bbox"], second["bbox"]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if max(gap_x, gap_y) < 0:
                failures.append(f"{first['instance']} and {second['instance']} overlap")
            elif max(gap_x, gap_y) < halo:
                failures.append(f"{first['instance']} and {second['instance']} are {max(gap_x, gap_y):.2f} um apart,"
                                f" inside a {halo:g} um halo")
    if layout["cells_in_halos"]:
        failures.append(f"{len(layout['cells_in_halos'])} standard cells inside macro halos,"
                        f" first {layout['cells_in_halos'][0]}")


def check_pads(layout, failures):
    die = layout["die"]
    by_name = {pad["instance"]: pad for pad in layout["pads"]}
    for edge, pads in floorplan.pad_rows().items():
        corner, _ = floorplan.PAD_TABLE[edge]
        names = [name for name, _ in pads]
        missing = [name for name in names if name not in by_name]
        if missing:
            failures.append(f"{edge}: pads missing from the layout: {' '.join(missing)}")
            continue
        wrong = [name for name in names
                 if min(nearest_edge(by_name[name]["bbox"], die).items(), key=lambda item: item[1])[0] != edge]
        if wrong:
            failures.append(f"{edge}: pads on another edge: {' '.join(wrong)}")
            continue

        # order from the named corner
        axis = 1 if edge in ("west", "east") else 0
        reverse = corner.startswith("north") if axis == 1 else corner.endswith("east")
        placed = sorted(names, key=lambda name: by_name[name]["bbox"][axis], reverse=reverse)
        if placed != names:
            first = next(index for index, (a, b) in enumerate(zip(placed, names)) if a != b)
            failures.append(f"{edge}: pad {first} from the {corner} corner is {placed[first]}, planned {names[first]}")
            continue

        # a filler on each side of a supply pad that meets another pad
        supply = dict(pads)
        ascending = placed[::-1] if reverse else placed
        for low_name, high_name in zip(ascending, ascending[1:]):
            if not (supply[low_name] or supply[high_name]):
                continue
            low = by_name[low_name]["bbox"][axis + 2]
            high = by_name[high_name]["bbox"][axis]
            across = by_name[low_name]["bbox"]
            filled = sum(max(0.0, min(filler["bbox"][axis + 2], high) - max(filler["bbox"][axis], low))
                         for filler in layout["io_fillers"]
                         if filler["bbox"][1 - axis] < across[3 - axis] and filler["bbox"][3 - axis] > across[1 - axis])
            if high - low < floorplan.SUPPLY_FILLER or filled < high - low - 1e-6:
                failures.append(f"{edge}: no I/O filler between {low_name} and {high_name}")


def long_crossings(crossings):
    wide = [entry for entry in crossings if entry[3] == "CLOCK" or entry[4] > CROSSING_FANOUT]
    return wide, [entry for entry in crossings if entry not in wide and entry[2] > CROSSING_DETOUR_UM]


def check_crossings(layout, failures, notes, start=None):
    crossings = layout.get("crossings")
    if crossings is None:
        failures.append("the layout has no crossing list")
        return
    wide, long = long_crossings(crossings)
    notes.append(f"{len(crossings)} nets cross a macro, {len(wide)} of them clock nets or nets of more than"
                 f" {CROSSING_FANOUT} pins, which the tree and the repair buffer later")
    for net, macro, detour, _, pins in sorted(long, key=lambda entry: -entry[2])[:10]:
        notes.append(f"crossing: {net} ({pins} pins) over {macro}, detour {detour:g} um")
    nets = {entry[0] for entry in long}
    notes.append(f"{len(nets)} nets cross a macro with a detour over {CROSSING_DETOUR_UM:g} um")
    if start is None:
        if len(nets) > CROSSING_LIMIT:
            failures.append(f"{len(nets)} nets cross a macro with a detour over {CROSSING_DETOUR_UM:g} um,"
                            f" more than {CROSSING_LIMIT}")
        return
    # An ECO's layout against its start at the same stage: the count may not grow.
    if start.get("crossings") is None:
        failures.append("the start layout has no crossing list")
        return
    limit = len({entry[0] for entry in long_crossings(start["crossings"])[1]})
    notes.append(f"the start layout has {limit} such nets")
    if len(nets) > limit:
        failures.append(f"{len(nets)} nets cross a macro with a detour over {CROSSING_DETOUR_UM:g} um,"
                        f" more than the start layout's {limit}")


def check_settings(settings, failures):
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if settings.get(key) not in SIGNAL_LAYERS:
            failures.append(f"{key} is {settings.get(key)!r}, outside Metal1 to Metal5")
    if settings.get("MAX_ROUTING_LAYER") != "Metal5":
        failures.append("signals must be allowed up to Metal5 to cross the memories")
    halo = [float(value) for value in settings.get("MACRO_PLACE_HALO", "0").split()]
    if min(halo) < floorplan.HALO:
        failures.append(f"MACRO_PLACE_HALO {settings.get('MACRO_PLACE_HALO')} is below {floorplan.HALO:g}")


def check(layout_path, settings_path, start_path=None):
    layout = json.loads(Path(layout_path).read_text())
    start = json.loads(Path(start_path).read_text()) if start_path else None
    settings = read_settings(settings_path)
    failures = []
    notes = []
    check_utilization(layout, failures, notes)
    check_macros(layout, failures)
    check_pads(layout, failures)
    check_crossings(layout, failures, notes, start)
    check_settings(settings, failures)
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "dump":
        dump(sys.argv[2], sys.argv[3], sys.argv[4])
        return 0
    if len(sys.argv) == 4 and sys.argv[1] == "check":
        return check(sys.argv[2], sys.argv[3])
    if len(sys.argv) == 6 and sys.argv[1] == "check" and sys.argv[4] == "--start":
        return check(sys.argv[2], sys.argv[3], sys.argv[5])
    print("usage: check_floorplan.py dump FLOORPLAN.odb PLACED.odb LAYOUT.json"
          " | check LAYOUT.json SETTINGS.txt [--start START_LAYOUT.json]")
    return 2


if __name__ == "__main__":
    sys.exit(main())
