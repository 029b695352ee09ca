"""Gives unchanged nets that the ECO's router passes touched their released wires back.

Run under OpenROAD's Python:
  openroad -no_init -exit -python eco/restore_wires.py RELEASE.odb ECO.odb OUT.odb REPORT

A net is given its released wires back when its pins are those of the release and its geometry differs, and
when no shape of its released wires comes within CLEAR of a new shape (one that the release's wires of the same
net did not have) of a net that keeps the ECO's wires (a new net, a net whose pins changed, or a touched net that
is not given back), or of a cell that the release does not hold; the test is repeated until no more nets are
kept. The wires are copied path by path (eco/wire_diff.py's
geometry digest of each copy must equal the release's). Writes OUT.odb and one line a net to REPORT:
"restored NAME" or "kept NAME reason". Exits 1 when it cannot finish.
"""
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
CLEAR = 600  # database units (0.6 um): beyond any spacing rule of the kit, the non-default rule's included
GRID = 20000


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def shapes(wire):
    """(layer name, box) of each wire and via shape; a via counts on each of its layers"""
    out = []
    if wire is None:
        return out
    path_iter = odb.dbWirePathItr()
    path_iter.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_iter.getNextPath(path):
        while path_iter.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                for box in via.getBoxes():
                    out.append((box.getTechLayer().getName(), box.xMin() + shape.xMin() - via.getBBox().xMin(),
                                box.yMin() + shape.yMin() - via.getBBox().yMin(),
                                box.xMax() + shape.xMin() - via.getBBox().xMin(),
                                box.yMax() + shape.yMin() - via.getBBox().yMin()))
            else:
                out.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return out


class Grid:
    def __init__(self):
        self.cells = {}

    def add(self, layer, box, owner):
        x0, y0, x1, y1 = box
        for gx in range((x0 - CLEAR) // GRID, (x1 + CLEAR) // GRID + 1):
            for gy in range((y0 - CLEAR) // GRID, (y1 + CLEAR) // GRID + 1):
                self.cells.setdefault((layer, gx, gy), []).append((box, owner))

    def near(self, layer, box):
        x0, y0, x1, y1 = box
        owners = set()
        for gx in range(x0 // GRID, x1 // GRID + 1):
            for gy in range(y0 // GRID, y1 // GRID + 1):
                for (a0, b0, a1, b1), owner in self.cells.get((layer, gx, gy), ()):
                    if a0 - CLEAR < x1 and x0 < a1 + CLEAR and b0 - CLEAR < y1 and y0 < b1 + CLEAR:
                        owners.add(owner)
        return owners


def pins(net):
    names = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
    return names + sorted(bterm.getName() for bterm in net.getBTerms())


def copy_wire(source, target_net, target_block):
    """Decode the source wire and encode it into a new wire of target_net."""
    tech = target_block.getDb().getTech()
    if target_net.getWire() is not None:
        odb.dbWire.destroy(target_net.getWire())
    wire = odb.dbWire.create(target_net)
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    point = (0, 0)
    code = decoder.next()

    def rule_after():
        if decoder.peek() == odb.dbWireDecoder.RULE:
            decoder.next()
            rule = decoder.getRule()
            name = rule.getNonDefaultRule().getName()
            ndr = target_block.findNonDefaultRule(name) or tech.findNonDefaultRule(name)
            return ndr.getLayerRule(tech.findLayer(rule.getLayer().getName()))
        return None

    while code != odb.dbWireDecoder.END_DECODE:
        if code == odb.dbWireDecoder.PATH:
            layer = tech.findLayer(decoder.getLayer().getName())
            kind = decoder.getWireType()
            rule = rule_after()
            if rule is None:
                encoder.newPath(layer, kind)
            else:
                encoder.newPath(layer, kind, rule)
        elif code in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            junction = junctions[decoder.getJunctionValue()]
            kind = decoder.getWireType()
            layer = tech.findLayer(decoder.getLayer().getName())
            rule = rule_after()
            if code == odb.dbWireDecoder.JUNCTION:
                encoder.newPath(junction, kind) if rule is None else encoder.newPath(junction, kind, rule)
            elif code == odb.dbWireDecoder.SHORT:
                encoder.newPathShort(junction, layer, kind) if rule is None else \
                    encoder.newPathShort(junction, layer, kind, rule)
            else:
                encoder.newPathVirtualWire(junction, layer, kind) if rule is None else \
                    encoder.newPathVirtualWire(junction, layer, kind, rule)
        elif code == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            point = (x, y)
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif code == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            point = (x, y)
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif code == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif code == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(target_block.findVia(decoder.getVia().getName()))
        elif code == odb.dbWireDecoder.RECT:
            # the decoder returns a patch's offsets through references that Python cannot pass: the patch is
            # read as a shape of the wire and taken relative to the last point
            patch = odb.dbShape()
            source.getShape(decoder.getJunctionId(), patch)
            encoder.addRect(patch.xMin() - point[0], patch.yMin() - point[1], patch.xMax() - point[0],
                            patch.yMax() - point[1])
        elif code == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            inst = target_block.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif code == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        elif code == odb.dbWireDecoder.RULE:
            pass
        else:
            raise RuntimeError(f"opcode {code} not handled")
        code = decoder.next()
    encoder.end()


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    import wire_diff
    _, release = load(argv[0])
    _, eco = load(argv[1])
    release_cells = {inst.getName() for inst in release.getInsts()}
    candidates = {}
    blockers = {}
    for net in eco.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        old = release.findNet(net.getName())
        if old is None or pins(old) != pins(net):
            blockers[net.getName()] = "changed"
            continue
        if wire_diff.wire_digests(old.getWire())[1] != wire_diff.wire_digests(net.getWire())[1]:
            candidates[net.getName()] = old
    grid = Grid()

    def block(name):
        """the shapes of a net that keeps the ECO's wires, but those that the release's wires of the same net
        already had (they stood beside the released wires of every other net)"""
        old = release.findNet(name)
        before = set(shapes(old.getWire())) if old is not None else set()
        for layer, *box in shapes(eco.findNet(name).getWire()):
            if (layer, *box) not in before:
                grid.add(layer, tuple(box), name)

    for name in blockers:
        block(name)
    for inst in eco.getInsts():
        if inst.getName() not in release_cells:
            box = inst.getBBox()
            for layer in ("Metal1", "Metal2"):
                grid.add(layer, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "cell " + inst.getName())
    kept = {}
    changed = True
    while changed:
        changed = False
        for name, old in candidates.items():
            if name in kept:
                continue
            near = set()
            for layer, *box in shapes(old.getWire()):
                near |= grid.near(layer, tuple(box)) - {name}
            if near:
                kept[name] = "its released wires lie near new shapes of " + " ".join(sorted(near)[:3])
                block(name)
                changed = True
    lines = []
    for name, old in sorted(candidates.items()):
        if name in kept:
            lines.append(f"kept {name} {kept[name]}")
            continue
        net = eco.findNet(name)
        copy_wire(old.getWire(), net, eco)
        if wire_diff.wire_digests(net.getWire())[1] != wire_diff.wire_digests(old.getWire())[1]:
            raise RuntimeError(f"the copy of {name} differs from the release's wires")
        lines.append(f"restored {name}")
    odb.write_db(eco.getDb(), argv[2])
    with open(argv[3], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"restore_wires: {len(candidates) - len(kept)} nets given their released wires back, {len(kept)} kept")
    print("RESTORE_WIRES_DONE")


if __name__ == "__main__":
    main(sys.argv[1:])
