"""Writes the design JSON of a patched copy of the sources, with every path under the copy's folder.

Paths in a design JSON count from the project's root, and the bench reads tests/cases unless a
plusarg names other cases, so each bench run gets the copy's cases.
"""
import json
import sys

source, folder, out = sys.argv[1:4]
with open(source) as channel:
    design = json.load(channel)
design["files"] = [f"{folder}/{path}" for path in design["files"]]
design["model"] = f"{folder}/{design['model']}"
bench = design["bench"]
bench["files"] = [f"{folder}/{path}" for path in bench["files"]]
bench["data"] = [f"{folder}/tests/cases"]
bench["plusargs"] = [f"{run} +cases={folder}/tests/cases" for run in bench["plusargs"]]
with open(out, "w") as channel:
    json.dump(design, channel, indent=2)
    channel.write("\n")
