#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "stream_reset_tb.sv"


def fail(message):
    print(f"FAIL stream-reset: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--work", default="build/checks/stream_reset")
parser.add_argument("--patch", help="patch applied to a copy of rtl/ and design.json before the run")
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()

work = ROOT / args.work
if work.exists():
    shutil.rmtree(work)
work.mkdir(parents=True)

# the design as checked out, or a patched copy
tree = ROOT
if args.patch:
    tree = work / "tree"
    tree.mkdir()
    shutil.copytree(ROOT / "rtl", tree / "rtl")
    shutil.copy(ROOT / "design.json", tree / "design.json")
    result = subprocess.run(["patch", "-p1", "-d", str(tree), "-i", str(ROOT / args.patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"the patch does not apply: {result.stdout.strip()} {result.stderr.strip()}")

design = json.loads((tree / "design.json").read_text())
sources = [tree / name for name in design["files"]]
missing = [str(path) for path in sources if not path.is_file()]
if missing:
    fail(f"missing RTL {missing[0]}")

# kit models
kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
models = [
    kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    kit / "sg13g2_io/verilog/sg13g2_io.v",
    kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
models += [kit / f"sg13g2_sram/verilog/{macro}.v" for macro in design["macros"]]
missing = [str(path) for path in models if not path.is_file()]
if missing:
    fail(f"missing kit model {missing[0]}")

# build
# The pad models' pad pin is inout, which Verilator takes for a drive of the chip's input ports;
# ASSIGNIN is waived for that, since the pads only pass the level on.
if not shutil.which("verilator"):
    fail("no verilator on the path")
build = subprocess.run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint",
                        "-Wno-style", "-Wno-ASSIGNIN", "-DFUNCTIONAL", "--top-module", "stream_reset_tb",
                        "--Mdir", str(work / "obj"), str(BENCH)] + [str(path) for path in sources + models],
                       capture_output=True, text=True)
(work / "verilator.log").write_text(build.stdout + build.stderr)
binary = work / "obj" / "Vstream_reset_tb"
if build.returncode != 0 or not binary.is_file():
    fail(f"Verilator stopped, see {work / 'verilator.log'}")

# run
try:
    run = subprocess.run([str(binary)], capture_output=True, text=True, timeout=600)
except subprocess.TimeoutExpired:
    fail("the run did not end within 600 s")
(work / "run.log").write_text(run.stdout + run.stderr)
for line in run.stdout.splitlines():
    if "_stream_rst_n " in line and not line.startswith(("PASS", "FAIL")):
        print(line)
verdict = [line for line in run.stdout.splitlines() if line.startswith(("PASS stream-reset", "FAIL stream-reset"))]
if not verdict:
    fail(f"the run gave no verdict (exit {run.returncode}), see {work / 'run.log'}")
if verdict[-1].startswith("PASS") and run.returncode != 0:
    fail(f"the run passed but exited with {run.returncode}, see {work / 'run.log'}")
print(verdict[-1])
sys.exit(0 if verdict[-1].startswith("PASS") else 1)
