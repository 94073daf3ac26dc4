#!/usr/bin/env python3
# ============================================================================
# placement_by_unit.py : placed cells of a DEF measured by RTL unit
# ============================================================================
import argparse
import os
import re
import sys
from collections import Counter

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
MACRO_LEFS = [os.path.join(KIT, "sg13g2_sram", "lef", name + ".lef")
              for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist",
                           "RM_IHPSG13_2P_1024x32_c2_bm_bist",
                           "RM_IHPSG13_2P_256x16_c2_bm_bist")]

# ----------------------------------------------------------------------------
# Units and other cells
# ----------------------------------------------------------------------------
UNITS = [
    "u_range_input",
    "u_range_line",
    "u_edge_unit",
    "u_label_core.u_labeler",
    "u_label_core.u_label_line",
    "u_label_core.u_table",
    "u_label_core.u_resolve",
    "u_label_core",
    "u_label_store",
    "u_pass_two",
    "u_frame_control",
    "u_bus",
    "u_reset_sync",
]
OTHERS = ["spare", "clock", "repair", "port", "tie", "antenna", "unassigned"]
LABEL_CORE_UNITS = ("u_labeler", "u_label_line", "u_table", "u_resolve")

PHYSICAL = re.compile(r"sg13g2_(fill|decap)")
CLOCK_NAME = re.compile(r"clkbuf_|clkload")
REPAIR_NAME = re.compile(r"(rebuffer|load_slew|fanout|max_cap|wire|split|hold)\d")
PORT_NAME = re.compile(r"(input|output|pin_buffer|scan_out_buffer_?)\d")

# Clock and scan pins reach every unit, so they cast no vote.
NO_VOTE_PINS = {"CLK", "SCD", "SCE", "A_CLK", "B_CLK"}

# Regions first drawn for the units, in core coordinates (um). Pass two also
# held the label output stage in the north-east corner.
PLAN_REGIONS = {
    "u_range_input": [(0, 500, 150, 860)],
    "u_edge_unit": [(150, 170, 1600, 860)],
    "u_label_core.u_resolve": [(1650, 400, 2307, 1300)],
    "u_pass_two": [(1650, 400, 2307, 1538)],
    "u_label_store": [(0, 870, 1630, 1538)],
}


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------
def read_lef(paths):
    size, outputs = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] = set()
                elif words[0] == "SIZE" and macro:
                    size[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return size, outputs


def read_def(path):
    design = {"components": {}, "nets": {}, "pins": {}, "dbu": 1000, "rows": [], "die": None}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(n) for n in re.findall(r"-?\d+", line)]
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4])))
                elif words[0] in ("COMPONENTS", "NETS", "PINS"):
                    section = words[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue

            # A net's routing starts at its first option and is skipped.
            if section == "NETS" and statement and "+" in statement[-1]:
                if line.rstrip().endswith(";"):
                    add_statement(design, section, " ".join(statement))
                    statement = []
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                add_statement(design, section, " ".join(statement))
                statement = []
    if not design["components"] or not design["rows"] or design["die"] is None:
        raise ValueError(f"{path}: no components, rows or die area")
    return design


def add_statement(design, section, text):
    dbu = design["dbu"]
    name = unescape(text.split()[1])
    if section == "COMPONENTS":
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        location = (int(place[2]) / dbu, int(place[3]) / dbu, place[4]) if place else None
        design["components"][name] = (text.split()[2], location)
    elif section == "NETS":
        connections = text.split("+")[0]
        design["nets"][name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", connections)]
    elif section == "PINS":
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if place and "USE POWER" not in text and "USE GROUND" not in text:
            design["pins"][name] = (int(place[2]) / dbu, int(place[3]) / dbu)


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Units of the cells
# ----------------------------------------------------------------------------
def named_unit(name):
    if not name.startswith("u_"):
        return None
    parts = name.split(".")
    if parts[0] == "u_label_core" and len(parts) > 1 and parts[1] in LABEL_CORE_UNITS:
        return parts[0] + "." + parts[1]
    return parts[0]


def cell_class(name, master):
    if name.startswith("spare_"):
        return "spare"
    if master.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return "tie"
    if master.startswith("sg13g2_antenna"):
        return "antenna"
    if named_unit(name):
        return named_unit(name)
    if CLOCK_NAME.match(name):
        return "clock"
    if REPAIR_NAME.match(name):
        return "repair"
    if PORT_NAME.match(name):
        return "port"
    return None


def assign_units(design, outputs):
    # Synthesis names only flops, clock gates, ties and macros after their
    # hierarchy. Every other logic cell takes the unit that most of its
    # readers belong to, and a cell that feeds only ports that of its drivers.
    components = design["components"]
    sinks, drivers = {}, {}
    for connections in design["nets"].values():
        driving = [i for i, p in connections if i != "PIN" and p in outputs.get(components[i][0], ())]
        reading = [i for i, p in connections if i != "PIN" and i not in driving and p not in NO_VOTE_PINS]
        for instance in driving:
            sinks.setdefault(instance, []).extend(reading)
        for instance in reading:
            drivers.setdefault(instance, []).extend(driving)

    unit = {}
    method = Counter()
    open_cells = set()
    for name, (master, _) in components.items():
        if PHYSICAL.match(master) or master.startswith(("sg13g2_tie", "sg13g2_antenna")):
            continue
        if named_unit(name):
            unit[name] = named_unit(name)
            method["name"] += 1
        elif not CLOCK_NAME.match(name):
            open_cells.add(name)

    # Logic between flops has no loops, so a cell is settled once all of its
    # readers are, walking each cone back from the flops it feeds.
    pending = {c: sum(1 for s in sinks.get(c, []) if s in open_cells) for c in open_cells}
    ready = [c for c in open_cells if pending[c] == 0]
    while ready:
        name = ready.pop()
        known = [unit[s] for s in sinks.get(name, []) if s in unit]
        if known:
            unit[name] = majority(known)
            method["readers"] += 1
        for driver in drivers.get(name, []):
            if driver in open_cells:
                pending[driver] -= 1
                if pending[driver] == 0:
                    ready.append(driver)

    changed = True
    while changed:
        changed = False
        for name in open_cells:
            known = [unit[d] for d in drivers.get(name, []) if d in unit]
            if name not in unit and known:
                unit[name] = majority(known)
                method["drivers"] += 1
                changed = True
    return unit, method


def majority(units):
    counts = Counter(units)
    return max(sorted(counts), key=lambda u: counts[u])


# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------
def group_cells(design, size, unit):
    core_x = min(r[0] for r in design["rows"]) / design["dbu"]
    core_y = min(r[1] for r in design["rows"]) / design["dbu"]
    groups = {}
    for name, (master, location) in design["components"].items():
        if PHYSICAL.match(master) or location is None or master.startswith("RM_"):
            continue
        group = cell_class(name, master) or unit.get(name, "unassigned")
        width, height = size[master]
        x = location[0] - core_x + width / 2
        y = location[1] - core_y + height / 2
        groups.setdefault(group, []).append((x, y, width * height))
    return groups


def percentile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))]


def summarize(key, cells):
    xs = [c[0] for c in cells]
    ys = [c[1] for c in cells]
    share = None
    if key in PLAN_REGIONS:
        inside = sum(1 for x, y, _ in cells
                     if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in PLAN_REGIONS[key]))
        share = inside / len(cells)
    return {
        "key": key,
        "cells": len(cells),
        "area": sum(c[2] for c in cells),
        "box": (min(xs), max(xs), min(ys), max(ys)),
        "middle": (percentile(xs, 0.05), percentile(xs, 0.95), percentile(ys, 0.05), percentile(ys, 0.95)),
        "centroid": (sum(xs) / len(xs), sum(ys) / len(ys)),
        "share": share,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", help="cell or macro LEF, the kit's by default")
    arguments = parser.parse_args()

    size, outputs = read_lef(arguments.lef or [CELL_LEF] + MACRO_LEFS)
    design = read_def(arguments.def_file)
    missing = sorted({m for m, _ in design["components"].values() if m not in size})
    if missing:
        print(f"placement_by_unit: no LEF for {len(missing)} masters, first {missing[0]}")
        return 1

    unit, method = assign_units(design, outputs)
    groups = group_cells(design, size, unit)
    rows = [summarize(key, groups[key]) for key in UNITS + OTHERS if key in groups]

    # Core coordinates. The middle box spans 5 to 95 % of the cells on each axis.
    print(f"{'unit':27s} {'cells':>6s} {'um2':>7s}  {'box, all cells':21s} "
          f"{'box, middle 90 %':21s} {'centroid':10s} {'in plan':>7s}")
    for row in rows:
        box = "{:.0f}-{:.0f} x {:.0f}-{:.0f}".format(*row["box"])
        middle = "{:.0f}-{:.0f} x {:.0f}-{:.0f}".format(*row["middle"])
        centroid = "{:.0f}, {:.0f}".format(*row["centroid"])
        share = "--" if row["share"] is None else f"{100 * row['share']:.0f} %"
        print(f"{row['key']:27s} {row['cells']:6d} {row['area']:7.0f}  {box:21s} {middle:21s} {centroid:10s} {share:>7s}")
    print(f"placement_by_unit: {sum(r['cells'] for r in rows)} cells, {sum(r['area'] for r in rows):.0f} um2; "
          f"unit by name {method['name']}, by readers {method['readers']}, by drivers {method['drivers']}, "
          f"none {len(groups.get('unassigned', []))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
