#!/usr/bin/env python3
"""Print a design file's bench runs in the form that mk/bench.mk takes (a colon for a space)."""
import json
import sys

design = json.load(open(sys.argv[1]))
runs = []
for plusargs in design["bench"]["plusargs"]:
    words = plusargs.split()
    if not words[0].startswith("+test="):
        sys.exit(f"{sys.argv[1]}: a run without +test= first: {plusargs}")
    runs.append(":".join([words[0][len("+test="):]] + words[1:]))
print(" ".join(runs))
