#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
from pathlib import Path

TARGET_UTILIZATION = 0.53

# pad ring of the platform
BONDPAD_SIZE = 70.0
SEALRING_OFFSET = 70.0
IO_OFFSET = BONDPAD_SIZE + SEALRING_OFFSET
PAD_GRID = 5.0

# A supply pad that abuts another pad breaks contact spacing (Cnt.b) in the kit's deck, and a 5 um filler
# clears it. Every gap is kept a multiple of 5 um, so that it fills without the 1 and 2 um fillers.
SUPPLY_FILLER = 5.0

# core grid
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MANUFACTURING_GRID = 0.005

# Space between the core and the pads' inner edge for the core ring and the pad connections.
RING_CLEARANCE = 30.0

# outline frozen with the RTL: the core that 53% utilization gave for the first macro plan
FROZEN_CORE = (1754.88, 1757.70)
FROZEN_DIE = 2460.0

HALO = 40.0
NORTH_GAP = 60.0
BAND = 60.0

SUPPLIES = {"VDD", "VSS", "IOVDD", "IOVSS"}

# Scan flops replace every flop at the floorplan, before the core is filled, so the core is sized for them.
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def bus(name, msb):
    return [f"{name}[{bit}]" for bit in range(msb, -1, -1)]


# inherited pinout, each edge from the corner named
PAD_TABLE = {
    "west": ("northwest", ["clk_sample", "VDD", "VSS", "h_valid"] + bus("h_i", 7) + bus("h_q", 7) + ["IOVDD", "IOVSS"]),
    "north": ("northwest", ["VDD", "VSS", "v_valid"] + bus("v_i", 7) + bus("v_q", 7) + ["VDD", "VSS"]),
    "east": ("northeast", ["IOVDD", "IOVSS", "clk_out", "out_valid"] + bus("out_data", 15) + ["VDD", "VSS"]),
    "south": ("southwest", ["clk_core", "rst_n", "scan_en", "test_mode", "VDD", "VSS", "IOVDD", "IOVSS",
                            "clk_ring", "ring_shift", "ring_din", "ring_dout", "ring_alert",
                            "IOVDD", "IOVSS", "VDD", "VSS", "IOVDD", "IOVSS"]),
}

# macro plan: role, instance pattern, master, edge, orientation
MACRO_PLAN = [
    ("survivor_v_i", r"u_lane_v[./]u_tcq_i[./]u_survivor_ram[./]u_macro$", "RM_IHPSG13_2P_256x32_c2_bm_bist", "north", "R0"),
    ("survivor_v_q", r"u_lane_v[./]u_tcq_q[./]u_survivor_ram[./]u_macro$", "RM_IHPSG13_2P_256x32_c2_bm_bist", "north", "R0"),
    ("survivor_h_i", r"u_lane_h[./]u_tcq_i[./]u_survivor_ram[./]u_macro$", "RM_IHPSG13_2P_256x32_c2_bm_bist", "west", "MX"),
    ("survivor_h_q", r"u_lane_h[./]u_tcq_q[./]u_survivor_ram[./]u_macro$", "RM_IHPSG13_2P_256x32_c2_bm_bist", "west", "R0"),
    ("input_buffer_v", r"u_lane_v[./]u_input_buffer[./]u_macro$", "RM_IHPSG13_2P_256x16_c2_bm_bist", "east", "MX"),
    ("gain_memory_v", r"u_lane_v[./]u_gain_memory[./]u_macro$", "RM_IHPSG13_1P_512x32_c2_bm_bist", "east", "R0"),
    ("input_buffer_h", r"u_lane_h[./]u_input_buffer[./]u_macro$", "RM_IHPSG13_2P_256x16_c2_bm_bist", "south", "MX"),
    ("gain_memory_h", r"u_lane_h[./]u_gain_memory[./]u_macro$", "RM_IHPSG13_1P_512x32_c2_bm_bist", "south", "MX"),
    ("packer_buffer", r"u_packer[./]u_packer_buffer[./]u_macro$", "RM_IHPSG13_2P_512x32_c2_bm_bist", "east", "MX"),
]

BUFFER_CELL = re.compile(r"^sg13g2_buf_\d+$")
TIE_CELL = re.compile(r"^sg13g2_tie(hi|lo)$")


def snap(value, grid):
    return round(round(value / grid) * grid, 6)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 6)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 6)


def pad_instance(name, edge, supply_index):
    if name in SUPPLIES:
        return f"pad_{name.lower()}_{edge[0]}{supply_index}"
    return "pad_" + name.replace("[", "_").replace("]", "")


def pad_rows():
    rows = {}
    for edge, (corner, names) in PAD_TABLE.items():
        seen = {}
        instances = []
        for name in names:
            index = seen.get(name, 0)
            seen[name] = index + 1
            instances.append((pad_instance(name, edge, index), name in SUPPLIES))
        rows[edge] = instances
    return rows


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for macro, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
    return sizes


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def netlist_instances(path, top):
    """Masters and names of the top module's instances, and the load count of each tie cell."""
    instances = []
    tie_nets = {}
    connections = []
    inside = False
    current = None
    for line in open(path):
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == top
            continue
        if not inside:
            continue
        if line.startswith("endmodule"):
            break
        found = re.match(r"^\s{2}(\w+)\s+(\\\S+|\w+)\s*\($", line.rstrip())
        if found:
            current = found.group(1)
            instances.append((current, found.group(2).lstrip("\\")))
            continue
        pin = re.match(r"^\s+\.(\w+)\((.*)\),?$", line.rstrip())
        if pin and current:
            if TIE_CELL.match(current):
                tie_nets[pin.group(2).strip()] = 0
            else:
                connections.append(pin.group(2))
    for text in connections:
        for net in re.findall(r"[\\\w$.\[\]]+", text):
            if net in tie_nets:
                tie_nets[net] += 1
    return instances, sum(tie_nets.values())


def count_cells(instances, areas, macro_masters, pad_masters):
    counts = {"synth_cells": 0, "logic_cells": 0, "buffers": 0, "ties": 0, "pads": 0, "macros": 0,
              "synth_area_um2": 0.0, "logic_area_um2": 0.0, "buffer_area_um2": 0.0, "tie_area_um2": 0.0}
    for master, _ in instances:
        if master in macro_masters:
            counts["macros"] += 1
            continue
        if master in pad_masters:
            counts["pads"] += 1
            continue
        area = areas[master]
        counts["synth_cells"] += 1
        counts["synth_area_um2"] += area
        if BUFFER_CELL.match(master):
            counts["buffers"] += 1
            counts["buffer_area_um2"] += area
        elif TIE_CELL.match(master):
            counts["ties"] += 1
            counts["tie_area_um2"] += area
        else:
            counts["logic_cells"] += 1
            counts["logic_area_um2"] += area
    for key in list(counts):
        if key.endswith("_um2"):
            counts[key] = round(counts[key], 1)
    return counts


def find_macros(instances):
    found = {}
    for role, pattern, master, edge, orient in MACRO_PLAN:
        matches = [name for cell, name in instances if cell == master and re.search(pattern, name)]
        if len(matches) != 1:
            raise SystemExit(f"floorplan: {role} matches {len(matches)} instances of {master}")
        found[role] = matches[0]
    return found


def arrangement(width, height, sizes, south_start):
    """Macro corners in core coordinates, and the bands left for logic, or None if the macros do not fit."""
    survivor = sizes["RM_IHPSG13_2P_256x32_c2_bm_bist"]
    input_buffer = sizes["RM_IHPSG13_2P_256x16_c2_bm_bist"]
    gain_memory = sizes["RM_IHPSG13_1P_512x32_c2_bm_bist"]
    packer_buffer = sizes["RM_IHPSG13_2P_512x32_c2_bm_bist"]

    # north row, flush with both corners
    if width - 2 * survivor[0] < NORTH_GAP:
        return None
    boxes = {
        "survivor_v_i": (0.0, height - survivor[1]),
        "survivor_v_q": (width - survivor[0], height - survivor[1]),
    }

    # south row, each macro against the last one's halo, and the packer buffer in the southeast corner
    boxes["input_buffer_h"] = (south_start, 0.0)
    boxes["gain_memory_h"] = (south_start + input_buffer[0] + HALO, 0.0)
    boxes["packer_buffer"] = (width - packer_buffer[0], 0.0)
    if boxes["gain_memory_h"][0] + gain_memory[0] + HALO > boxes["packer_buffer"][0]:
        return None

    # Each stacked pair stands back to back, its upper memory facing north and its lower one south, so that
    # no rows lie between them and each memory's logic sits on its pin side. The band under the north row
    # takes the larger share, since the V trellis and the H i trellis both face it.
    west_stack = 2 * survivor[1] + HALO
    east_stack = input_buffer[1] + HALO + gain_memory[1]
    spare = height - survivor[1] - east_stack - packer_buffer[1] - 4 * HALO
    bands = {"trellis": 0.6 * spare, "east": 0.4 * spare}
    stack_top = height - survivor[1] - 2 * HALO - bands["trellis"]
    boxes["survivor_h_i"] = (0.0, stack_top - survivor[1])
    boxes["survivor_h_q"] = (0.0, stack_top - west_stack)
    boxes["input_buffer_v"] = (width - input_buffer[0], stack_top - input_buffer[1])
    boxes["gain_memory_v"] = (width - gain_memory[0], stack_top - east_stack)
    bands["west"] = boxes["survivor_h_q"][1] - 2 * HALO - input_buffer[1]
    if min(bands.values()) < BAND:
        return None
    return boxes, bands


def blocked_area(boxes, sizes, masters, width, height):
    """Area of the rows that macros and their halos take out of the core."""
    rectangles = []
    for role, (x, y) in boxes.items():
        macro_width, macro_height = sizes[masters[role]]
        rectangles.append((
            max(0.0, snap_down(x - HALO, SITE_WIDTH)), max(0.0, snap_down(y - HALO, ROW_HEIGHT)),
            min(width, snap_up(x + macro_width + HALO, SITE_WIDTH)), min(height, snap_up(y + macro_height + HALO, ROW_HEIGHT)),
        ))
    edges = sorted({y for rectangle in rectangles for y in (rectangle[1], rectangle[3])})
    area = 0.0
    for low, high in zip(edges, edges[1:]):
        spans = sorted((r[0], r[2]) for r in rectangles if r[1] <= low and r[3] >= high)
        covered = 0.0
        end = None
        for start, stop in spans:
            if end is None or start > end:
                covered += stop - start
                end = stop
            elif stop > end:
                covered += stop - end
                end = stop
        area += covered * (high - low)
    return area


def ring_lengths(rows, pad_widths, masters):
    lengths = {}
    for edge, pads in rows.items():
        length = sum(pad_widths[masters[name]][0] for name, _ in pads)
        junctions = sum(1 for first, second in zip(pads, pads[1:]) if first[1] or second[1])
        lengths[edge] = (length, junctions)
    return lengths


def pad_locations(rows, pad_widths, masters, die):
    """Lower coordinate of each pad along its row, in die coordinates."""
    start = IO_OFFSET + pad_widths["sg13g2_Corner"][0]
    row_length = die - 2 * start
    locations = {}
    for edge, pads in rows.items():
        corner, _ = PAD_TABLE[edge]
        widths = [pad_widths[masters[name]][0] for name, _ in pads]
        needed = [SUPPLY_FILLER if (a[1] or b[1]) else 0.0 for a, b in zip(pads, pads[1:])]
        spare = row_length - sum(widths) - sum(needed)
        gaps = len(pads) + 1
        even = snap_down(spare / gaps, PAD_GRID)
        leftover = spare - even * gaps
        position = start + even + snap_down(leftover / 2, PAD_GRID)
        placed = []
        for index, (name, supply) in enumerate(pads):
            placed.append((name, position, supply))
            position += widths[index] + even
            if index < len(needed):
                position += needed[index]
        # west and east rows count from the north, so their order runs downwards
        if corner.startswith("north") and edge in ("west", "east"):
            mirrored = []
            for name, low, supply in placed:
                width = pad_widths[masters[name]][0]
                mirrored.append((name, round(die - low - width, 3), supply))
            placed = mirrored
        locations[edge] = placed
    return locations


def derive(args):
    kit_lef = Path(os.environ["PLATFORM_DIR"]) / "lef"
    sram_lef = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    macro_masters = {master for _, _, master, _, _ in MACRO_PLAN}
    sizes = lef_sizes([sram_lef / f"{master}.lef" for master in sorted(macro_masters)])
    pad_sizes = lef_sizes([kit_lef / "sg13g2_io.lef"])
    areas = liberty_areas(args.liberty)

    instances, tie_loads = netlist_instances(args.netlist, "baq_chip")
    by_name = {name: master for master, name in instances}
    pad_masters = {master for master in by_name.values() if master.startswith("sg13g2_IOPad")}
    counts = count_cells(instances, areas, macro_masters, pad_masters)

    # The floorplan gives every tied pin a tie cell of its own, and removes the synthesis buffers.
    tie_area = max(areas["sg13g2_tiehi"], areas["sg13g2_tielo"])
    counts["tie_loads"] = tie_loads
    roles = find_macros(instances)
    role_master = {role: master for role, _, master, _, _ in MACRO_PLAN}

    # pad ring length
    rows = pad_rows()
    for edge, pads in rows.items():
        for name, _ in pads:
            if name not in by_name:
                raise SystemExit(f"floorplan: pad {name} of the {edge} edge is not in the netlist")
    lengths = ring_lengths(rows, pad_sizes, by_name)
    corner = pad_sizes["sg13g2_Corner"][0]
    longest = max(length + junctions * SUPPLY_FILLER for length, junctions in lengths.values())
    die_from_ring = snap_up(2 * (IO_OFFSET + corner) + longest, PAD_GRID)

    # core from utilization, with the macros placed for each candidate side
    scan_area = sum(areas[SCAN_TWINS[master]] - areas[master] for master, _ in instances if master in SCAN_TWINS)
    counts["scan_area_um2"] = round(scan_area, 1)
    cell_area = counts["logic_area_um2"] + tie_loads * tie_area + scan_area
    macro_area = sum(sizes[role_master[role]][0] * sizes[role_master[role]][1] for role in roles)
    side_fit = 1000.0
    while not arrangement(side_fit, side_fit, sizes, HALO):
        side_fit += 1.0
        if side_fit > 4000.0:
            raise SystemExit("floorplan: the macros fit no core below 4 mm")

    # The blocked area does not depend on where the south row starts, once it is a halo from the corner.
    low, high = side_fit, 4000.0
    for _ in range(30):
        middle = (low + high) / 2
        boxes, _ = arrangement(middle, middle, sizes, HALO)
        free = middle * middle - blocked_area(boxes, sizes, role_master, middle, middle)
        if cell_area / free > TARGET_UTILIZATION:
            low = middle
        else:
            high = middle
    side_utilization = high
    core_side = max(side_utilization, side_fit)
    derived_width = snap_up(core_side, SITE_WIDTH)
    derived_height = snap_up(core_side, ROW_HEIGHT)
    die_from_core = snap_up(max(derived_width, derived_height) + 2 * (IO_OFFSET + corner + RING_CLEARANCE), PAD_GRID)

    # The outline was frozen with the RTL, so a later macro plan keeps it as long as the cells still fit.
    core_width, core_height = FROZEN_CORE
    die = FROZEN_DIE
    if derived_width > core_width or derived_height > core_height or max(die_from_ring, die_from_core) > die:
        raise SystemExit(f"floorplan: the design needs a core of {derived_width} x {derived_height} um and a die of"
                         f" {max(die_from_ring, die_from_core)} um, beyond the frozen outline")
    core_x = snap((die - core_width) / 2, SITE_WIDTH)
    core_y = snap((die - core_height) / 2, ROW_HEIGHT)

    # pads
    locations = pad_locations(rows, pad_sizes, by_name, die)

    # macros
    clock_pad = next(low for name, low, _ in locations["south"] if name == "pad_clk_core")
    south_start = max(HALO, clock_pad + pad_sizes[by_name["pad_clk_core"]][0] + HALO - core_x)
    placed = arrangement(core_width, core_height, sizes, south_start)
    if not placed:
        raise SystemExit("floorplan: the macros do not fit the derived core")
    boxes, bands = placed
    blocked = blocked_area(boxes, sizes, role_master, core_width, core_height)
    free_area = core_width * core_height - blocked
    placements = []
    for role, pattern, master, edge, orient in MACRO_PLAN:
        x, y = boxes[role]
        placements.append({
            "role": role, "instance": roles[role], "master": master, "edge": edge, "orientation": orient,
            "x": snap(core_x + x, MANUFACTURING_GRID), "y": snap(core_y + y, MANUFACTURING_GRID),
            "width": sizes[master][0], "height": sizes[master][1],
        })

    return {
        "target_utilization": TARGET_UTILIZATION,
        "counts": counts,
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "blocked_area_um2": round(blocked, 1),
        "halo_um": HALO,
        "core_side_for_utilization_um": round(side_utilization, 1),
        "core_side_for_macros_um": side_fit,
        "derived_core_um": [derived_width, derived_height],
        "die_from_ring_um": die_from_ring,
        "die_from_core_um": die_from_core,
        "ring_rows": {edge: {"pads": len(rows[edge]), "pad_length_um": lengths[edge][0],
                             "supply_junctions": lengths[edge][1]} for edge in rows},
        "die": [0.0, 0.0, die, die],
        "core": [core_x, core_y, round(core_x + core_width, 3), round(core_y + core_height, 3)],
        "free_area_um2": round(free_area, 1),
        "utilization": round(cell_area / free_area, 4),
        "bands_um": {key: round(value, 1) for key, value in bands.items()},
        "south_start_um": round(south_start, 1),
        "pads": {edge: [{"instance": name, "location": low, "supply": supply} for name, low, supply in placed]
                 for edge, placed in locations.items()},
        "macros": placements,
    }


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def write_outputs(plan, out):
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")

    die = " ".join(number(value) for value in plan["die"])
    core = " ".join(number(value) for value in plan["core"])
    (out / "floorplan.mk").write_text(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")

    lines = []
    for edge, pads in plan["pads"].items():
        lines.append(f"set pad_row({edge}) {{")
        for pad in pads:
            lines.append(f"  {{{pad['instance']} {number(pad['location'])}}}")
        lines.append("}")
    (out / "pads.tcl").write_text("\n".join(lines) + "\n")

    lines = []
    for macro in plan["macros"]:
        lines.append(f"place_macro -macro_name {{{macro['instance']}}} -location {{{number(macro['x'])} {number(macro['y'])}}}"
                     f" -orientation {macro['orientation']} -exact")
    (out / "macro_placement.tcl").write_text("\n".join(lines) + "\n")

    counts = plan["counts"]
    summary = [
        f"logic_cells {counts['logic_cells']}",
        f"synth_cells {counts['synth_cells']}",
        f"buffers {counts['buffers']}",
        f"ties {counts['ties']}",
        f"logic_area_um2 {counts['logic_area_um2']}",
        f"synth_area_um2 {counts['synth_area_um2']}",
        f"macros {counts['macros']}",
        f"pads {counts['pads']}",
    ]
    (out / "synth_counts.txt").write_text("\n".join(summary) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    plan = derive(args)
    write_outputs(plan, args.out)
    print(f"floorplan: {plan['cell_area_um2']} um2 of cells, core {plan['core']}, die {number(plan['die'][2])} um,"
          f" utilization {plan['utilization']:.3f}")


if __name__ == "__main__":
    main()
