#!/usr/bin/env python3
# ============================================================================
# check_eco_total.py : cells touched by an ECO against its limit
# ============================================================================
"""Fails unless the cells that a sign-off report counts as added, resized,
moved and removed come to at most 200 together."""
import json
import math
import sys

LIMIT = 200
FIGURES = ("cells_added", "cells_resized", "cells_moved", "cells_removed")

if len(sys.argv) != 2:
    sys.exit("usage: check_eco_total.py REPORT_JSON")
try:
    with open(sys.argv[1]) as handle:
        figures = json.load(handle)["figures"]
except (OSError, KeyError, TypeError, ValueError) as error:
    print(f"check_eco_total FAIL: no figures in {sys.argv[1]} ({error})")
    sys.exit(1)

# A figure must be a count, so a missing, null or fractional one fails.
counts, missing = {}, []
for name in FIGURES:
    value = figures.get(name) if isinstance(figures, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) \
            or value < 0 or value != int(value):
        missing.append(f"{name} {value!r}")
    else:
        counts[name] = int(value)
if missing:
    print(f"check_eco_total FAIL: {sys.argv[1]} lacks a count for {', '.join(missing)}")
    sys.exit(1)

total = sum(counts.values())
verdict = "PASS" if total <= LIMIT else "FAIL"
parts = ", ".join(f"{counts[name]} {name.split('_')[1]}" for name in FIGURES)
print(f"check_eco_total {verdict}: {total} cells touched ({parts}) against the limit of {LIMIT}")
sys.exit(0 if verdict == "PASS" else 1)
