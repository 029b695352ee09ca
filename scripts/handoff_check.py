#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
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
SLACK_TOLERANCE_NS = 0.010
WINDOW_TOLERANCE_NS = 0.010
RECORDER_LOAD_PF = 10.0
RECORDER_WINDOW_NS = (-0.5, 4.0)

# The session repeats signoff's: SPEF under its own divider, then the SDC, propagated clocks, on-chip variation,
# and recovery, removal and clock-gating checks.
TIMING_TCL = """
suppress_message STA 1212
{lefs}
{libraries}
read_verilog {netlist}
link_design {top}
sta::set_path_divider {{{divider}}}
read_spef {spef}
sta::set_path_divider /
read_sdc {sdc}
foreach clock [all_clocks] {{
  if {{![$clock is_virtual]}} {{
    set_propagated_clock $clock
  }}
}}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
report_parasitic_annotation
foreach side {{max min}} {{
  set worst [sta::worst_slack_cmd $side]
  set ends {{}}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1] {{
    lappend ends [list [$end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }}
  lassign [lindex [lsort -real -index 0 $ends] 0] slack start end
  puts [format "WORST %s %.5f %s %s" $side [expr {{$worst * 1e9}}] $start $end]
}}
puts "HANDOFF_CHECK_DONE"
"""

MODELS_TCL = """
{libraries}
foreach library [get_libs *] {{
  set cell [lindex [get_lib_cells [get_name $library]/*] 0]
  set pins [get_lib_pins [get_name $library]/[get_name $cell]/*]
  set bare [lmap pin $pins {{ if {{[get_property $pin capacitance] > 0}} continue; get_name $pin }}]
  set clock_out [lsort -unique [lmap edge [join [get_timing_edges -of_objects $cell]] {{
    if {{[$edge from] eq "NULL" || [get_name [$edge to]] ne "clk_out"}} continue
    list [get_name [$edge from]] [$edge role]
  }}]]
  puts "MODEL [get_name $library] [get_name $cell] [llength $pins] bare {{$bare}} clk_out {{$clock_out}}"
}}
puts "HANDOFF_CHECK_DONE"
"""

# The recorder's pins of the model, measured as the output window measures the chip's pads: the constraints'
# clock, board driver and load, no derates, and every time counted from the late arrival at clk_sample's pin.
WINDOW_TCL = """
read_liberty {cells}
read_liberty -max {late}
read_liberty -min {early}
read_verilog {bench}
link_design window_bench
create_clock -name clk_sample -period 10.0 [get_ports clk_sample]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load {load} [all_outputs]
set_propagated_clock [all_clocks]
# A full timing update ahead of the property queries, which crashed OpenSTA without it.
report_checks -path_delay min_max -unconstrained -to [get_ports clk_out]
set root [get_pins chip/clk_sample]
set root_rise [get_property $root arrival_max_rise]
set root_fall [get_property $root arrival_max_fall]
set clock_pin [get_pins chip/clk_out]
puts [format "CLOCK pin %s late %.4f early %.4f" [get_full_name $clock_pin] \\
  [expr {{[get_property $clock_pin arrival_max_rise] - $root_fall}}] [expr {{[get_property $clock_pin arrival_min_rise] - $root_fall}}]]
foreach pin [get_pins {{chip/out_valid chip/out_data*}}] {{
  set late [expr {{max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $root_rise}}]
  set early [expr {{min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) - $root_rise}}]
  puts [format "DATA pin %s late %.4f early %.4f" [get_full_name $pin] $late $early]
}}
puts "HANDOFF_CHECK_DONE"
"""

WINDOW_BENCH = """module window_bench (clk_sample, clk_out, out_valid, out_data);
  input clk_sample;
  output clk_out;
  output out_valid;
  output [15:0] out_data;
  baq_chip chip (.clk_sample(clk_sample), .clk_out(clk_out), .out_valid(out_valid), .out_data(out_data));
endmodule
"""

CENSUS_TCL = """
{read}
set count {{}}
set supply {{joined 0 open 0}}
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  dict incr count "[$master getName] [$master getType]"
  foreach iterm [$inst getITerms] {{
    if {{[[$iterm getMTerm] getSigType] ni {{POWER GROUND}}}} continue
    dict incr supply [expr {{[$iterm getNet] eq "NULL" ? "open" : "joined"}}]
  }}
}}
dict for {{key number}} $count {{
  puts "CELL $key $number"
}}
puts "SUPPLY_PINS joined [dict get $supply joined] open [dict get $supply open]"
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


def in_parallel(function, jobs, threads):
    """Results in the order of the jobs; the first failure is raised once all have ended."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        futures = [pool.submit(function, *job) for job in jobs]
        concurrent.futures.wait(futures)
    return [future.result() for future in futures]


def reads(paths):
    return "\n".join(f"read_liberty {path}" for path in paths)


def first_delay(model, pin):
    """First cell_rise value of a pin's first arc."""
    text = Path(model).read_text()
    found = re.search(rf'pin\("{re.escape(pin)}"\)\s*\{{.*?cell_rise\(\w+\)\s*\{{.*?values\("([-\d.eE+]+)', text, re.S)
    if not found:
        raise kit.CannotRun(f"{Path(model).name} has no cell_rise arc at {pin}")
    return float(found.group(1))


def spef_divider(path):
    with open(path, errors="replace") as spef:
        head = spef.read(65536)
    found = re.search(r"^\*DIVIDER\s+(\S)", head, re.M)
    if not found:
        raise kit.CannotRun(f"{path.name} names no *DIVIDER in its header")
    return found.group(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def window_sides(clock_early, clock_late, data):
    """c - d on the recorder's setup and hold sides, from (pin, late, early) rows."""
    setup = min((clock_early - late, pin) for pin, late, _ in data)
    hold = max((clock_late - early, pin) for pin, _, early in data)
    return setup, hold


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
    parser.add_argument("--database", required=True, help="the final database that the hand-off was written from")
    parser.add_argument("--signoff", required=True, help="signoff's output folder for that database")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True, help="cell, pad and SRAM LEFs for the netlist")
    parser.add_argument("--die-um", type=float, required=True)
    parser.add_argument("--scope", default="activity_top/bench/dut")
    parser.add_argument("--threads", type=int, default=3)
    for corner in CORNERS:
        parser.add_argument(f"--liberty-{corner}", nargs="+", required=True)
        parser.add_argument(f"--spef-{corner}", required=True, help="file name in the hand-off's spef folder")
        parser.add_argument(f"--signoff-corner-{corner}", required=True, help="signoff's name of the corner")
    args = parser.parse_args()

    handoff = Path(args.handoff).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    database = Path(args.database).resolve()
    libraries = {corner: getattr(args, f"liberty_{corner}") for corner in CORNERS}
    netlist = handoff / f"netlist/{TOP}.v"
    netlist_pg = handoff / f"netlist/{TOP}_pg.v"
    spefs = {corner: handoff / "spef" / getattr(args, f"spef_{corner}") for corner in CORNERS}
    models = {corner: handoff / f"lib/{TOP}_{corner}.lib" for corner in CORNERS}
    early_models = {corner: handoff / f"lib/{TOP}_{corner}_early.lib" for corner in CORNERS}
    signoff_corners = {corner: getattr(args, f"signoff_corner_{corner}") for corner in CORNERS}
    lefs = "\n".join(f"read_lef {path}" for path in [args.tech_lef] + args.cell_lefs)
    results = []

    def check(name, function):
        try:
            results.append((name, True, function()))
        except (kit.CannotRun, OSError, ValueError, KeyError, IndexError, RuntimeError,
                subprocess.TimeoutExpired) as error:
            results.append((name, False, str(error)))
        passed, detail = results[-1][1:]
        print(f"{'PASS' if passed else 'FAIL'} handoff-check {name}: {detail}", flush=True)

    def need(*paths):
        for path in paths:
            if not Path(path).is_file() or Path(path).stat().st_size == 0:
                raise kit.CannotRun(f"missing or empty {path}")

    def signoff_report():
        """report.json, or None while signoff's run is still under way; it must have judged this database."""
        path = Path(args.signoff) / "report.json"
        if not path.is_file():
            return None, False
        report = json.loads(path.read_text())
        named = {key: value for key, value in report.get("inputs", {}).items() if key.endswith(database.name)}
        if named and sha256(database) not in named.values():
            raise kit.CannotRun(f"{path} judged another {database.name} than the hand-off's")
        return report, bool(named)

    def timed(mode, corner):
        sdc = handoff / f"sdc/{mode}.sdc"
        need(netlist, sdc, spefs[corner])
        name = f"timing_{mode}_{corner}"
        output = session(name, TIMING_TCL.format(
            lefs=lefs, libraries=reads(libraries[corner]), netlist=netlist, top=TOP,
            divider=spef_divider(spefs[corner]), spef=spefs[corner], sdc=sdc), work, tool="openroad")
        unannotated = re.search(r"Found (\d+) unannotated drivers", output)
        worst = {side: (float(value), start, end)
                 for side, value, start, end in re.findall(r"^WORST (max|min) (\S+) (\S+) (\S+)$", output, re.M)}
        if not unannotated or set(worst) != {"max", "min"}:
            raise kit.CannotRun(f"unparsed timing session, see {work / (name + '.log')}")
        return {"unannotated": int(unannotated.group(1)), **worst}

    def signoff_worst(report, mode, corner):
        """{setup, hold: (slack, start, end)} of signoff's session of this mode and corner. report.json's figure is the
        least slack of the session's paths on that side, so the same rows give the path and, before the report
        is written, the figure."""
        facts = Path(args.signoff) / f"timing/{mode}/{signoff_corners[corner]}/sta.tsv"
        need(facts)
        rows = [line.split("\t") for line in facts.read_text().splitlines()]
        if ["end"] not in rows:
            raise kit.CannotRun(f"{facts} is cut off")
        worst = {}
        for word, side in (("setup", "max"), ("hold", "min")):
            paths = [(float(row[4]), row[6], row[5]) for row in rows if row[:2] == ["slack", side] and len(row) == 7]
            if not paths:
                raise kit.CannotRun(f"{facts} times no path on the {word} side")
            worst[word] = min(paths)
            key = f"{word}_slack_{mode}_{signoff_corners[corner]}_ns"
            if report is not None:
                if key not in report.get("figures", {}):
                    raise kit.CannotRun(f"report.json gives no {key}")
                if abs(report["figures"][key] - worst[word][0]) > 1e-4:
                    raise kit.CannotRun(f"report.json gives {key} = {report['figures'][key]}, its session "
                                        f"{worst[word][0]}")
                worst[word] = (report["figures"][key], *worst[word][1:])
        return worst

    # each mode at each corner in a session of its own, against signoff's figures of the same database
    def timing_of(mode):
        report, hashed = signoff_report()
        signoff = {corner: signoff_worst(report, mode, corner) for corner in CORNERS}
        sessions = in_parallel(timed, [(mode, corner) for corner in CORNERS], args.threads)
        misses, lines = [], []
        for corner, found in zip(CORNERS, sessions):
            theirs = signoff[corner]
            cells = []
            for side, word in (("max", "setup"), ("min", "hold")):
                value, start, end = found[side]
                reference, their_start, their_end = theirs[word]
                apart = value - reference
                cells.append(f"{word} {value:+.3f} ns, signoff {reference:+.3f} ns ({apart:+.3f})")
                if abs(apart) > SLACK_TOLERANCE_NS:
                    if their_end != end:
                        cause = f"worst path {start} to {end} here, {their_start} to {their_end} at signoff"
                    else:
                        cause = f"the same worst path, {start} to {end}, with another delay"
                    if found["unannotated"]:
                        cause += f" ({found['unannotated']} drivers here without parasitics)"
                    misses.append(f"{mode} {corner} {word} differs by {apart:+.3f} ns, {cause}")
            lines.append(f"  {mode} {corner} ({signoff_corners[corner]}, {found['unannotated']} unannotated): "
                         + "; ".join(cells))
        print("\n".join(lines), flush=True)
        if misses:
            raise kit.CannotRun(f"{len(misses)} of 6 figures miss signoff's by more than "
                                f"{SLACK_TOLERANCE_NS * 1000:.0f} ps: " + "; ".join(misses))
        worst = [found[side][0] for found in sessions for side in ("max", "min")]
        return (f"{mode}.sdc at 3 corners, one session each, within {SLACK_TOLERANCE_NS * 1000:.0f} ps of signoff "
                f"(worst setup {min(worst[0::2]):+.3f} ns, hold {min(worst[1::2]):+.3f} ns)"
                + ("; signoff's figures from report.json" if report else "; signoff's figures from its timing sessions, "
                   "as report.json is not written yet")
                + ("" if hashed or not report else "; report.json names no database, so its hash was not compared"))

    # the chip's timing models, and their order: a model with another corner's delays fails
    def liberty():
        need(*models.values(), *early_models.values())
        output = session("models", MODELS_TCL.format(libraries=reads([*models.values(), *early_models.values()])), work)
        found = re.findall(r"^MODEL (\S+) (\S+) (\d+) bare \{(.*?)\} clk_out \{(.*)\}$", output, re.M)
        expected = [f"{TOP}_{corner}{side}" for corner in CORNERS for side in ("", "_early")]
        if sorted(name for name, *_ in found) != sorted(expected):
            raise kit.CannotRun(f"the models hold the libraries {[name for name, *_ in found]}")
        if any(cell != TOP for _, cell, *_ in found):
            raise kit.CannotRun(f"a model's cell is not {TOP}: {[cell for _, cell, *_ in found]}")
        for name, _, _, bare, clock_out in found:
            if bare.strip():
                raise kit.CannotRun(f"{name}: pins without capacitance: {bare}")
            if clock_out.strip() != "{clk_sample combinational}":
                raise kit.CannotRun(f"{name}: clk_out's arcs are {clock_out or 'none'}, not one from clk_sample")
        delays = {corner: first_delay(models[corner], "out_data[0]") for corner in CORNERS}
        if not delays["slow"] > delays["typical"] > delays["fast"]:
            raise kit.CannotRun(f"clk_sample to out_data[0] is not slow > typical > fast: {delays}")
        for corner in CORNERS:
            for pin in ("clk_out", "out_data[0]"):
                if first_delay(early_models[corner], pin) > first_delay(models[corner], pin):
                    raise kit.CannotRun(f"the early {corner} model is later than the late one at {pin}")
        pins = "/".join(count for _, _, count, *_ in found)
        return (f"6 models read (late and early at 3 corners), {pins} pins, each with capacitance, clk_out timed "
                f"from clk_sample; clk_sample to out_data[0] at the first load "
                + ", ".join(f"{corner} {delays[corner]:.3f} ns" for corner in CORNERS))

    # the recorder's window from each model, against the output window's own measurement of the database
    def window():
        need(database, *models.values(), *early_models.values(), *spefs.values())
        bench = work / "window_bench.v"
        bench.write_text(WINDOW_BENCH)

        def sides(output, where, expected):
            clocks, data = kit.fields(output, "CLOCK"), kit.fields(output, "DATA")
            if len(clocks) != 1 or len(data) != expected:
                raise kit.CannotRun(f"{len(clocks)} clock and {len(data)} data pins in {where}, expected 1 and {expected}")
            return window_sides(float(clocks[0]["early"]), float(clocks[0]["late"]),
                                [(row["pin"], float(row["late"]), float(row["early"])) for row in data])

        def from_model(corner):
            output = session(f"window_model_{corner}", WINDOW_TCL.format(
                cells=libraries[corner][0], late=models[corner], early=early_models[corner], bench=bench,
                load=RECORDER_LOAD_PF), work)
            return sides(output, f"the {corner} model", 17)

        # scripts/output_window.tcl, as make output-window runs it, on the hand-off's Liberty and SPEF
        def from_database(corner):
            name = f"window_database_{corner}"
            output = kit.openroad(kit.ROOT / "scripts/output_window.tcl", work / f"{name}.log", {
                "LIBERTY": " ".join(libraries[corner]), "DATABASE": database, "SDC": handoff / "sdc/func.sdc",
                "SPEF": spefs[corner], "SET_RC": kit.SET_RC})
            if "OUTPUT_WINDOW_DONE" not in output:
                raise kit.CannotRun(f"the output window did not finish, see {work / (name + '.log')}")
            return sides(output, f"the {corner} database", 17)

        jobs = [(from_model, corner) for corner in CORNERS] + [(from_database, corner) for corner in CORNERS]
        found = in_parallel(lambda function, corner: function(corner), jobs, args.threads)
        modelled, measured = dict(zip(CORNERS, found[:3])), dict(zip(CORNERS, found[3:]))

        # make output-window itself, which takes the flow's extraction and the kit's libs.ref cell Liberty
        command = [sys.executable, str(kit.ROOT / "scripts/check_output_window.py"), "--odb", str(database),
                   "--work", str(work / "output_window")]
        result = subprocess.run(command, capture_output=True, text=True, timeout=3 * 3600, cwd=kit.ROOT)
        (work / "output_window.out").write_text(result.stdout + result.stderr)
        flow = {corner: (float(low), float(high)) for corner, low, high in re.findall(
            r"^output-window (\w+): c \S+ to \S+ ns, d \S+ to \S+ ns, c - d from (\S+) \(\S+\) to (\S+) \(",
            result.stdout, re.M)}
        if set(flow) != set(CORNERS):
            raise kit.CannotRun(f"make output-window gave the corners {sorted(flow)}, see {work / 'output_window.out'}")

        low, high = RECORDER_WINDOW_NS
        misses, lines = [], []
        for corner in CORNERS:
            (setup, setup_pin), (hold, hold_pin) = modelled[corner]
            (database_setup, _), (database_hold, _) = measured[corner]
            lines.append(f"  window {corner}: model c - d {setup:.3f} to {hold:.3f} ns (margins {setup - low:.3f} and "
                         f"{high - hold:.3f}), database {database_setup:.3f} to {database_hold:.3f} ns, make "
                         f"output-window {flow[corner][0]:.3f} to {flow[corner][1]:.3f} ns")
            for side, ours, theirs, pin in (("low", setup, database_setup, setup_pin),
                                            ("high", hold, database_hold, hold_pin)):
                if abs(ours - theirs) > WINDOW_TOLERANCE_NS:
                    misses.append(f"{corner} {side} side {ours:.3f} ns from the model ({pin}), {theirs:.3f} ns "
                                  f"on the database")
        print("\n".join(lines), flush=True)
        if misses:
            raise kit.CannotRun(f"the models' window misses the database's by more than "
                                f"{WINDOW_TOLERANCE_NS * 1000:.0f} ps: " + "; ".join(misses))
        apart = max(abs(value - flow[corner][index]) for corner in CORNERS
                    for index, value in enumerate((modelled[corner][0][0], modelled[corner][1][0])))
        return (f"c - d from the late and early models within {WINDOW_TOLERANCE_NS * 1000:.0f} ps of the output "
                f"window measured on the database with the same Liberty and SPEF at 3 corners; make output-window, "
                f"on the flow's extraction and the kit's libs.ref cells, lies up to {apart * 1000:.0f} ps from it")

    # every cell with supply pins, linked from the power-aware netlist, against the database
    def pg_netlist():
        need(netlist_pg, database)
        jobs = [("pg_link", CENSUS_TCL.format(read=f"{lefs}\nread_verilog {netlist_pg}\nlink_design {TOP}")),
                ("pg_database", CENSUS_TCL.format(read=f"read_db {database}"))]
        linked, stored = in_parallel(lambda name, text: session(name, text, work, tool="openroad"), jobs, args.threads)

        def census(output, name):
            cells = {(master, kind): int(number) for master, kind, number in re.findall(r"^CELL (\S+) (\S+) (\d+)$", output, re.M)}
            supply = re.search(r"^SUPPLY_PINS joined (\d+) open (\d+)$", output, re.M)
            if not cells or not supply:
                raise kit.CannotRun(f"unparsed census, see {work / (name + '.log')}")
            return cells, int(supply.group(1)), int(supply.group(2))

        pg_cells, pg_joined, pg_open = census(linked, "pg_link")
        db_cells, _, _ = census(stored, "pg_database")

        def kind_of(master, kind):
            if kind == "CORE_SPACER" or master.startswith("sg13g2_Filler"):
                return "left out"
            return {"CORE": "standard cells", "CORE_ANTENNACELL": "antenna cells", "BLOCK": "SRAM macros",
                    "PAD_POWER": "supply pads", "PAD_SPACER": "corner cells", "COVER": "bond pads"}.get(
                kind, "signal pads" if kind.startswith("PAD") else kind)

        wrong = []
        for master, kind in sorted(set(pg_cells) | set(db_cells)):
            expected = 0 if kind_of(master, kind) == "left out" else db_cells.get((master, kind), 0)
            if pg_cells.get((master, kind), 0) != expected:
                wrong.append(f"{master} {pg_cells.get((master, kind), 0)} against {expected}")
        totals = {}
        for (master, kind), number in db_cells.items():
            row = totals.setdefault(kind_of(master, kind), [0, 0])
            row[0] += pg_cells.get((master, kind), 0)
            row[1] += number
        print("  " + "; ".join(f"{kind} {pg} of {stored}" for kind, (pg, stored) in sorted(totals.items())), flush=True)
        if wrong:
            raise kit.CannotRun(f"{len(wrong)} masters differ in count from the database: {', '.join(wrong[:6])}")
        if pg_open:
            raise kit.CannotRun(f"{pg_open} supply pins of the linked netlist are unconnected")
        kept = sum(pg for kind, (pg, _) in totals.items() if kind != "left out")
        return (f"{netlist_pg.name} linked in OpenROAD, {kept} instances, each master's count equal to the database's "
                f"but fill and I/O fillers ({totals.get('left out', [0, 0])[1]} left out); {pg_joined} supply pins, "
                f"all connected")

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

    check("timing", lambda: timing_of("func"))
    check("shift", lambda: timing_of("shift"))
    check("liberty", liberty)
    check("window", window)
    check("pg-netlist", pg_netlist)
    check("lef", lef)
    check("gds", gds)
    check("activity", activity)
    check("ir-maps", ir_maps)

    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"handoff-check: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
