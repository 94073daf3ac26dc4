#!/usr/bin/env python3
# ============================================================================
# signoff_excerpts.py : worst paths and exception cover from a sign-off run
# ============================================================================
"""Print the run record's timing excerpts from a sign-off output folder.

The timing group leaves, for each mode and corner, a table of endpoint
slacks with their start points, the clock arrival at every register and
the endpoints that each exception covers. Any file or row kind that is
missing stops the script with an error.
"""

import argparse
import collections
import pathlib
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
INTERFACES = {
    "range": re.compile(r"^rng_"),
    "label": re.compile(r"^lbl_"),
    "bus": re.compile(r"^h(?!clk$)"),
    "interrupt": re.compile(r"^irq$"),
}
SETUP_CHECKS = {"setup", "output setup", "recovery"}
HOLD_CHECKS = {"hold", "output hold", "removal"}


def fail(message):
    sys.exit(f"signoff_excerpts: {message}")


def read_table(path):
    if not path.is_file():
        fail(f"missing {path}")
    rows = collections.defaultdict(list)
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        rows[fields[0]].append(fields[1:])
    return rows


def load_corner(folder, mode, corner):
    rows = read_table(folder / "timing" / mode / CORNERS[corner] / "sta.tsv")
    for kind in ("slack", "sink"):
        if not rows[kind]:
            fail(f"no {kind} rows for {mode} at {corner}")
    slacks = []
    for fields in rows["slack"]:
        if len(fields) != 6:
            fail(f"unparsed slack row {fields}")
        delay, check, _, value, end, start = fields
        slacks.append((float(value), delay, check, start, end))
    sinks = {}
    for fields in rows["sink"]:
        if len(fields) != 3:
            fail(f"unparsed sink row {fields}")
        sinks[fields[1]] = float(fields[2])
    return slacks, sinks


def clock_arrival(pin, sinks):
    if "/" not in pin:
        return "-"
    instance = pin.rsplit("/", 1)[0]
    if f"{instance}/CLK" in sinks:
        return f"{sinks[f'{instance}/CLK']:.3f}"
    if re.search(r"/[AB]_[A-Z_]+(\[\d+\])?$", pin):
        return "macro"
    fail(f"no clock arrival for {pin}")


def port_of(pin):
    return pin if "/" not in pin else None


def show(label, corner, row, sinks):
    if row is None:
        print(f"  {label:<22} {corner:<5} no path")
        return
    value, _, check, start, end = row
    launch = clock_arrival(start, sinks)
    capture = clock_arrival(end, sinks)
    arrivals = f"{launch} {capture}"
    print(f"  {label:<22} {corner:<5} {value:8.3f}  {check:<12} {start} -> {end}  clock {arrivals}")


def worst(slacks, checks, interface=None, side=None):
    chosen = None
    for row in slacks:
        if row[2] not in checks:
            continue
        if interface is not None:
            port = port_of(row[3] if side == "in" else row[4])
            if port is None or not interface.match(port):
                continue
        if chosen is None or row[0] < chosen[0]:
            chosen = row
    return chosen


def exceptions(folder, mode):
    rows = read_table(folder / "timing" / mode / CORNERS["slow"] / "audit.tsv")
    if not rows["end"]:
        fail(f"exception table of {mode} is incomplete")
    total = 0
    for fields in rows["covers"]:
        command, site, count = fields
        path, line = site.rsplit(":", 1)
        text = pathlib.Path(path).read_text().splitlines()[int(line) - 1].strip()
        print(f"  {pathlib.Path(path).name}:{line:<4} {int(count):6d}  {text}")
        total += int(count)
    print(f"  {mode} total {total}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=pathlib.Path, help="sign-off output folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    print("Endpoints covered by each exception (slow corner)")
    for mode in args.modes:
        exceptions(args.folder, mode)

    print("Worst paths: slack (ns), check, start -> end, clock arrival at launch and capture register (ns, macro clock pins not tabled)")
    for mode in args.modes:
        corners = {corner: load_corner(args.folder, mode, corner) for corner in CORNERS}
        slow_slacks, slow_sinks = corners["slow"]
        fast_slacks, fast_sinks = corners["fast"]
        print(f" {mode}")
        show("setup", "slow", worst(slow_slacks, SETUP_CHECKS), slow_sinks)
        show("hold", "fast", worst(fast_slacks, HOLD_CHECKS), fast_sinks)
        show("hold", "slow", worst(slow_slacks, HOLD_CHECKS), slow_sinks)
        for name, interface in INTERFACES.items():
            for side in ("in", "out"):
                show(f"{name} {side} setup", "slow", worst(slow_slacks, SETUP_CHECKS, interface, side), slow_sinks)
                show(f"{name} {side} hold", "fast", worst(fast_slacks, HOLD_CHECKS, interface, side), fast_sinks)


if __name__ == "__main__":
    main()
