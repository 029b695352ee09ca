#!/usr/bin/env python3
import argparse
import csv
import json
import struct
import sys
import zlib
from pathlib import Path

RAILS = ("VDD", "VSS")
SUPPLY_PADS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
CLUSTER_UM = 100.0

# blue, cyan, green, yellow, red from no drop to the rail's worst
COLOURS = [(30, 40, 160), (0, 170, 220), (40, 190, 60), (240, 220, 40), (220, 30, 30)]
EMPTY = (232, 232, 232)
OUTSIDE = (255, 255, 255)

# 3 x 5 glyphs, one string of three bits per row
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"], " ": ["000", "000", "000", "000", "000"],
    "V": ["101", "101", "101", "101", "010"], "D": ["110", "101", "101", "101", "110"],
    "S": ["111", "100", "111", "001", "111"], "m": ["000", "000", "111", "111", "101"],
}


class CannotRun(Exception):
    pass


def read_rail(path, rail, volts):
    """Nodes of one rail as (x, y, drop in mV, instance)."""
    nodes = []
    try:
        with open(path, newline="") as file:
            reader = csv.reader(file)
            header = next(reader, None)
            if not header or [name.strip() for name in header[3:6]] != ["X location", "Y location", "Voltage"]:
                raise CannotRun(f"unexpected header in {path}: {header}")
            for number, row in enumerate(reader, 2):
                try:
                    voltage = float(row[5])
                    drop = volts - voltage if rail == "VDD" else voltage
                    nodes.append((float(row[3]), float(row[4]), drop * 1e3, row[0]))
                except (IndexError, ValueError):
                    raise CannotRun(f"unparsed line {number} of {path}: {row}")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if not nodes:
        raise CannotRun(f"no nodes in {path}")
    return nodes


def trellis_regions(floorplan):
    """The V band under the north survivor row, and the H region east of the west survivor pair."""
    core = floorplan["core"]
    macros = floorplan["macros"]
    north = [m for m in macros if m["role"].startswith("survivor_v")]
    west = [m for m in macros if m["role"].startswith("survivor_h")]
    stacks = [m for m in macros if m["edge"] in ("west", "east") and m["y"] > core[1] + 1.0
              and (abs(m["x"] - core[0]) < 0.01 or abs(m["x"] + m["width"] - core[2]) < 0.01)]
    east = [m for m in stacks if m["edge"] == "east"]
    if not north or not west or not east:
        raise CannotRun("the floorplan lacks the north survivor row, the west survivor pair or the east stack")
    band = [core[0], max(m["y"] + m["height"] for m in stacks), core[2], min(m["y"] for m in north)]
    west_edge = max(m["x"] + m["width"] for m in west)
    region = [west_edge, min(m["y"] for m in west), (west_edge + min(m["x"] for m in east)) / 2,
              max(m["y"] + m["height"] for m in west)]
    return {"V trellis band": band, "H trellis region": region}


def densest_cluster(cells):
    """The 100 um window, on a 50 um step, holding the most clock buffers and inverters."""
    step = CLUSTER_UM / 2
    counts = {}
    for _, _, x, y in cells:
        column, row = int(x // step), int(y // step)
        for left in (column - 1, column):
            for bottom in (row - 1, row):
                counts[left, bottom] = counts.get((left, bottom), 0) + 1
    if not counts:
        raise CannotRun("the layout has no clock buffers")
    (left, bottom), count = max(sorted(counts.items()), key=lambda item: item[1])
    return [left * step, bottom * step, left * step + CLUSTER_UM, bottom * step + CLUSTER_UM], count


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def worst(nodes, box=None):
    chosen = [node for node in nodes if box is None or inside(box, node[0], node[1])]
    return max(chosen, key=lambda node: node[2]) if chosen else None


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    index = min(int(fraction), len(COLOURS) - 2)
    part = fraction - index
    return tuple(round(a + (b - a) * part) for a, b in zip(COLOURS[index], COLOURS[index + 1]))


class Image:
    def __init__(self, width, height, fill):
        self.width, self.height = width, height
        self.rows = [[fill] * width for _ in range(height)]

    def put(self, x, y, value, blend=1.0):
        if 0 <= x < self.width and 0 <= y < self.height:
            if blend < 1.0:
                old = self.rows[y][x]
                value = tuple(round(o + (n - o) * blend) for o, n in zip(old, value))
            self.rows[y][x] = value

    def rectangle(self, x0, y0, x1, y1, value, filled=False, dash=0, blend=1.0):
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                edge = x in (x0, x1) or y in (y0, y1)
                if (filled or edge) and (not dash or ((x + y) // dash) % 2 == 0):
                    self.put(x, y, value, blend)

    def text(self, x, y, words, value, size=2):
        for character in words:
            for row, bits in enumerate(GLYPHS[character]):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.rectangle(x + column * size, y + row * size, x + column * size + size - 1,
                                       y + row * size + size - 1, value, filled=True)
            x += 4 * size

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in self.rows)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(rail, nodes, layout, boxes, place, path, um_per_pixel):
    die = layout["die"]
    core = layout["core"]
    margin, legend = 24, 70
    size = int((die[2] - die[0]) / um_per_pixel) + 1
    image = Image(size + legend, size + margin, OUTSIDE)

    def pixel(x, y):
        return int((x - die[0]) / um_per_pixel), margin + size - 1 - int((y - die[1]) / um_per_pixel)

    def frame(box, value, **options):
        x0, y1 = pixel(box[0], box[1])
        x1, y0 = pixel(box[2], box[3])
        image.rectangle(x0, y0, x1, y1, value, **options)

    # drop map: the worst node in each pixel
    frame(core, EMPTY, filled=True)
    top = max(node[2] for node in nodes) or 1.0
    cells = {}
    for x, y, drop, _ in nodes:
        key = pixel(x, y)
        cells[key] = max(cells.get(key, -1e9), drop)
    # Rows are 3.78 um apart, so pixels between two rows take the worst of their neighbours.
    blocked = set()
    for macro in layout["macros"]:
        x0, y1 = pixel(macro["bbox"][0], macro["bbox"][1])
        x1, y0 = pixel(macro["bbox"][2], macro["bbox"][3])
        blocked.update((x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1))
    filled = dict(cells)
    for (x, y), drop in cells.items():
        for near in ((x, y - 1), (x, y + 1), (x - 1, y), (x + 1, y)):
            if near not in cells and near not in blocked:
                filled[near] = max(filled.get(near, -1e9), drop)
    for (x, y), drop in filled.items():
        image.put(x, y, colour(drop / top))

    # straps and ring of this rail, SRAM outlines, pads
    for net, _, box in layout["straps"]:
        if net == rail:
            frame(box, (40, 40, 40), filled=True, blend=0.3)
    for macro in layout["macros"]:
        frame(macro["bbox"], (0, 0, 0))
    for pad in layout["pads"]:
        own = pad["master"] == SUPPLY_PADS[rail]
        frame(pad["bbox"], (0, 0, 0) if own else (140, 140, 140), filled=own)

    # trellis regions and the clock cluster dashed, the worst node crossed
    for name, box in boxes.items():
        frame(box, (200, 0, 200) if name == "clock cluster" else (0, 0, 0), dash=3)
    x, y = pixel(place[0], place[1])
    for offset in range(-9, 10):
        for width in (-2, -1, 0, 1, 2):
            image.put(x + offset, y + width, (255, 255, 255))
            image.put(x + width, y + offset, (255, 255, 255))
    for offset in range(-8, 9):
        for width in (0, 1):
            image.put(x + offset, y + width, (200, 0, 200))
            image.put(x + width, y + offset, (200, 0, 200))

    # title and scale in mV
    image.text(4, 5, rail, (0, 0, 0))
    bar_x, bar_top, bar_bottom = size + 12, margin + 20, margin + size - 20
    for row in range(bar_top, bar_bottom + 1):
        shade = colour((bar_bottom - row) / (bar_bottom - bar_top))
        for column in range(bar_x, bar_x + 14):
            image.put(column, row, shade)
    image.text(bar_x - 6, bar_top - 14, f"{top:.2f}", (0, 0, 0))
    image.text(bar_x - 6, bar_bottom + 6, "0.00", (0, 0, 0))
    image.text(bar_x, bar_bottom + 20, "mV", (0, 0, 0))
    image.write_png(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv of each rail")
    parser.add_argument("--layout", required=True, help="JSON of macros, pads, straps and clock cells")
    parser.add_argument("--floorplan", required=True, help="floorplan JSON with the macro roles")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--scale", type=float, default=1.25, help="power factor for the scaled drop")
    parser.add_argument("--um-per-pixel", type=float, default=5.0)
    parser.add_argument("--out", required=True, help="folder for the pictures and the summary")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        try:
            layout = json.loads(Path(args.layout).read_text())
            floorplan = json.loads(Path(args.floorplan).read_text())
        except (OSError, ValueError) as error:
            raise CannotRun(f"cannot read the layout or floorplan JSON: {error}")
        regions = trellis_regions(floorplan)
        cluster, count = densest_cluster(layout["clock_cells"])
        rails = {rail: read_rail(Path(args.ir) / f"{rail}.voltage.csv", rail, args.volts) for rail in RAILS}
    except CannotRun as error:
        print(f"FAIL ir-map: {error}")
        sys.exit(1)

    # The grid is linear and its feed voltages fixed, so every node's drop scales with the load currents.
    lines = [f"static drop at the virus power and at {args.scale:g} times it (linear scaling), supply {args.volts:g} V",
             f"{'region':<22} {'rail':<4} {'mV':>7} {'%':>6} {'mV x' + format(args.scale, 'g'):>9} {'%':>6}  worst node",
             ]
    boxes = dict(regions)
    boxes["clock cluster"] = cluster
    for name, box in [("die", None)] + list(boxes.items()):
        for rail in RAILS:
            node = worst(rails[rail], box)
            if node is None:
                lines.append(f"{name:<22} {rail:<4} no node")
                continue
            x, y, drop, instance = node
            lines.append(f"{name:<22} {rail:<4} {drop:7.2f} {100 * drop / 1e3 / args.volts:6.3f} "
                         f"{drop * args.scale:9.2f} {100 * drop * args.scale / 1e3 / args.volts:6.3f}  "
                         f"{instance} ({x:.1f}, {y:.1f})")
    lines.append("")
    for name, box in regions.items():
        lines.append(f"{name}: x {box[0]:.1f} to {box[2]:.1f} um, y {box[1]:.1f} to {box[3]:.1f} um")
    lines.append(f"clock cluster: {count} clock buffers and inverters in the {CLUSTER_UM:g} um window "
                 f"x {cluster[0]:.0f} to {cluster[2]:.0f} um, y {cluster[1]:.0f} to {cluster[3]:.0f} um "
                 f"(of {len(layout['clock_cells'])} in the chip)")

    for rail in RAILS:
        place = worst(rails[rail])
        draw(rail, rails[rail], layout, boxes, place, out / f"ir_{rail}.png", args.um_per_pixel)
        lines.append(f"map: {out / ('ir_' + rail + '.png')}")
    text = "\n".join(lines) + "\n"
    (out / "ir_summary.txt").write_text(text)
    print(text, end="")


main()
