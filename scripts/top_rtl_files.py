#!/usr/bin/env python3
"""Top sources for synthesis with the lane as a black box"""

import json
import pathlib
import re
import sys

top_design, lane_design = (json.loads(pathlib.Path(p).read_text()) for p in sys.argv[1:3])
lane_files = set(lane_design["files"])
top_only = [f for f in top_design["files"] if f not in lane_files]
top_text = "\n".join(pathlib.Path(f).read_text() for f in top_only)

# Keep a shared wrapper only where a top unit instantiates it; the lane itself
# comes from its timing view.
kept = []
for name in top_design["files"]:
    module = pathlib.Path(name).stem
    if name not in lane_files:
        kept.append(name)
    elif module != lane_design["top"] and re.search(rf"^\s*{module}\b", top_text, re.M):
        kept.append(name)
print(" ".join(str(pathlib.Path(name).resolve()) for name in kept))
