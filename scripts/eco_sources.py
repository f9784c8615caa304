#!/usr/bin/env python3
"""Design description of a patched copy of the sources"""

import json
import os
import sys

# The copy's design.json names its own files, counted from the project's
# root as every design description is, so that sign-off, the simulator and
# synthesis read the patched sources and not the base's.
source = sys.argv[1].rstrip("/")
path = os.path.join(source, "design.json")
with open(path) as f:
    design = json.load(f)


def moved(name):
    if not os.path.exists(os.path.join(source, name)):
        sys.exit(f"eco_sources: {name} of {path} is not in the copy")
    return f"{source}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["data"] = [moved(name) for name in bench["data"]]

# The bench reads its cases from the copy
cases = bench["data"][0]
bench["plusargs"] = [f"{line} +cases={cases}" for line in bench["plusargs"]]

with open(path, "w") as f:
    json.dump(design, f, indent=2)
    f.write("\n")
print(f"eco_sources: {path} names {len(design['files'])} sources and "
      f"{len(bench['plusargs'])} bench runs under {source}")
