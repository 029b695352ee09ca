#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--release", required=True, type=Path)
parser.add_argument("--chains", required=True, type=Path)
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()

release = json.loads(args.release.read_text())


def tcl_words(line):
    """The words of one Tcl list line: {braced} words keep their text as written, bare words too."""
    words = []
    for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", line):
        words.append(braced if braced or not bare else bare)
    return words


# eco1_chains.txt: one traced chain a line, as a Tcl list of flop names from scan input to scan output
traced = [tcl_words(line) for line in args.chains.read_text().splitlines() if line.strip()]

# a traced chain belongs to the release chain whose first flop it starts with
chains = []
for chain in release["chains"]:
    matches = [flops for flops in traced if flops[0] == chain["flops"][0]]
    if len(matches) != 1:
        sys.exit(f"scan chains: chain {chain['index']} matches {len(matches)} traced chains")
    flops = matches[0]
    added = len(flops) - len(chain["flops"])
    if [flop for flop in flops if flop in set(chain["flops"])] != chain["flops"]:
        sys.exit(f"scan chains: chain {chain['index']} no longer holds the release's flops in their order")
    print(f"scan chains: chain {chain['index']} {chain['length']} + {added} flops")
    chains.append(dict(chain, length=len(flops), flops=flops))
if len(traced) != len(chains):
    sys.exit(f"scan chains: {len(traced)} traced chains, {len(chains)} in the release")
args.out.write_text(json.dumps(dict(release, chains=chains), indent=1) + "\n")
