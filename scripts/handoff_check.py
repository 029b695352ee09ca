#!/usr/bin/env python3
import argparse
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

import kit

CORNERS = ("slow", "typical", "fast")
TOP = "baq_chip"
ANNOTATED_PCT = 95.0

TIMING_TCL = """
define_corners {corners}
{libraries}
read_verilog {netlist}
link_design {top}
read_sdc {sdc}
{spefs}
report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "HANDOFF_CHECK_DONE"
"""

SHIFT_TCL = """
{libraries}
read_verilog {netlist}
link_design {top}
read_sdc {sdc}
puts "CLOCKS [lsort [lmap clock [all_clocks] {{ get_name $clock }}]]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "HANDOFF_CHECK_DONE"
"""

MODELS_TCL = """
{libraries}
foreach library [get_libs *] {{
  set cell [lindex [get_lib_cells [get_name $library]/*] 0]
  puts "MODEL [get_name $library] [get_name $cell] [llength [get_lib_pins [get_name $library]/[get_name $cell]/*]]"
}}
puts "HANDOFF_CHECK_DONE"
"""

LEF_TCL = """
read_lef {tech}
read_lef {lef}
set master [[ord::get_db] findMaster {top}]
if {{$master eq "NULL"}} {{
  puts "LEF no macro {top}"
  exit 1
}}
puts "LEF [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength [$master getMTerms]]"
puts "HANDOFF_CHECK_DONE"
"""

ACTIVITY_TCL = """
{lefs}
{libraries}
read_verilog {netlist}
link_design {top}
read_saif -scope {scope} {saif}
report_activity_annotation
puts "PINS [llength [get_pins -hierarchical * -filter "direction != internal"]] PORTS [llength [get_ports *]]"
puts "HANDOFF_CHECK_DONE"
"""


def session(name, text, work, tool="sta"):
    script = work / f"{name}.tcl"
    script.write_text(f"if {{[catch {{\n{text}\n}} error]}} {{\n  puts \"Error: $error\"\n  exit 1\n}}\n")
    output = kit.openroad(script, work / f"{name}.log", {}, timeout=3600, tool=tool)
    if "HANDOFF_CHECK_DONE" not in output:
        raise kit.CannotRun(f"{tool} did not finish, see {work / (name + '.log')}")
    return output


def reads(paths):
    return "\n".join(f"read_liberty {path}" for path in paths)


def first_delay(model, pin):
    """First cell_rise value of a pin's first arc."""
    text = Path(model).read_text()
    found = re.search(rf'pin\("{re.escape(pin)}"\)\s*\{{.*?cell_rise\(\w+\)\s*\{{.*?values\("([-\d.eE+]+)', text, re.S)
    if not found:
        raise kit.CannotRun(f"{Path(model).name} has no cell_rise arc at {pin}")
    return float(found.group(1))


def check_png(path):
    data = Path(path).read_bytes()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise kit.CannotRun(f"{path} is no PNG")
    width, height = struct.unpack(">II", data[16:24])
    position, compressed = 8, b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunk = data[position + 8:position + 8 + length]
        crc = struct.unpack(">I", data[position + 8 + length:position + 12 + length])[0]
        if zlib.crc32(kind + chunk) != crc:
            raise kit.CannotRun(f"{path}: bad CRC in chunk {kind.decode(errors='replace')}")
        compressed += chunk if kind == b"IDAT" else b""
        position += 12 + length
    if len(zlib.decompress(compressed)) != height * (3 * width + 1):
        raise kit.CannotRun(f"{path}: the image data does not fill {width} x {height} pixels")
    return width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True, help="cell, pad and SRAM LEFs for the netlist")
    parser.add_argument("--die-um", type=float, required=True)
    parser.add_argument("--scope", default="activity_top/bench/dut")
    for corner in CORNERS:
        parser.add_argument(f"--liberty-{corner}", nargs="+", required=True)
        parser.add_argument(f"--spef-{corner}", required=True, help="file name in the hand-off's spef folder")
    args = parser.parse_args()

    handoff = Path(args.handoff).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    libraries = {corner: getattr(args, f"liberty_{corner}") for corner in CORNERS}
    netlist = handoff / f"netlist/{TOP}.v"
    spefs = {corner: handoff / "spef" / getattr(args, f"spef_{corner}") for corner in CORNERS}
    models = {corner: handoff / f"lib/{TOP}_{corner}.lib" for corner in CORNERS}
    results = []

    def check(name, function):
        try:
            results.append((name, True, function()))
        except (kit.CannotRun, OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
            results.append((name, False, str(error)))
        passed, detail = results[-1][1:]
        print(f"{'PASS' if passed else 'FAIL'} handoff-check {name}: {detail}", flush=True)

    def need(*paths):
        for path in paths:
            if not Path(path).is_file() or Path(path).stat().st_size == 0:
                raise kit.CannotRun(f"missing or empty {path}")

    # netlist, func SDC and the SPEF of each corner, with the cell Liberty of that corner
    def timing():
        sdc = handoff / "sdc/func.sdc"
        need(netlist, sdc, *spefs.values())
        output = session("timing_func", TIMING_TCL.format(
            corners=" ".join(CORNERS), top=TOP, netlist=netlist, sdc=sdc,
            libraries="\n".join(f"read_liberty -corner {corner} {path}" for corner in CORNERS
                                for path in libraries[corner]),
            spefs="\n".join(f"read_spef -corner {corner} {spefs[corner]}" for corner in CORNERS)), work)
        annotation = re.findall(r"Found (\d+) unannotated drivers", output)
        worst = re.search(r"^worst slack max (\S+)\s+worst slack min (\S+)", output, re.M)
        if not annotation or not worst:
            raise kit.CannotRun(f"unparsed timing session, see {work / 'timing_func.log'}")
        return (f"func.sdc, {netlist.name} and 3 SPEFs read; unannotated drivers {'/'.join(annotation)} "
                f"(slow/typical/fast); worst setup {worst.group(1)} ns, hold {worst.group(2)} ns")

    def shift():
        sdc = handoff / "sdc/shift.sdc"
        need(netlist, sdc)
        output = session("timing_shift", SHIFT_TCL.format(libraries=reads(libraries["slow"]), netlist=netlist,
                                                          top=TOP, sdc=sdc), work)
        clocks = re.search(r"^CLOCKS (.*)$", output, re.M)
        worst = re.search(r"^worst slack max (\S+)\s+worst slack min (\S+)", output, re.M)
        if not clocks or not worst:
            raise kit.CannotRun(f"unparsed shift session, see {work / 'timing_shift.log'}")
        return (f"shift.sdc read at slow, clocks {clocks.group(1)}, worst setup {worst.group(1)} ns, "
                f"hold {worst.group(2)} ns (wire load only)")

    # the chip's timing models, and their order: a model with another corner's delays fails
    def liberty():
        need(*models.values())
        output = session("models", MODELS_TCL.format(libraries=reads(models.values())), work)
        found = re.findall(r"^MODEL (\S+) (\S+) (\d+)", output, re.M)
        if sorted(name for name, _, _ in found) != sorted(f"{TOP}_{corner}" for corner in CORNERS):
            raise kit.CannotRun(f"the models hold the libraries {[name for name, _, _ in found]}")
        if any(cell != TOP for _, cell, _ in found):
            raise kit.CannotRun(f"a model's cell is not {TOP}: {found}")
        delays = {corner: first_delay(models[corner], "out_data[0]") for corner in CORNERS}
        if not delays["slow"] > delays["typical"] > delays["fast"]:
            raise kit.CannotRun(f"clk_sample to out_data[0] is not slow > typical > fast: {delays}")
        pins = "/".join(count for _, _, count in found)
        return (f"3 models read, {pins} pins; clk_sample to out_data[0] at 2 pF "
                + ", ".join(f"{corner} {delays[corner]:.3f} ns" for corner in CORNERS))

    def lef():
        path = handoff / f"lef/{TOP}.lef"
        need(path)
        output = session("lef", LEF_TCL.format(tech=args.tech_lef, lef=path, top=TOP), work, tool="openroad")
        found = re.search(r"^LEF (\S+) (\S+) (\d+)", output, re.M)
        if not found:
            raise kit.CannotRun(f"unparsed LEF session, see {work / 'lef.log'}")
        width, height, pins = float(found.group(1)), float(found.group(2)), int(found.group(3))
        if abs(width - args.die_um) > 1e-3 or abs(height - args.die_um) > 1e-3:
            raise kit.CannotRun(f"the abstract is {width} x {height} um, the die {args.die_um} um")
        return f"{TOP} {width:g} x {height:g} um, {pins} pins"

    def gds():
        import klayout.db as db
        path = handoff / f"gds/{TOP}.gds"
        need(path)
        layout = db.Layout()
        layout.read(str(path))
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [TOP]:
            raise kit.CannotRun(f"top cells {tops}, expected {TOP} alone")
        box = layout.top_cell().dbbox()
        if box.width() < args.die_um - 1e-3 or box.height() < args.die_um - 1e-3:
            raise kit.CannotRun(f"the top cell is {box.width()} x {box.height()} um, smaller than the die")
        return (f"top cell {TOP}, {box.width():g} x {box.height():g} um, {layout.cells()} cells, "
                f"{layout.layers()} layers")

    def activity():
        saif = handoff / f"activity/{TOP}_virus.saif"
        need(netlist, saif)
        lefs = "\n".join(f"read_lef {path}" for path in [args.tech_lef] + args.cell_lefs)
        output = session("activity", ACTIVITY_TCL.format(lefs=lefs, libraries=reads(libraries["typical"]), netlist=netlist,
                                                         top=TOP, scope=args.scope, saif=saif),
                         work, tool="openroad")
        annotated = re.search(r"^saif\s+(\d+)", output, re.M)
        sizes = re.search(r"^PINS (\d+) PORTS (\d+)", output, re.M)
        if not annotated or not sizes:
            raise kit.CannotRun(f"unparsed activity session, see {work / 'activity.log'}")
        share = 100.0 * int(annotated.group(1)) / (int(sizes.group(1)) + int(sizes.group(2)))
        if share < ANNOTATED_PCT:
            raise kit.CannotRun(f"the SAIF annotates {share:.1f}% of the pins, less than {ANNOTATED_PCT}%")
        return f"{saif.name} read in OpenROAD, {share:.2f}% of the pins and ports annotated"

    def ir_maps():
        summary = handoff / "ir/ir_summary.txt"
        need(summary)
        text = summary.read_text()
        for rail in ("VDD", "VSS"):
            if not re.search(rf"^die\s+{rail}\s+[\d.]+", text, re.M):
                raise kit.CannotRun(f"{summary.name} gives no drop for {rail}")
        sizes = [check_png(handoff / f"ir/ir_{rail}.png") for rail in ("VDD", "VSS")]
        return f"ir_VDD.png and ir_VSS.png decoded ({sizes[0][0]} x {sizes[0][1]} pixels), summary with both rails"

    check("timing", timing)
    check("shift", shift)
    check("liberty", liberty)
    check("lef", lef)
    check("gds", gds)
    check("activity", activity)
    check("ir-maps", ir_maps)

    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"handoff-check: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
