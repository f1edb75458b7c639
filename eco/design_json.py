#!/usr/bin/env python3
# ============================================================================
#  design_json.py    Design file of the patched copy, from the root
# ============================================================================

# The sign-off command reads the design's files relative to the project's
# root, so the copy's RTL and bench paths get the copy's folder in front.
# Everything else keeps the project's own files.

import json
import sys

source, folder, target = sys.argv[1:]
design = json.load(open(source))

design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]

with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
