#!/usr/bin/env python3
"""Design description of an ECO's patched sources: the patched copy's design.json with its
source, bench, data, specification and model paths led by the copy's folder, so that sign-off
reads them from the project's root. Every bench run also gets +cases, since the testbench
opens its case files by a path from the root. Usage: eco_design.py SOURCE_FOLDER OUTPUT"""
import json
import sys

source, output = sys.argv[1], sys.argv[2]
with open(f"{source}/design.json") as file:
    design = json.load(file)


def moved(path):
    return f"{source}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench.get("inc", [])]
bench["data"] = [moved(path) for path in bench.get("data", [])]
bench["plusargs"] = [f"{arguments} +cases={source}/tests/cases" for arguments in bench["plusargs"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
with open(output, "w") as file:
    json.dump(design, file, indent=1)
    file.write("\n")
