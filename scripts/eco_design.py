#!/usr/bin/env python3
"""Point a patched copy's design description at the copy's own files.

Written by the ECO build (flow/eco.mk) into the copy; the RTL, bench, cases
and model are the copy's, the specification stays the project's."""

import json
import sys

path, root = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(path))


def moved(name):
    return f"{root}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench["inc"]]
bench["data"] = [moved(name) for name in bench["data"]]
bench["plusargs"] = [f"{args} +cases={root}/tests/cases" for args in bench["plusargs"]]
design["model"] = moved(design["model"])
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
