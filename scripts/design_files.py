#!/usr/bin/env python3
# ============================================================================
# design_files.py : RTL file lists from design.json
# ============================================================================
import json
import sys

if len(sys.argv) != 3 or sys.argv[2] not in ("top", "files", "inc"):
    sys.exit("usage: design_files.py DESIGN_JSON top|files|inc")
try:
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
except OSError as error:
    sys.exit(f"design_files.py: {error}")

value = design[sys.argv[2]]
print(" ".join(value) if isinstance(value, list) else value)
