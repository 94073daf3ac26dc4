#!/usr/bin/env python3
# ============================================================================
# check_ir_share.py : block share of the static drop limit
# ============================================================================
"""Fails unless the sign-off report's static drop lies within the block's
share of the chip's drop limit (1.5 % of the supply on each rail)."""
import json
import sys

SHARE_PCT = 1.5

if len(sys.argv) != 2:
    sys.exit("usage: check_ir_share.py REPORT_JSON")
try:
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    drop = float(report["figures"]["ir_drop_pct"])
except (OSError, KeyError, TypeError, ValueError) as error:
    print(f"check_ir_share FAIL: no static drop in {sys.argv[1]} ({error})")
    sys.exit(1)

verdict = "PASS" if drop <= SHARE_PCT else "FAIL"
print(f"check_ir_share {verdict}: static drop {drop:.3f} % against the block's share of {SHARE_PCT} %")
sys.exit(0 if verdict == "PASS" else 1)
