#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parent.parent
STAND_INS = PROJECT_DIR / "tests" / "gates" / "cells.sv"


def fail(message):
    print(f"gate bench: FAIL, {message}")
    sys.exit(1)


def cell_models(work, liberty, netlist):
    environment = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {work / 'cells.v'}"],
                   check=True, env=environment)
    defined = set(re.findall(r"^module\s+(\w+)", (work / "cells.v").read_text() + STAND_INS.read_text(), re.M))

    # fill, decap and tap cells have no pins and get empty modules
    empty = []
    for name, pins in re.findall(r"^\s*(\w+)\s+\S+\s*\(([^;]*)\);", netlist, re.M):
        if name in defined or name.startswith("RM_IHPSG13_") or name in ("module", "assign"):
            continue
        if pins.strip():
            fail(f"no model for {name}")
        empty.append(name)
        defined.add(name)
    (work / "empty.v").write_text("".join(f"module {name};\nendmodule\n" for name in empty))
    return [work / "cells.v", STAND_INS, work / "empty.v"]


def memory_models(kit, netlist):
    folder = kit / "sg13g2_sram" / "verilog"
    names = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist, re.M)))
    models = [folder / f"{name}.v" for name in names]
    models += [folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", folder / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    missing = [str(path) for path in models if not path.is_file()]
    if missing:
        fail(f"missing memory model {missing[0]}")
    return models


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    parser = argparse.ArgumentParser()
    parser.add_argument("tests", nargs="+", help="case names under TREE/tests/cases")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--tree", type=Path, default=Path("."), help="folder with tb/ and tests/cases")
    parser.add_argument("--work", type=Path, default=Path("build/gates"))
    parser.add_argument("--liberty", type=Path, default=platform / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib")
    parser.add_argument("--period-ns", default="8.33")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    if not arguments.netlist.is_file():
        fail(f"no netlist {arguments.netlist}")
    if arguments.work.exists():
        shutil.rmtree(arguments.work)
    arguments.work.mkdir(parents=True)
    netlist = arguments.netlist.read_text()
    bench = arguments.tree / "tb" / "baq_chip_tb.sv"
    models = cell_models(arguments.work, arguments.liberty, netlist) + memory_models(kit, netlist)

    # X stays out of a two-state simulator, so flops start from random values and the bench's reset must clear them
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "baq_chip_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-INITIALDLY", "-Wno-UNOPTFLAT",
             "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
             "--output-split", "20000", "-j", str(arguments.jobs), "-Mdir", str(arguments.work / "obj"), "-o", "bench",
             str(bench), *map(str, models), str(arguments.netlist)]
    with open(arguments.work / "verilator.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"Verilator stopped, see {arguments.work / 'verilator.log'}")

    failed = 0
    for test in arguments.tests:
        run = [str((arguments.work / "obj" / "bench").resolve()), f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2",
               f"+test={test}", f"+period_ns={arguments.period_ns}"]
        result = subprocess.run(run, cwd=arguments.tree, capture_output=True, text=True)
        log = arguments.work / f"{test}.log"
        log.write_text(result.stdout + result.stderr)
        lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
        failure = next((line for line in lines if "BENCH FAIL" in line), None)
        if failure or result.returncode != 0 or not lines or lines[-1] != "BENCH PASS":
            failed += 1
            print(f"gate bench: {test} FAIL, {failure or f'no BENCH PASS, see {log}'}")
        else:
            print(f"gate bench: {test} PASS")
    print(f"{len(arguments.tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
