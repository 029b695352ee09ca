#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

import kit

TEST = "virus"
SCOPE = "activity_top/bench/dut"
CLOCKS = ("clk_core", "clk_sample", "clk_ring")

# The latch of the clock gate opens while CLK is low, so the gated clock follows the enable sampled before the edge.
CLOCK_GATE_MODELS = """
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

ANNOTATION_TCL = """
foreach path $::env(LIBERTY) {
  read_liberty $path
}
read_verilog $::env(NETLIST)
link_design baq_chip
read_sdc $::env(SDC)
read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
report_activity_annotation -report_unannotated
# internal pins of the Liberty cells (IQ, IQN) are no netlist pins
puts "PINS [llength [get_pins -hierarchical * -filter "direction != internal"]] PORTS [llength [get_ports *]]"
puts "ANNOTATION_DONE"
"""


def fail(message):
    print(f"FAIL virus-activity: {message}")
    sys.exit(1)


def run(command, log, timeout, cwd=kit.ROOT):
    result = subprocess.run(command, capture_output=True, text=True, cwd=cwd, timeout=timeout)
    Path(log).write_text(result.stdout + result.stderr)
    return result


def sdc_periods(path):
    periods = dict(re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", Path(path).read_text()))
    missing = [name for name in CLOCKS if name not in periods]
    if missing:
        raise kit.CannotRun(f"{path} has no period for {', '.join(missing)}")
    return {name: float(periods[name]) for name in CLOCKS}


def cell_models(netlist, work):
    typical = kit.liberty("typical")
    result = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {typical[1]}; "
                  f"read_liberty -ignore_miss_func {typical[0]}; write_verilog -noattr {work / 'liberty_cells.v'}"],
                 work / "yosys.log", 600)
    if result.returncode != 0:
        raise kit.CannotRun(f"yosys could not model the cells, see {work / 'yosys.log'}")
    cells = (work / "liberty_cells.v").read_text()
    defined = set(re.findall(r"^module (\S+?)\s*\(", cells, re.M))
    text = netlist.read_text()
    used = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M)) - {"module"}
    gates = {"sg13g2_lgcp_1", "sg13g2_slgcp_1"}
    others = used - defined - gates - set(kit.MACROS)

    # pinless physical cells get empty models, bond pads a model with inputs only
    empty = sorted(name for name in others if not re.search(rf"^\s*{name}\s+\S+\s*\(\s*\.", text, re.M))
    bonds = {}
    for name in sorted(others - set(empty)):
        if name.startswith("bondpad_"):
            connections = " ".join(re.findall(rf"^\s*{name}\s+\S+\s*\(((?:\s*\.\w+\([^)]*\),?)*)\s*\);", text, re.M))
            bonds[name] = sorted(set(re.findall(r"\.(\w+)\(", connections)))
    unknown = sorted(others - set(empty) - set(bonds))
    if unknown:
        raise kit.CannotRun(f"no model for the cells {', '.join(unknown)}")
    extra = "".join(f"module {name} ();\nendmodule\n" for name in empty)
    extra += "".join(f"module {name} ({', '.join('input ' + pin for pin in pins)});\nendmodule\n"
                     for name, pins in bonds.items())
    cells = re.sub(r"^module (sg13g2_s?lgcp_1)\b.*?^endmodule\n", "", cells, flags=re.M | re.S)
    models = work / "cells.v"
    models.write_text(cells + CLOCK_GATE_MODELS + extra)
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="final database, from which the netlist is written")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--out", required=True, help="SAIF file to write")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--check-only", action="store_true", help="report an existing SAIF without simulating")
    parser.add_argument("--tree", help="take the bench and its virus case from this copy of the tree (an ECO's"
                        " patched tree, whose bench reads the ECO's status bits); default: the project's own")
    args = parser.parse_args()
    tree = Path(args.tree).resolve() if args.tree else kit.ROOT

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    saif = Path(args.out).resolve()
    database = Path(args.database).resolve()
    try:
        periods = sdc_periods(kit.ROOT / args.sdc)
        if not database.is_file():
            raise kit.CannotRun(f"missing database {database}")

        # netlist
        netlist = work / "final.v"
        kit.openroad(kit.ROOT / "scripts/write_netlist.tcl", work / "write_netlist.log",
                     {"DATABASE": database, "NETLIST": netlist})
        if not netlist.is_file():
            raise kit.CannotRun("OpenROAD wrote no netlist")

        if not args.check_only:
            # build, skipped when the sources are unchanged
            models = cell_models(netlist, work)
            memories = kit.LIBS / "sg13g2_sram/verilog"
            sources = [kit.ROOT / "scripts/activity_top.sv", tree / "tb/baq_chip_tb.sv", netlist, models]
            sources += [memories / f"{macro}.v" for macro in kit.MACROS]
            sources += [memories / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
                        memories / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
            config = work / "tracing.vlt"
            config.write_text('`verilator_config\ntracing_off -file "*/sg13g2_sram/*"\n')
            hasher = hashlib.sha256()
            for path in sources:
                hasher.update(path.read_bytes())
            binary = work / "obj/Vactivity_top"
            stamp = work / "build.key"
            run_key = f"{hasher.hexdigest()} {(tree / 'tests/cases' / (TEST + '.case')).read_text()} {periods} {saif}"
            run_stamp = work / "run.key"
            if binary.is_file() and stamp.is_file() and stamp.read_text() == hasher.hexdigest():
                print(f"virus-activity: reusing the simulator in {work / 'obj'}, whose sources are unchanged")
            else:
                stamp.unlink(missing_ok=True)
                result = run(["verilator", "--binary", "--timing", "-j", str(args.threads), "--trace-saif",
                              "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
                              "--top-module", "activity_top", "-Mdir", str(work / "obj"), str(config)]
                             + [str(path) for path in sources], work / "verilator.log", 7200)
                if result.returncode != 0 or not binary.is_file():
                    raise kit.CannotRun(f"verilator stopped, see {work / 'verilator.log'}")
                stamp.write_text(hasher.hexdigest())

            # the virus run at the core period of the SDC
            if saif.is_file() and run_stamp.is_file() and run_stamp.read_text() == run_key:
                print(f"virus-activity: reusing {saif}, whose netlist, bench and case are unchanged")
            else:
                run_stamp.unlink(missing_ok=True)
                saif.parent.mkdir(parents=True, exist_ok=True)
                saif.unlink(missing_ok=True)
                log = work / f"{TEST}.log"
                result = run([str(binary), f"+test={TEST}", f"+period_ns={periods['clk_core']}",
                              f"+activity={saif}"], log, 14400, cwd=tree)
                if result.returncode != 0 or "BENCH PASS" not in result.stdout or "ACTIVITY end" not in result.stdout:
                    raise kit.CannotRun(f"the {TEST} run did not pass on the netlist, see {log}")
                run_stamp.write_text(run_key)

        # the bench's clocks against the SDC
        log = work / f"{TEST}.log"
        if not log.is_file() or not saif.is_file():
            raise kit.CannotRun(f"no simulation log or SAIF from an earlier run ({log}, {saif})")
        found = re.search(r"^clocks: core ([\d.]+) ns, sample ([\d.]+) ns, ring ([\d.]+) ns", log.read_text(), re.M)
        if not found:
            raise kit.CannotRun(f"the bench printed no clock periods in {log}")
        bench = dict(zip(CLOCKS, map(float, found.groups())))
        for name in CLOCKS:
            if abs(bench[name] - periods[name]) > 1e-6:
                raise kit.CannotRun(f"the bench ran {name} at {bench[name]} ns, the SDC at {periods[name]} ns")
        with saif.open() as file:
            header = file.read(2000)
        duration = re.search(r"\(DURATION\s+(\d+)\)", header)
        timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(ps|ns|fs)\)", header)
        if not duration or not timescale:
            raise kit.CannotRun(f"no DURATION or TIMESCALE in the header of {saif}")
        scale_ns = int(timescale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[timescale.group(2)]
        length_ns = int(duration.group(1)) * scale_ns

        # annotation of the netlist's pins
        script = work / "annotation.tcl"
        script.write_text(ANNOTATION_TCL)
        output = kit.openroad(script, work / "annotation.log", {
            "LIBERTY": " ".join(str(path) for path in kit.liberty("typical")),
            "NETLIST": netlist,
            "SDC": kit.ROOT / args.sdc,
            "SCOPE": SCOPE,
            "ACTIVITY": saif,
        }, tool="sta")
        if "ANNOTATION_DONE" not in output:
            raise kit.CannotRun("the annotation session did not finish")
        summary = re.search(r"^Annotated (\d+) pin activities\.\n((?:\w+\s+\d+\n)+)", output, re.M)
        sizes = re.search(r"^PINS (\d+) PORTS (\d+)", output, re.M)
        if not summary or not sizes:
            raise kit.CannotRun(f"unparsed annotation report, see {work / 'annotation.log'}")
        counts = {word: int(number) for word, number in re.findall(r"(\w+)\s+(\d+)", summary.group(2))}
        if "saif" not in counts or "unannotated" not in counts:
            raise kit.CannotRun(f"unparsed annotation summary, see {work / 'annotation.log'}")
        pins = int(sizes.group(1)) + int(sizes.group(2))
        unannotated = counts["unannotated"]
        if unannotated >= 2 ** 63:
            unannotated -= 2 ** 64
        share = 100.0 * counts["saif"] / pins
    except (kit.CannotRun, OSError, subprocess.TimeoutExpired) as error:
        fail(f"cannot run: {error}")

    cycles = ", ".join(f"{name} {int(length_ns // periods[name]):,} cycles at {periods[name]:g} ns" for name in CLOCKS)
    print(f"virus-activity length: {length_ns:,.1f} ns, {cycles}")
    print(f"virus-activity annotation: {counts['saif']:,} of {pins:,} pins and ports from the SAIF ({share:.2f}%), "
          f"{unannotated:,} unannotated by OpenSTA's count")
    print(f"PASS virus-activity: {saif}")


main()
