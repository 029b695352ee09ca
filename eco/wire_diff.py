"""Net by net comparison of the wires and vias of two routed databases, for the first ECO's routing.

Run under OpenROAD's Python (openroad -no_init -exit -python eco/wire_diff.py ...):

  dump DB OUT.json         each net's pins and two digests of its wires and vias: of the shapes as the wire
                           lists them (sorted, each as often as listed) and of its geometry (vias once each,
                           each layer's rectangles joined into maximal runs along their tracks)
  touched START.json DB    the nets of DB whose pins or geometry differ from START.json's, one line a net:
                           "NAME new|pins|wires|unrouted"; with --routed FILE (one net name a line), the nets
                           listed there are left out. A net written again with the same geometry (a
                           segment cut in two or listed twice, say) is not touched.
  count START.json DB      the counts of each kind (new, pins, wires, rewritten: same geometry listed
                           otherwise, unrouted), and every net that differs, for the frozen item's
                           nets_rerouted

Supply nets and nets without pins are left out. Exits 1 when a database cannot be read.
"""
import hashlib
import json
import sys

import odb


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"wire_diff: no block in {path}")
    return chip.getBlock()


def merged(rects):
    """Rectangles of one layer as maximal runs: each rectangle taken as a run along its longer side, and runs on
    the same track and of the same width that overlap or touch joined, so that a wire cut into more segments, or
    listed twice, reads the same."""
    runs = {}
    for x0, y0, x1, y1 in rects:
        if x1 - x0 >= y1 - y0:
            runs.setdefault(("h", y0, y1), []).append((x0, x1))
        else:
            runs.setdefault(("v", x0, x1), []).append((y0, y1))
    result = []
    for key, spans in runs.items():
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:]:
            if low <= end:
                end = max(end, high)
            else:
                result.append((*key, start, end))
                start, end = low, high
        result.append((*key, start, end))
    return sorted(result)


def wire_digests(wire):
    """A digest of the wire's shapes as listed (each shape as often as the wire holds it) and one of its
    geometry (each shape once)."""
    if wire is None:
        return "", ""
    shapes = []
    path_iter = odb.dbWirePathItr()
    path_iter.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_iter.getNextPath(path):
        while path_iter.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(f"via {via.getName()} {shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()}")
            else:
                shapes.append(f"{shape.getTechLayer().getName()} {shape.xMin()} {shape.yMin()} {shape.xMax()} "
                              f"{shape.yMax()}")
    layers = {}
    vias = set()
    for shape in shapes:
        words = shape.split()
        if words[0] == "via":
            vias.add(shape)
        else:
            layers.setdefault(words[0], []).append(tuple(int(word) for word in words[1:]))
    geometry = sorted(vias) + [f"{layer} {run}" for layer in sorted(layers) for run in merged(layers[layer])]
    return (hashlib.sha1("\n".join(sorted(shapes)).encode()).hexdigest(),
            hashlib.sha1("\n".join(geometry).encode()).hexdigest())


def nets(path):
    table = {}
    for net in read_block(path).getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        pins = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
        pins += sorted(bterm.getName() for bterm in net.getBTerms())
        if len(pins) < 2:
            continue
        wires, geometry = wire_digests(net.getWire())
        table[net.getName()] = {"pins": pins, "wires": wires, "geometry": geometry,
                                "ndr": net.getNonDefaultRule() is not None}
    return table


def load(path):
    if path.endswith(".json"):
        with open(path) as handle:
            return json.load(handle)
    return nets(path)


def differences(start, after):
    """Each net of after that differs from start, with the kind of difference."""
    result = {}
    for name, figures in after.items():
        if name not in start:
            result[name] = "new"
        elif not figures["wires"] and start[name]["wires"]:
            result[name] = "unrouted"
        elif figures["pins"] != start[name]["pins"]:
            result[name] = "pins"
        elif figures["geometry"] != start[name]["geometry"]:
            result[name] = "wires"
        elif figures["wires"] != start[name]["wires"]:
            result[name] = "rewritten"
    return result


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    command = argv[0]
    if command == "dump":
        with open(argv[2], "w") as handle:
            json.dump(nets(argv[1]), handle)
        print(f"wire_diff: {argv[2]} written")
        return
    start = load(argv[1])
    after = load(argv[2])
    changed = differences(start, after)
    if command == "touched":
        left_out = set()
        if "--routed" in argv:
            with open(argv[argv.index("--routed") + 1]) as handle:
                left_out = {line.strip() for line in handle if line.strip()}
        for name in sorted(changed):
            if name not in left_out and changed[name] != "rewritten":
                print(f"{name} {changed[name]}")
        print("WIRE_DIFF_DONE")
    elif command == "count":
        kinds = {}
        for kind in changed.values():
            kinds[kind] = kinds.get(kind, 0) + 1
        gone = sorted(set(start) - set(after))
        print(f"nets: start {len(start)}, after {len(after)}, gone {len(gone)}")
        for kind in ("new", "pins", "wires", "rewritten", "unrouted"):
            print(f"{kind} {kinds.get(kind, 0)}")
        ndr = sum(1 for name, kind in changed.items() if after[name]["ndr"])
        print(f"differing nets with a non-default rule {ndr}")
        for name in sorted(changed):
            print(f"net {name} {changed[name]}{' ndr' if after[name]['ndr'] else ''}")
        print("WIRE_DIFF_DONE")
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv[1:])
