#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

import kit

PERIOD_NS = 8.33
SCOPE = "activity_top/bench/dut"
ANNOTATED_PCT = 95.0
RUNS = ("workload", "virus")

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


def run(command, log, cwd=None, **options):
    result = subprocess.run(command, capture_output=True, text=True, cwd=cwd or kit.ROOT, **options)
    Path(log).write_text(result.stdout + result.stderr)
    return result


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", help="gate netlist; default: written from 6_final.odb, else the synthesized one")
parser.add_argument("--swap", action="store_true", help="judge each run with the other's activity")
parser.add_argument("--work", default="build/checks/virus_power")
parser.add_argument("--tree", help="take the bench and its cases from this copy of the tree (an ECO's patched"
                    " tree); default: the project's own")
args = parser.parse_args()
tree = Path(args.tree).resolve() if args.tree else kit.ROOT

work = kit.ROOT / args.work
work.mkdir(parents=True, exist_ok=True)
failures = []
try:
    # netlist
    database = None
    spef = None
    if args.netlist:
        netlist = Path(args.netlist).resolve()
        label = netlist.name
    elif (kit.RESULTS / "6_final.odb").is_file():
        database = kit.RESULTS / "6_final.odb"
        spef = kit.spef_beside(database)
        netlist = work / "6_final.v"
        kit.openroad(kit.ROOT / "scripts/write_netlist.tcl", work / "write_netlist.log",
                     {"DATABASE": database, "NETLIST": netlist})
        label = "6_final.odb"
    else:
        netlist = kit.RESULTS / "1_2_yosys.v"
        label = "1_2_yosys.v, the synthesized netlist, since 6_final.odb does not exist yet"
    if not netlist.is_file():
        raise kit.CannotRun(f"missing netlist {netlist}")
    parasitics = f"SPEF {spef.name}" if spef else ("placement estimates" if database else "no wire parasitics")

    # cell models from the typical Liberty
    typical = kit.liberty("typical")
    models = work / "cells.v"
    result = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {typical[1]}; "
                  f"read_liberty -ignore_miss_func {typical[0]}; write_verilog -noattr {work / 'liberty_cells.v'}"],
                 work / "yosys.log")
    if result.returncode != 0:
        raise kit.CannotRun(f"yosys could not model the cells, see {work / 'yosys.log'}")
    cells = (work / "liberty_cells.v").read_text()
    defined = set(re.findall(r"^module (\S+?)\s*\(", cells, re.M))
    text = netlist.read_text()
    used = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M)) - {"module"}
    gates = {"sg13g2_lgcp_1", "sg13g2_slgcp_1"}
    # physical-only cells such as pad corners and fillers have no pins and get empty models
    empty = sorted(name for name in used - defined - gates - set(kit.MACROS)
                   if not re.search(rf"^\s*{name}\s+\S+\s*\(\s*\.", text, re.M))
    # bond pads only join a pad cell to its port, so their pins are modelled as loads
    bonds = {}
    for name in used - defined - gates - set(kit.MACROS) - set(empty):
        if name.startswith("bondpad_"):
            pins = set(re.findall(rf"^\s*{name}\s+\S+\s*\(((?:\s*\.\w+\([^)]*\),?)*)\s*\);", text, re.M))
            bonds[name] = sorted(set(re.findall(r"\.(\w+)\(", " ".join(pins))))
    unknown = sorted(used - defined - gates - set(kit.MACROS) - set(empty) - set(bonds))
    if unknown:
        raise kit.CannotRun(f"no model for the cells {', '.join(unknown)}")
    empty_models = "".join(f"module {name} ();\nendmodule\n" for name in empty)
    empty_models += "".join(f"module {name} ({', '.join('input ' + pin for pin in pins)});\nendmodule\n"
                            for name, pins in bonds.items())
    # The cells stay traced, because read_saif takes activity from the pins of each instance.
    cells = re.sub(r"^module (sg13g2_s?lgcp_1)\b.*?^endmodule\n", "", cells, flags=re.M | re.S)
    models.write_text(cells + CLOCK_GATE_MODELS + empty_models)

    # build
    memories = kit.LIBS / "sg13g2_sram/verilog"
    sources = [kit.ROOT / "scripts/activity_top.sv", tree / "tb/baq_chip_tb.sv", netlist, models]
    sources += [memories / f"{macro}.v" for macro in kit.MACROS]
    sources += [memories / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
                memories / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    config = work / "tracing.vlt"
    config.write_text('`verilator_config\ntracing_off -file "*/sg13g2_sram/*"\n')
    cases = [tree / f"tests/cases/{name}.case" for name in RUNS]
    key = digest(sources + cases, str(PERIOD_NS))
    binary = work / "obj/Vactivity_top"
    stamp = work / "activity.key"
    saifs = {name: work / f"{name}.saif" for name in RUNS}
    if stamp.is_file() and stamp.read_text() == key and all(path.is_file() for path in saifs.values()):
        print(f"virus-power: reusing the activity in {work}, whose inputs are unchanged")
    else:
        stamp.unlink(missing_ok=True)
        result = run(["verilator", "--binary", "--timing", "-j", "3", "--trace-saif", "--trace-underscore",
                      "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--top-module", "activity_top",
                      "-Mdir", str(work / "obj"), str(config)] + [str(path) for path in sources],
                     work / "verilator.log", timeout=7200)
        if result.returncode != 0 or not binary.is_file():
            raise kit.CannotRun(f"verilator stopped, see {work / 'verilator.log'}")

        # both runs on the same netlist
        for name in RUNS:
            command = [str(binary), f"+test={name}", f"+period_ns={PERIOD_NS}", f"+activity={saifs[name]}"]
            result = run(command, work / f"{name}.log", cwd=tree, timeout=14400)
            output = result.stdout
            if result.returncode != 0 or "BENCH FAIL" in output or "ACTIVITY end" not in output:
                raise kit.CannotRun(f"the {name} run failed on the netlist, see {work / (name + '.log')}")
            if "BENCH PASS" not in output:
                raise kit.CannotRun(f"the {name} run ended without BENCH PASS, see {work / (name + '.log')}")
            if not saifs[name].is_file():
                raise kit.CannotRun(f"the {name} run wrote no activity")
        stamp.write_text(key)

    # power at the typical corner, the same session for each activity
    powers = {}
    for name in RUNS:
        activity = saifs[RUNS[1 - RUNS.index(name)]] if args.swap else saifs[name]
        output = kit.openroad(kit.ROOT / "scripts/netlist_power.tcl", work / f"power_{name}.log", {
            "LIBERTY": " ".join(str(path) for path in typical),
            "DATABASE": database or "",
            "NETLIST": netlist,
            "SDC": kit.ROOT / "constraints/func.sdc",
            "SPEF": spef or "",
            "SET_RC": kit.SET_RC,
            "SCOPE": SCOPE,
            "ACTIVITY": activity,
        }, tool="openroad" if database else "sta")
        if "NETLIST_POWER_DONE" not in output:
            raise kit.CannotRun(f"the power session of {name} did not finish")
        total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", output, re.M)
        # report_activity_annotation gives a count for each source of activity and one for the pins without any
        summary = re.search(r"^Annotated \d+ pin activities\.\n((?:\w+\s+\d+\n)+)", output, re.M)
        if not total:
            raise kit.CannotRun(f"no Total line in the power report of {name}")
        if not summary:
            raise kit.CannotRun(f"no activity annotation summary for {name}")
        counts = dict((word, int(number)) for word, number in re.findall(r"(\w+)\s+(\d+)", summary.group(1)))
        if "unannotated" not in counts or sum(counts.values()) == 0:
            raise kit.CannotRun(f"unparsed activity annotation summary for {name}")
        # From a database OpenROAD can count more annotated pins than pins, and its unannotated count then wraps
        # below zero, so such a count is taken as 0.
        if counts["unannotated"] >= 2 ** 63:
            counts["unannotated"] = 0
        share = 100.0 * (sum(counts.values()) - counts["unannotated"]) / sum(counts.values())
        powers[name] = float(total.group(4)) * 1e3
        print(f"virus-power {name}: {powers[name]:.3f} mW at typical, {share:.1f}% of the pins annotated "
              f"from {activity.name}")
        if share < ANNOTATED_PCT:
            failures.append(f"only {share:.1f}% of the pins have activity in the {name} run")
except (kit.CannotRun, OSError, subprocess.TimeoutExpired) as error:
    print(f"FAIL virus-power: cannot run: {error}")
    sys.exit(1)

estimate = ", estimate" if not spef else ""
figure = (f"virus {powers['virus']:.3f} mW, workload {powers['workload']:.3f} mW "
          f"(ratio {powers['virus'] / powers['workload']:.3f}) at typical over the whole runs on {label}, "
          f"{parasitics}{estimate}")
if powers["virus"] <= powers["workload"]:
    failures.append("the virus draws no more than the workload")
if failures:
    print(f"FAIL virus-power: {failures[0]}; {figure}")
    sys.exit(1)
print(f"PASS virus-power: {figure}")
