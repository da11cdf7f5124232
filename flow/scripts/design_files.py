#!/usr/bin/env python3
"""Print the RTL files of a design description, globs expanded in order."""
import glob
import json
import sys

design = json.load(open(sys.argv[1]))
files = []
for pattern in design["files"]:
    matched = sorted(glob.glob(pattern)) if any(c in pattern for c in "*?[") else [pattern]
    if not matched:
        sys.exit(f"design_files: {pattern} matches nothing")
    files += [one for one in matched if one not in files]
print(" ".join(files))
