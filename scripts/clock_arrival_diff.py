#!/usr/bin/env python3
"""Compares the register clock arrivals of clk_core in two routed databases (for instance the release's and an
ECO's final database), mode by mode, as the clock-tree check measures them: slow corner, each database's SPEF,
derates 1.0, from the clock's pad. Prints each database's earliest and latest register, the registers that only
the second has, how far the common registers moved, and, stage by stage, the clock paths of the second
database's earliest and latest registers in both. With --limit and --choice it is a check: it fails (exit 1)
when a common register that is not below a net named in the choice file (through buffers, inverters and delay
cells) moves by more than the limit in any mode, and lists each register below those nets with its move. It
exits 1 when it cannot run."""
import argparse
import statistics
import sys
from collections import defaultdict
from pathlib import Path

import kit

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="first database (.odb, its SPEF beside it)")
parser.add_argument("--after", required=True, help="second database (.odb, its SPEF beside it)")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--work", default="build/checks/clock_arrivals")
parser.add_argument("--stage-change", type=float, default=0.002, help="least stage delay change listed, ns")
parser.add_argument("--limit", type=float, help="a check: no common register may move by more than this (ns), "
                    "apart from the registers on the leaves that --choice names")
parser.add_argument("--choice", help="the leaf rule's choice file; its 'leaf SINK NET' lines name the nets that "
                    "took a new load")
args = parser.parse_args()


def session(database, mode, tag, pins, nets=()):
    database = Path(database).resolve()
    if not database.is_file():
        raise kit.CannotRun(f"missing database {database}")
    spef = kit.spef_beside(database)
    if spef is None:
        raise kit.CannotRun(f"no SPEF beside {database}")
    table = kit.ROOT / args.work / f"{tag}_{mode}.txt"
    table.parent.mkdir(parents=True, exist_ok=True)
    output = kit.openroad(kit.ROOT / "scripts/clock_arrivals.tcl", kit.ROOT / args.work / f"{tag}_{mode}.log", {
        "LIBERTY": " ".join(str(path) for path in kit.liberty("slow")),
        "DATABASE": database, "SDC": kit.ROOT / f"constraints/{mode}.sdc", "SPEF": spef,
        "SET_RC": kit.SET_RC, "OUT": table, "PINS": " ".join(pins), "NETS": " ".join(sorted(nets)),
    })
    if "CLOCK_ARRIVALS_DONE" not in output:
        raise kit.CannotRun(f"the {tag} {mode} session did not finish")
    arrivals = {}
    for line in table.read_text().splitlines():
        words = line.split()
        if len(words) != 3:
            raise kit.CannotRun(f"unparsed line in {table}: {line}")
        arrivals[words[0]] = (words[1], float(words[2]))
    if not arrivals:
        raise kit.CannotRun(f"no register clock pin of clk_core in {tag} {mode}")
    below = {}
    for line in Path(f"{table}.below").read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise kit.CannotRun(f"unparsed line in {table}.below: {line}")
        below[words[1]] = words[0]
    if set(below.values()) != set(nets):
        raise kit.CannotRun(f"no clock pin below {sorted(set(nets) - set(below.values()))} in {tag} {mode}")
    return arrivals, paths(output), below


def paths(output):
    """Clock stages (pin, delay, time) of each PATH_BEGIN ... PATH_END block, up to the register's clock pin."""
    result = {}
    name = None
    for line in output.splitlines():
        if line.startswith("PATH_BEGIN "):
            name, stages, done = line.split(None, 1)[1], [], False
            continue
        if line.startswith("PATH_END"):
            if name is None or not done:
                raise kit.CannotRun(f"clock path of {name} not found in the report")
            result[name] = stages
            name = None
            continue
        if name is None or done:
            continue
        words = line.split()
        for index, word in enumerate(words):
            if word in ("^", "v") and index >= 2 and index + 1 < len(words):
                stages.append((words[index + 1], float(words[index - 2]), float(words[index - 1])))
                done = words[index + 1] == name
                break
    return result


def extremes(arrivals):
    earliest = min(arrivals, key=lambda pin: arrivals[pin][1])
    latest = max(arrivals, key=lambda pin: arrivals[pin][1])
    return earliest, latest


failures = 0
try:
    leaves = set()
    if args.choice:
        for line in Path(args.choice).read_text().splitlines():
            words = line.split()
            if len(words) >= 3 and words[0] == "leaf":
                leaves.add(words[2])
            elif not (len(words) >= 7 and words[0] == "buffer"):
                raise kit.CannotRun(f"unparsed line in {args.choice}: {line}")
    if args.limit is not None and args.choice is None:
        raise kit.CannotRun("--limit needs --choice")
    for database in (args.before, args.after):
        if not Path(database).is_file():
            raise kit.CannotRun(f"missing database {Path(database).resolve()}")
    for mode in args.modes:
        after, _, below = session(args.after, mode, "after", [], leaves)
        earliest, latest = extremes(after)
        before, before_paths, _ = session(args.before, mode, "before", [earliest, latest])
        _, after_paths, _ = session(args.after, mode, "after", [earliest, latest])
        for tag, arrivals in (("before", before), ("after", after)):
            first, last = extremes(arrivals)
            print(f"{mode} {tag}: {len(arrivals)} registers, earliest {arrivals[first][1]:.3f} ns at {first}, "
                  f"latest {arrivals[last][1]:.3f} ns at {last}, skew {arrivals[last][1] - arrivals[first][1]:.3f} ns")
        new = [pin for pin in after if pin not in before]
        gone = [pin for pin in before if pin not in after]
        if new:
            times = [after[pin][1] for pin in new]
            print(f"{mode}: {len(new)} registers only after, arrivals {min(times):.3f} to {max(times):.3f} ns")
            for pin in sorted(new):
                print(f"{mode}:   {pin} on {after[pin][0]} at {after[pin][1]:.3f} ns")
        if gone:
            print(f"{mode}: {len(gone)} registers only before")
        moves = [after[pin][1] - before[pin][1] for pin in after if pin in before]
        print(f"{mode}: common registers moved {min(moves) * 1000:+.1f} to {max(moves) * 1000:+.1f} ps "
              f"(median {statistics.median(moves) * 1000:+.1f} ps)")
        if args.limit is not None:
            excused = moved = 0
            for pin in sorted(after):
                if pin not in before:
                    continue
                move = after[pin][1] - before[pin][1]
                if pin in below:
                    excused += 1
                    print(f"{mode}:   below {below[pin]}, which took a new load: {pin} moved {move * 1000:+.1f} ps")
                elif abs(move) > args.limit:
                    moved += 1
                    print(f"{mode}:   MOVED {pin} on {after[pin][0]}: {move * 1000:+.1f} ps")
            failures += moved
            print(f"{mode}: {moved} registers moved by more than {args.limit * 1000:.1f} ps; {excused} registers below "
                  f"the {len(leaves)} nets that took a new load")
        nets = defaultdict(list)
        for pin in after:
            if pin in before:
                nets[after[pin][0]].append(after[pin][1] - before[pin][1])
        ranked = sorted(nets.items(), key=lambda item: statistics.mean(item[1]))
        for net, values in ranked[:3] + ranked[-3:]:
            print(f"{mode}:   leaf {net}: {len(values)} registers moved {statistics.mean(values) * 1000:+.1f} ps")
        for pin in (earliest, latest):
            if pin not in before_paths or pin not in after_paths:
                raise kit.CannotRun(f"no clock path of {pin} in {mode}")
            old = {stage: delay for stage, delay, _ in before_paths[pin]}
            print(f"{mode}: clock path of {pin}: {before_paths[pin][-1][2]:.3f} ns before, "
                  f"{after_paths[pin][-1][2]:.3f} ns after (from the clock's edge at the port)")
            for stage, delay, _ in after_paths[pin]:
                if stage not in old:
                    print(f"{mode}:   stage {stage}: {delay:.3f} ns, only after")
                elif abs(delay - old[stage]) >= args.stage_change:
                    print(f"{mode}:   stage {stage}: {old[stage]:.3f} -> {delay:.3f} ns "
                          f"({(delay - old[stage]) * 1000:+.1f} ps)")
except (kit.CannotRun, OSError, ValueError, IndexError) as error:
    print(f"clock-arrival-diff: cannot run: {error}")
    sys.exit(1)
if args.limit is not None:
    if failures:
        print(f"FAIL: {failures} register clock arrivals moved by more than {args.limit * 1000:.1f} ps")
        sys.exit(1)
    print(f"PASS: no register off the chosen leaves moved by more than {args.limit * 1000:.1f} ps in "
          f"{' or '.join(args.modes)}")
