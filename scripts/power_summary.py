#!/usr/bin/env python3
# ============================================================================
# power_summary.py : sign-off instance power by unit and cell class
# ============================================================================
import argparse
import json
import math
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# ----------------------------------------------------------------------------
# Units and cell classes
# ----------------------------------------------------------------------------
# Synthesis flattens the hierarchy and names the logic between registers
# _N_, so only registers, clock gates, ties and macros keep their unit.
TOP_GROUPS = [
    ("(spare cells)",      re.compile(r"spare_\d+_")),
    ("(repair and hold)",  re.compile(r"(rebuffer|load_slew|fanout|max_cap|wire|split|remap|hold)\d")),
    ("(port buffers)",     re.compile(r"(input|output|pin_buffer|scan_out_buffer_?)\d")),
    ("(fill and antenna)", re.compile(r"FILLER_|ANTENNA_")),
    ("(unnamed logic)",    re.compile(r"_\d+_$")),
]

CLOCK_BUFFERS = "clock tree buffers"
CLOCK_GATES   = "clock gates"
FLOPS         = "flops"
LATCHES       = "latches"
MACROS        = "SRAM macros"
TIES          = "tie cells"
PHYSICAL      = "fill, decap and antenna"
LOGIC         = "other logic"
CLASSES = (CLOCK_BUFFERS, CLOCK_GATES, FLOPS, LATCHES, MACROS, TIES, PHYSICAL, LOGIC)
REGISTERS = (FLOPS, LATCHES)

# The sign-off counts clock gates with the clock network, and ties and fill
# cells with the combinational logic.
REPORT_FIGURES = [
    ("clock",         "clock_power_mw",         (CLOCK_BUFFERS, CLOCK_GATES)),
    ("sequential",    "sequential_power_mw",    REGISTERS),
    ("combinational", "combinational_power_mw", (LOGIC, TIES, PHYSICAL)),
    ("macro",         "macro_power_mw",         (MACROS,)),
    ("total",         "power_mw",               CLASSES),
]


def unit_of(instance):
    # A clock buffer takes the name of the net it drives, which may hold a '.'.
    if instance.startswith("clkbuf_"):
        return "(clock tree)"
    if "." in instance:
        return instance.split(".", 1)[0]
    for group, pattern in TOP_GROUPS:
        if pattern.match(instance):
            return group
    return "(other)"


def class_of(instance, cell):
    if instance.startswith("clkbuf_"):
        return CLOCK_BUFFERS
    if cell in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
        return CLOCK_GATES
    if re.match(r"sg13g2_s?df", cell):
        return FLOPS
    if re.match(r"sg13g2_dl[hl]", cell):
        return LATCHES
    if cell.startswith("RM_IHPSG13_"):
        return MACROS
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return TIES
    if re.match(r"sg13g2_(fill|decap|antenna)", cell):
        return PHYSICAL
    return LOGIC


def register_group(instance):
    base = instance.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", base)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def fail(message):
    sys.exit(f"power_summary.py: {message}")


def read_table(path):
    rows = []
    try:
        with open(path, encoding="utf-8") as handle:
            # Header
            first = handle.readline()
            if not first:
                fail(f"{path}: empty file")
            header = first.rstrip("\r\n").split("\t")
            missing = [name for name in COLUMNS if name not in header]
            if missing:
                fail(f"{path}: header lacks {', '.join(missing)}")
            index = [header.index(name) for name in COLUMNS]

            # Rows
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\r\n").split("\t")
                if len(fields) != len(header):
                    fail(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
                values = []
                for name, position in zip(COLUMNS[2:], index[2:]):
                    try:
                        value = float(fields[position])
                    except ValueError:
                        value = math.nan
                    if not math.isfinite(value):
                        fail(f"{path}:{number}: {name} '{fields[position]}' is not a number")
                    values.append(value)
                rows.append((fields[index[0]], fields[index[1]], values))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        fail(f"{path}: not a text file")

    if not rows:
        fail(f"{path}: no instances below the header")
    total = sum(values[3] for _, _, values in rows)
    if total <= 0:
        fail(f"{path}: total power {total:g} W, not above zero")
    return rows


def summarize(rows):
    # Count, then powers in W
    units, classes, registers = {}, {}, {}
    for instance, cell, values in rows:
        kind = class_of(instance, cell)
        targets = [units.setdefault(unit_of(instance), [0, 0.0, 0.0, 0.0, 0.0]),
                   classes.setdefault(kind, [0, 0.0, 0.0, 0.0, 0.0])]
        if kind in REGISTERS:
            targets.append(registers.setdefault(register_group(instance), [0, 0.0, 0.0, 0.0, 0.0]))
        for sums in targets:
            sums[0] += 1
            for position, value in enumerate(values, 1):
                sums[position] += value
    return units, classes, registers


def read_figures(path):
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        fail(f"{path}: not JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f"{path}: no figures")

    found = {}
    for _, key, _ in REPORT_FIGURES:
        value = figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path}: figure {key} is missing or not a number")
        found[key] = float(value)
    return found


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def milliwatts(watts):
    return f"{1e3 * watts:.4f}".replace("-0.0000", "0.0000")


def change(after, before):
    return "--" if before == 0 else f"{100 * (after - before) / before:+.1f}"


def power_table(title, sums, total):
    header = [title, "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"]
    rows = []
    for name, (count, internal, switching, leakage, power) in sorted(sums.items(), key=lambda item: -item[1][4]):
        rows.append([name, f"{count:,}", milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                     milliwatts(power), f"{100 * power / total:.1f}"])
    columns = [sum(group[position] for group in sums.values()) for position in range(5)]
    rows.append(["total", f"{columns[0]:,}"] + [milliwatts(value) for value in columns[1:]] + ["100.0"])
    return simple_table(header, rows)


def report_table(classes, figures):
    header = ["Sign-off figure", "Classes (mW)", "Report (mW)", "Difference (mW)", "Difference (%)"]
    rows, largest = [], (0.0, "")
    for name, key, members in REPORT_FIGURES:
        ours = 1e3 * sum(classes[member][4] for member in members if member in classes)
        theirs = figures[key]
        difference = ours - theirs
        relative = "--" if theirs == 0 else f"{100 * difference / theirs:+.2g}"
        rows.append([f"{name} ({key})", f"{ours:.4f}", f"{theirs:.4f}", f"{difference:+.2g}", relative])
        if abs(difference) >= abs(largest[0]):
            largest = (difference, name)
    return simple_table(header, rows), largest


def top_table(registers, count):
    header = ["Register", "Bits", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Per bit (uW)"]
    rows = []
    ranked = sorted(registers.items(), key=lambda item: -item[1][4])[:count]
    for name, (bits, internal, switching, leakage, power) in ranked:
        rows.append([name, f"{bits:,}", milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                     milliwatts(power), f"{1e6 * power / bits:.2f}"])
    return simple_table(header, rows)


def compare_table(title, after, before):
    header = [title, "Cells before", "Cells after", "Before (mW)", "After (mW)", "Change (mW)", "Change (%)"]
    empty = [0, 0.0, 0.0, 0.0, 0.0]
    names = sorted(set(after) | set(before),
                   key=lambda name: (-after.get(name, empty)[4], -before.get(name, empty)[4], name))
    rows = []
    for name in names:
        new, old = after.get(name, empty), before.get(name, empty)
        rows.append([name, f"{old[0]:,}", f"{new[0]:,}", milliwatts(old[4]), milliwatts(new[4]),
                     f"{1e3 * (new[4] - old[4]):+.4f}", change(new[4], old[4])])
    new_total = [sum(group[position] for group in after.values()) for position in (0, 4)]
    old_total = [sum(group[position] for group in before.values()) for position in (0, 4)]
    rows.append(["total", f"{old_total[0]:,}", f"{new_total[0]:,}", milliwatts(old_total[1]),
                 milliwatts(new_total[1]), f"{1e3 * (new_total[1] - old_total[1]):+.4f}",
                 change(new_total[1], old_total[1])])
    return simple_table(header, rows)


def positive(text):
    value = int(text)
    if value < 1:
        raise argparse.ArgumentTypeError(f"{text} is not a positive count")
    return value


def main():
    parser = argparse.ArgumentParser(description="Sums the sign-off's per-instance power table.")
    parser.add_argument("table", help="build/signoff/LEVEL/power/instances.tsv")
    parser.add_argument("--report", help="the sign-off's report.json, whose power figures are compared")
    parser.add_argument("--top", type=positive, metavar="N", help="list the N most powerful register groups")
    parser.add_argument("--compare", metavar="OTHER", help="an earlier table, shown as before")
    arguments = parser.parse_args()

    rows = read_table(arguments.table)
    units, classes, registers = summarize(rows)
    figures = read_figures(arguments.report) if arguments.report else None
    if arguments.top and not registers:
        fail(f"{arguments.table}: no flops or latches for --top")
    before = summarize(read_table(arguments.compare)) if arguments.compare else None

    # Units and classes
    total = sum(sums[4] for sums in classes.values())
    print(f"Power by unit, {arguments.table}: {len(rows):,} instances, {1e3 * total:.3f} mW")
    print()
    print(power_table("Unit", units, total))
    print()
    print(f"Power by cell class, {arguments.table}")
    print()
    print(power_table("Class", classes, total))

    # Sign-off figures
    if figures:
        table, (difference, name) = report_table(classes, figures)
        print()
        print(f"Class sums against the figures of {arguments.report}")
        print()
        print(table)
        print()
        print(f"The largest difference is {difference:+.2g} mW, in {name}.")

    # Register groups
    if arguments.top:
        print()
        print(f"The {min(arguments.top, len(registers))} most powerful of {len(registers):,} register groups")
        print()
        print(top_table(registers, arguments.top))

    # Before and after
    if before:
        print()
        print(f"Before: {arguments.compare}; after: {arguments.table}")
        print()
        print(compare_table("Unit", units, before[0]))
        print()
        print(compare_table("Class", classes, before[1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
