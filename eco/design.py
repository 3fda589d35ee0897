#!/usr/bin/env python3
"""Point the patched copy's design file at the copy: python3 eco/design.py COPY

RTL, bench, include folders, case data and model are read from COPY (a path relative to the
repository's root, where sign-off runs); the bench's runs get +cases=COPY/tests/cases. The
specification, flow settings and constraints stay the repository's own.
"""

import json
import os
import sys

copy = sys.argv[1].rstrip("/")
path = os.path.join(copy, "designs", "fec.json")
with open(path) as handle:
    design = json.load(handle)


def inside(name):
    return f"{copy}/{name}"


design["files"] = [inside(name) for name in design["files"]]
design["inc"] = [inside(name) for name in design["inc"]]
design["model"] = inside(design["model"])
bench = design["bench"]
bench["files"] = [inside(name) for name in bench["files"]]
bench["inc"] = [copy] + [inside(name) for name in bench["inc"]]
bench["data"] = [inside(name) for name in bench["data"]]
bench["plusargs"] = [f"{entry} +cases={copy}/tests/cases" for entry in bench["plusargs"]]

for name in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
    if not os.path.exists(name):
        sys.exit(f"eco/design.py: {name} does not exist")

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
