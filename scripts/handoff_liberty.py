#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance", "rise_capacitance_range", "fall_capacitance_range")
GROUP = re.compile(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


class Unusable(Exception):
    pass


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if not depth:
                return index + 1
    raise Unusable(f"unbalanced group at character {start}")


def groups(text, kind, name=None):
    """(start, end, name) of each group of this kind."""
    named = re.escape(name) if name else '[^)"]*'
    pattern = rf'\b{kind}\s*\(\s*"?({named})"?\s*\)\s*\{{'
    return [(match.start(), group_end(text, match.start()), match.group(1)) for match in re.finditer(pattern, text)]


def pad_capacitance(liberty, cell):
    """The capacitance lines of the pad pin of a kit pad cell."""
    found = groups(liberty, "cell", cell)
    if not found:
        raise Unusable(f"no cell {cell} in the pad Liberty")
    body = liberty[found[0][0]:found[0][1]]
    pins = groups(body, "pin", "pad")
    if not pins:
        raise Unusable(f"{cell} has no pin pad")
    own, depth = [], 0
    for line in body[pins[0][0]:pins[0][1]].splitlines():
        if depth == 1 and re.match(rf"\s*({'|'.join(CAPACITANCES)})\b", line):
            own.append(line.strip())
        depth += line.count("{") - line.count("}")
    return own


def capacitance_of(liberty, cell):
    """The attribute lines, and the capacitance that a timer adds to the load an output drives."""
    lines = pad_capacitance(liberty, cell)
    if lines:
        return lines, 0.0
    if "IOPadOut" not in cell:
        raise Unusable(f"the pad Liberty gives no capacitance at {cell}/pad")
    # The kit characterizes no capacitance at an output pad's pin. The bidirectional cell of the same drive holds
    # the same driver, clamps and diodes at its pad, and the receiver besides, so its figure bounds it from above.
    # It is given as one value, the same for early and late paths, since the load axis is shifted by it.
    both = pad_capacitance(liberty, cell.replace("IOPadOut", "IOPadInOut"))
    plain = [line for line in both if line.startswith("capacitance")]
    if not plain:
        raise Unusable(f"the pad Liberty gives no capacitance at {cell}/pad nor at its bidirectional cell")
    return plain, float(re.search(r":\s*([\d.eE+-]+)", plain[0]).group(1))


def port_of(pads, name):
    """The pad cell of a pin or of the bits of a bus."""
    kinds = {pads[port] for port in pads if port == name or port.startswith(name + "[")}
    if len(kinds) != 1:
        raise Unusable(f"the model's pin {name} meets the pad cells {sorted(kinds) or 'none'}")
    return kinds.pop()


def with_pad_capacitance(text, pads, cells):
    """Each pin and bus carries the capacitance of its pad. A timer adds an output pin's own capacitance to the
    load that it drives, so the load axis of an output's tables moves up by it and each delay stays where it was."""
    stack, lines, filled = [], [], set()
    for line in text.splitlines(True):
        opened = GROUP.match(line)
        attribute = re.match(rf"(\s*)({'|'.join(CAPACITANCES)})\b", line)
        index = re.match(r'(\s*index_1\s*\(\s*")([^"]*)(".*)', line)
        pins = [name for kind, name in stack if kind in ("pin", "bus")]
        if opened:
            stack.append(opened.groups())
        elif line.strip().startswith("}"):
            stack.pop()
        elif attribute and stack and stack[-1][0] in ("pin", "bus"):
            if attribute.group(2) == "capacitance":
                lines += [f"{attribute.group(1)}{value}\n" for value in cells[port_of(pads, stack[-1][1])][0]]
                filled.add(stack[-1][1])
            continue
        elif index and pins and stack[-1][0] not in ("pin", "bus"):
            shift = cells[port_of(pads, pins[-1])][1]
            if shift:
                values = ", ".join(f"{float(value) + shift:.5f}" for value in index.group(2).split(","))
                line = f"{index.group(1)}{values}{index.group(3)}\n"
        lines.append(line)
    named = {name for kind, name in re.findall(r'\b(pin|bus)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)}
    if named - filled:
        raise Unusable(f"pins without a capacitance attribute: {sorted(named - filled)}")
    return "".join(lines)


def measured(outputs, clocks, port, clock, edge, side):
    """Delay and slew tables of an output from the edge of its clock at the clock's pin, one value a load."""
    column = 0 if side == "late" else 2
    launch = {"rise": clocks[clock]["arrival"][column], "fall": clocks[clock]["arrival"][column + 1]}
    # arrival at a falling output: for clk_out the rising edge of clk_sample, for data its own launching edge
    starts = (launch["fall"], launch["rise"]) if edge == "inverted" else (launch[edge], launch[edge])
    rows = outputs[port]
    return {"cell_rise": [row[1][column] - starts[0] for row in rows],
            "cell_fall": [row[1][column + 1] - starts[1] for row in rows],
            "rise_transition": [row[1][column + 4] for row in rows],
            "fall_transition": [row[1][column + 5] for row in rows]}


def clock_out_group(template, axis):
    tables = "".join(f'        {name}({template}) {{\n          index_1("{axis}");\n          values("0");\n        }}\n'
                     for name in TABLES)
    return ('pin("clk_out") {\n      direction : output;\n      capacitance : 0;\n      timing() {\n'
            '        related_pin : "clk_sample";\n        timing_sense : negative_unate;\n'
            f"        timing_type : combinational;\n{tables}      }}\n    }}")


def with_measured_arcs(text, outputs, clocks, side):
    """The output arcs' tables replaced by the measured ones; clock-tree arcs less the board driver's delay."""
    stack, lines, arc, done = [], [], {}, set()
    for line in text.splitlines(True):
        opened = GROUP.match(line)
        related = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        kind = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        index = re.match(r'\s*index_1\s*\(\s*"([^"]*)"', line)
        values = re.match(r'(\s*values\s*\(\s*")([^"]*)(".*)', line)
        if opened:
            stack.append(opened.groups())
            if opened.group(1) == "timing":
                arc = {"pin": next(name for group, name in reversed(stack) if group in ("pin", "bus"))}
                arc["clock"] = arc["pin"]
        elif line.strip().startswith("}"):
            stack.pop()
        elif related:
            arc["clock"] = related.group(1)
        elif kind:
            arc["kind"] = kind.group(1)
        elif index and len(stack) > 1 and stack[-2][0] == "timing" and arc["pin"] in outputs:
            loads = [float(value) for value in index.group(1).split(",")]
            if loads != [row[0] for row in outputs[arc["pin"]]]:
                raise Unusable(f"{arc['pin']} was measured at other loads than its table's {index.group(1)}")
        elif values and len(stack) > 1 and stack[-2][0] == "timing":
            table = stack[-1][0]
            edge = {"rising_edge": "rise", "falling_edge": "fall", "combinational": "inverted"}.get(arc.get("kind"))
            if arc["pin"] in outputs and table in TABLES:
                if not edge or arc["clock"] not in clocks:
                    raise Unusable(f"{arc['pin']} has a {arc.get('kind')} arc from {arc['clock']}, no clocked one")
                series = measured(outputs, clocks, arc["pin"], arc["clock"], edge, side)[table]
                line = f"{values.group(1)}{','.join(f'{value:.5f}' for value in series)}{values.group(3)}\n"
                done.add(arc["pin"])
            elif arc.get("kind") in ("min_clock_tree_path", "max_clock_tree_path") and table in ("cell_rise", "cell_fall"):
                early = arc["kind"].startswith("min")
                driver = clocks[arc["clock"]]["arrival"][2 * early + (table == "cell_fall")] \
                    - clocks[arc["clock"]]["rise" if table == "cell_rise" else "fall"]
                shifted = ",".join(f"{float(value) - driver:.5f}" for value in values.group(2).split(","))
                line = f"{values.group(1)}{shifted}{values.group(3)}\n"
        lines.append(line)
    if set(outputs) - done:
        raise Unusable(f"outputs without a clocked arc in the model: {sorted(set(outputs) - done)}")
    return "".join(lines)


def supply_pins(text, supplies, liberty):
    """Supply ports, which the model writer gives as plain inputs, as pg_pins at the corner's voltages."""
    voltages = dict(re.findall(r"^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([\d.eE+-]+)\s*\)", liberty, re.M))
    maps = []
    for name, kind in sorted(supplies.items()):
        found = groups(text, "pin", name)
        if len(found) != 1 or name.lower() not in voltages:
            raise Unusable(f"the supply {name} is {len(found)} pins of the model, and the pad Liberty maps no {name.lower()}")
        start, end, _ = found[0]
        kind = "primary_power" if kind == "POWER" else "primary_ground"
        text = text[:start] + f'pg_pin("{name}") {{\n      voltage_name : {name};\n      pg_type : {kind};\n    }}' + text[end:]
        maps.append(f"  voltage_map ({name}, {voltages[name.lower()]});\n")
    unit = re.search(r"^\s*voltage_unit\b.*\n", text, re.M)
    if not unit:
        raise Unusable("the model gives no voltage_unit")
    return text[:unit.end()] + "".join(maps) + text[unit.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="write_timing_model's model")
    parser.add_argument("--facts", required=True, help="pads, clock pins and output delays from the model session")
    parser.add_argument("--pads", required=True, help="the kit's pad Liberty of the corner")
    parser.add_argument("--out", required=True, help="the late model")
    parser.add_argument("--out-early", required=True, help="the early model")
    args = parser.parse_args()

    try:
        raw = Path(args.raw).read_text()
        liberty = Path(args.pads).read_text()
        pads, supplies, clocks, outputs = {}, {}, {}, {}
        for line in Path(args.facts).read_text().splitlines():
            words = line.split()
            if words[:1] == ["PAD"] and len(words) == 3:
                pads[words[1]] = words[2]
            elif words[:1] == ["SUPPLY"] and len(words) == 3:
                supplies[words[1]] = words[2]
            elif words[:1] == ["CLOCK_PIN"] and len(words) == 8:
                clocks[words[1]] = {"rise": float(words[2]), "fall": float(words[3]),
                                    "arrival": [float(word) for word in words[4:]]}
            elif words[:1] == ["OUTPUT"] and len(words) == 11:
                outputs.setdefault(words[1], []).append((float(words[2]), [float(word) for word in words[3:]]))
            else:
                raise Unusable(f"unparsed line in {args.facts}: {line}")
        if "clk_sample" not in clocks or "clk_out" not in outputs:
            raise Unusable("clk_sample's pin or clk_out was not measured")
        cells = {cell: capacitance_of(liberty, cell) for cell in set(pads.values())}

        # clk_out from clk_sample, in the out_valid arc's load template
        valid = groups(raw, "pin", "out_valid")
        shape = valid and re.search(r'cell_rise\((\w+)\)\s*\{\s*index_1\("([^"]+)"\)', raw[valid[0][0]:valid[0][1]])
        old = groups(raw, "pin", "clk_out")
        if not shape or len(old) != 1:
            raise Unusable("the model has no out_valid table, or not one pin clk_out")
        raw = raw[:old[0][0]] + clock_out_group(*shape.groups()) + raw[old[0][1]:]
        text = supply_pins(raw, supplies, liberty)

        for side, path in (("late", args.out), ("early", args.out_early)):
            model = with_pad_capacitance(with_measured_arcs(text, outputs, clocks, side), pads, cells)
            if side == "early":
                name = re.search(r"^library\s*\(\s*(\w+)\s*\)", model, re.M).group(1)
                model = re.sub(r"^library\s*\(\s*\w+\s*\)", f"library ({name}_early)", model, count=1, flags=re.M)
            Path(path).write_text(model)
    except (Unusable, OSError, ValueError, KeyError, AttributeError) as error:
        print(f"handoff-liberty: {error}")
        sys.exit(1)

    print(f"handoff-liberty: {args.out} and {Path(args.out_early).name} written, {len(pads)} pad pins, "
          f"{len(supplies)} supply pins, {len(outputs)} outputs measured at {len(outputs['clk_out'])} loads")


main()
