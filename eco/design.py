#!/usr/bin/env python3
"""Writes the patched copy's design.json with its paths pointing into the copy."""

import json
import sys

source, prefix, target = sys.argv[1:4]
with open(source) as stream:
    design = json.load(stream)
design["files"] = [f"{prefix}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{prefix}/{name}" for name in design["bench"]["files"]]
with open(target, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
