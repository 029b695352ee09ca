import argparse
import json
import re

parser = argparse.ArgumentParser()
parser.add_argument("tree", help="the patched copy, relative to the repository root")
options = parser.parse_args()

path = f"{options.tree}/design.json"
with open(path) as handle:
    design = json.load(handle)


def inside(name):
    return f"{options.tree}/{name}"


# signoff reads every path from the repository root, and the bench opens +test=FOLDER/NAME as FOLDER/NAME.case
design["files"] = [inside(name) for name in design["files"]]
design["model"] = inside(design["model"])
bench = design["bench"]
bench["files"] = [inside(name) for name in bench["files"]]
bench["data"] = [inside(name) for name in bench["data"]]
bench["plusargs"] = [re.sub(r"\+test=(\w+)", rf"+test={options.tree}/tests/cases/\1", entry)
                     for entry in bench["plusargs"]]

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
