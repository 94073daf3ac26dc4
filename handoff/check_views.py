#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views of a level against its layout
# ============================================================================
import argparse
import filecmp
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import read_def, signal_pins  # noqa: E402

CORNERS = {
    "slow_1p08V_125C": (1.08, 125.0, 1.12),
    "typ_1p20V_25C": (1.20, 25.0, 1.0),
    "fast_1p32V_m40C": (1.32, -40.0, 0.88),
}
CLOCKS = ("clk", "hclk")
TOP_LAYER = "TopMetal1"
OUTPUT_LOAD = 0.020
SCALE_TOLERANCE = 0.001


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = []
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"\\]+|[(){}:;,]')


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
        elif tokens[index + 1] == ":":
            end = tokens.index(";", index)
            stack[-1].attrs[token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif tokens[index + 1] == "(":
            close = tokens.index(")", index)
            args = [t.strip('"') for t in tokens[index + 2:close] if t != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].complex.append((token, args))
                index = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        else:
            sys.exit(f"check_views.py: cannot read {path} at '{token}'")
    return root.children[0]


def liberty_pins(cell):
    """{pin: (direction, group)} with bus members taking the bus's direction."""
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.args[0]] = (pin.attrs.get("direction"), pin)
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin.args[0]] = (pin.attrs.get("direction", bus.attrs.get("direction")), pin)
    return pins


def interpolate(points, values, at):
    """Linear in one index, extrapolated beyond its ends."""
    if len(points) == 1:
        return values[0]
    upper = next((i for i in range(1, len(points)) if points[i] >= at), len(points) - 1)
    x0, x1 = points[upper - 1], points[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (at - x0) / (x1 - x0)


def delay_at(table, templates, load):
    """A delay table's value for a sharp clock edge and the given load."""
    index = dict(templates.get(table.args[0] if table.args else "", {}))
    first_row = None
    for kind, args in table.complex:
        if kind in ("index_1", "index_2"):
            index[kind] = [float(v) for v in args[0].split(",")]
        elif kind == "values":
            first_row = [float(v) for v in args[0].split(",")]
    if first_row is None or "index_2" not in index:
        sys.exit(f"check_views.py: a clock-to-output table without a load index ({table.kind})")
    return interpolate(index["index_2"], first_row, load)


def first_values(timing, names):
    """The value at the first index, the fastest clock edge, of each table."""
    values = []
    for table in timing.children:
        if table.kind in names:
            for kind, args in table.complex:
                if kind == "values":
                    values.append(float(args[0].split(",")[0]))
    return values


def clock_to_output(pins, templates, load):
    """{output: (early, late)} from a sharp clock edge into the load. The
    model puts the early delays into the arcs that carry an sdf_cond."""
    delays = {}
    for name, (direction, pin) in pins.items():
        if direction != "output":
            continue
        early, late = [], []
        for timing in pin.find("timing"):
            if timing.attrs.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            values = [delay_at(table, templates, load) for table in timing.children
                      if table.kind in ("cell_rise", "cell_fall")]
            if "sdf_cond" in timing.attrs:
                early += values
            else:
                late += values
        if late:
            delays[name] = (min(early or late), max(late))
    return delays


def has_arc(pin, clock):
    """Whether a pin has a clock-to-output arc from the rising edge of clock."""
    return any(timing.attrs.get("related_pin") == clock and timing.attrs.get("timing_type") == "rising_edge"
               for timing in pin.find("timing"))


def table_templates(library):
    templates = {}
    for template in library.find("lu_table_template"):
        templates[template.args[0]] = {kind: [float(v) for v in args[0].split(",")]
                                       for kind, args in template.complex if kind.startswith("index_")}
    return templates


def minimum_period(pin):
    for timing in pin.find("timing"):
        if timing.attrs.get("timing_type") == "minimum_period":
            values = first_values(timing, ("rise_constraint", "fall_constraint"))
            if values:
                return max(values)
    return None


def clock_tree(pin):
    """(earliest, latest) insertion at the clock pin, for a sharp edge."""
    found = {}
    for timing in pin.find("timing"):
        kind = timing.attrs.get("timing_type", "")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            found[kind] = first_values(timing, ("cell_rise", "cell_fall"))
    if len(found) != 2:
        return None
    return min(found["min_clock_tree_path"]), max(found["max_clock_tree_path"])


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(path):
    """Macro name, size, pins {name: (direction, [(layer, rect)])} and obstruction layers."""
    macro = size = None
    pins = {}
    obstructions = set()
    layers = set()
    section = pin = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section, pin = "pin", words[1]
                pins[pin] = [None, []]
            elif words[0] == "DIRECTION" and section == "pin":
                pins[pin][0] = words[1]
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "LAYER":
                layer = words[1]
                layers.add(layer)
                if section == "obs":
                    obstructions.add(layer)
            elif words[0] == "RECT" and section == "pin":
                pins[pin][1].append((layer, tuple(float(w) for w in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                section = None
    return macro, size, pins, obstructions, layers


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, passed, what, detail=""):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {what}" + (f": {detail}" if detail else ""))
        if not passed:
            self.failed += 1

    def note(self, text=""):
        self.lines.append(text)


def names(items, count=5):
    items = sorted(items)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def spef_summary(path):
    """Design name, port names, net count and total capacitance of a SPEF."""
    design = None
    ports = []
    nets = 0
    total = 0.0
    in_ports = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*"):
                in_ports = line.startswith("*PORTS")
                if line.startswith("*DESIGN "):
                    design = line.split('"')[1]
                elif line.startswith("*D_NET"):
                    nets += 1
                    total += float(line.split()[-1])
            elif in_ports and line.strip():
                ports.append(line.split()[0])
    return design, ports, nets, total


def main():
    parser = argparse.ArgumentParser(description="Check a level's hand-off views against its layout.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--layout", required=True, help="folder with ccl.def, ccl.v and ccl.gds")
    parser.add_argument("--output-port", action="append", default=[], metavar="NAME:CLOCK:EDGE",
                        help="an output that the level must have, on this die edge, timed from this clock")
    args = parser.parse_args()
    added = []
    for text in args.output_port:
        fields = text.split(":")
        if len(fields) != 3 or fields[2] not in ("south", "east", "north", "west"):
            sys.exit(f"check_views.py: --output-port {text} is not NAME:CLOCK:EDGE")
        added.append(tuple(fields))

    level = args.level
    view = lambda suffix: os.path.join(args.folder, level + suffix)  # noqa: E731
    report = Report()
    report.note(f"{level}: hand-off views in {args.folder}")
    report.note()

    for suffix in [".gds", ".v", ".lef", "_func.sdc", "_shift.sdc", "_pins.txt"] + \
            [f"_{corner}{ext}" for corner in CORNERS for ext in (".lib", ".spef")]:
        report.check(os.path.isfile(view(suffix)) and os.path.getsize(view(suffix)) > 0, f"file {level}{suffix}")
    if report.failed:
        print("\n".join(report.lines))
        sys.exit(1)

    units, die, pins = read_def(os.path.join(args.layout, "ccl.def"))
    die_um = (die[2] / units - die[0] / units, die[3] / units - die[1] / units)
    signals = {pin.name: pin for pin in pins if pin.use not in ("POWER", "GROUND")}
    directions = {name: pin.direction.lower() for name, pin in signals.items()}

    # Layout and netlist
    report.check(filecmp.cmp(view(".gds"), os.path.join(args.layout, "ccl.gds"), shallow=False),
                 "GDS equals the layout's merged GDS")
    with open(view(".v")) as handle:
        netlist = handle.read()
    header = re.search(r"module\s+ccl\s*\((.*?)\);", netlist, re.S)
    ports = set(re.sub(r"\s", "", header.group(1)).split(",")) if header else set()
    declared = set()
    for kind, width, body in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", netlist, re.M):
        for name in re.sub(r"\s", "", body).split(","):
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                declared |= {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
            else:
                declared.add(name)
    report.check(bool(header) and declared == set(signals),
                 "netlist module ccl has every port of the DEF",
                 names(set(signals) ^ declared) if declared != set(signals) else f"{len(declared)} ports")
    chained = len(re.findall(r"\.SCE\(", netlist))
    report.check(chained > 0 and "scan_in" in ports and "scan_out" in ports, "netlist has scan flops and ports",
                 f"{chained} scan enable pins")

    # Abstract
    macro, size, lef_pins, obstructions, lef_layers = read_lef(view(".lef"))
    report.check(macro == "ccl", "LEF macro is ccl", str(macro))
    report.check(size is not None and all(abs(a - b) < 1e-6 for a, b in zip(size, die_um)),
                 "LEF size equals the DEF die", f"{size} against {die_um}")
    missing = set(p.name for p in pins) - set(lef_pins)
    extra = set(lef_pins) - set(p.name for p in pins)
    report.check(not missing and not extra, "LEF has every DEF pin and no other",
                 names(missing | extra) if missing or extra else f"{len(lef_pins)} pins")
    wrong = [name for name, pin in signals.items()
             if name in lef_pins and (lef_pins[name][0] or "").lower() != directions[name]]
    report.check(not wrong, "LEF pin directions equal the DEF's", names(wrong))
    misplaced = []
    for name, pin in signals.items():
        if name not in lef_pins:
            continue
        expected = [(layer, ((x1 - die[0]) / units, (y1 - die[1]) / units, (x2 - die[0]) / units, (y2 - die[1]) / units))
                    for layer, x1, y1, x2, y2 in pin.rects()]
        found = lef_pins[name][1]
        if len(found) != len(expected) or any(
                a[0] != b[0] or any(abs(x - y) > 1e-6 for x, y in zip(a[1], b[1])) for a, b in zip(found, expected)):
            misplaced.append(name)
    report.check(not misplaced, "LEF pin shapes and layers equal the DEF's", names(misplaced))
    supplies = [name for name in ("VDD", "VSS") if name in lef_pins]
    supply_layers = {layer for name in supplies for layer, _ in lef_pins[name][1]}
    report.check(len(supplies) == 2 and supply_layers == {TOP_LAYER}, "LEF supply pins on TopMetal1",
                 ", ".join(sorted(supply_layers)))
    report.check(TOP_LAYER in obstructions and "TopMetal2" not in lef_layers,
                 "LEF obstructions reach TopMetal1 and nothing is on TopMetal2", ", ".join(sorted(obstructions)))
    rows = signal_pins(units, die, pins)
    for name, clock, edge in added:
        row = next((row for row in rows if row[1] == name), None)
        report.check(row is not None and row[0] == edge and directions[name] == "output",
                     f"DEF has the output {name} on the {edge} edge",
                     f"{row[0]} edge, {row[3]} at x {row[4]:.2f} y {row[5]:.2f} um" if row else "no such pin")
    with open(view("_pins.txt")) as handle:
        listed = [line.split()[2] for line in handle if line.split() and line.split()[0] in
                  ("south", "east", "north", "west")]
    report.check(listed == [row[1] for row in rows], "pin order lists every signal pin in edge order",
                 f"{len(listed)} pins")

    # Constraints
    for mode in ("func", "shift"):
        with open(view(f"_{mode}.sdc")) as handle:
            text = handle.read()
        clocks = set(re.findall(r"create_clock\s+-name\s+(\S+)", text))
        report.check(clocks == set(CLOCKS) and not re.search(r"^\s*source\s+constraints/", text, re.M),
                     f"{mode} constraints define clk and hclk and source no project file")
        for name, _, _ in added:
            bounds = re.findall(r"^\s*set_output_delay\s.*(-max|-min).*\[get_ports\s+\{?" + re.escape(name) + r"\}?\]",
                                text, re.M)
            report.check(sorted(set(bounds)) == ["-max", "-min"], f"{mode} constraints bound {name} both ways",
                         ", ".join(sorted(set(bounds))) or "no output delay")

    # Parasitics
    summaries = {corner: spef_summary(view(f"_{corner}.spef")) for corner in CORNERS}
    typical = summaries["typ_1p20V_25C"]
    spef_ports = set(typical[1])
    report.check(spef_ports == set(signals), "SPEF ports equal the DEF's signal pins",
                 names(spef_ports ^ set(signals)) if spef_ports != set(signals) else f"{len(spef_ports)} ports")
    for corner, (_, _, scale) in CORNERS.items():
        design, _, nets, total = summaries[corner]
        ratio = total / typical[3] if typical[3] else 0.0
        report.check(design == "ccl" and nets == typical[2] and abs(ratio - scale) < SCALE_TOLERANCE,
                     f"SPEF {corner}", f"{nets} nets, {total:.1f} pF of wire, {ratio:.3f} of typical")

    # Timing views
    delays = {}
    figures = []
    periods = {}
    for corner, (voltage, temperature, _) in CORNERS.items():
        library = read_liberty(view(f"_{corner}.lib"))
        cells = library.find("cell")
        report.check(len(cells) == 1 and cells[0].args == ["ccl"], f"Liberty {corner} holds the cell ccl")
        if len(cells) != 1:
            continue
        report.check(abs(float(library.attrs.get("nom_voltage", 0)) - voltage) < 1e-6 and
                     abs(float(library.attrs.get("nom_temperature", 999)) - temperature) < 1e-6,
                     f"Liberty {corner} is at {voltage} V and {temperature:g} C")
        lib_pins = liberty_pins(cells[0])
        missing = set(signals) - set(lib_pins)
        extra = set(lib_pins) - set(signals)
        wrong = [name for name in signals if name in lib_pins and lib_pins[name][0] != directions[name]]
        report.check(not missing and not extra and not wrong, f"Liberty {corner} has every port with its direction",
                     names(missing | extra | set(wrong)) if missing or extra or wrong else f"{len(lib_pins)} ports")
        mean = dict(re.findall(r"(\w+) (\d+\.\d+) ns", library.attrs.get("comment", "")))
        for clock in CLOCKS:
            direction, pin = lib_pins.get(clock, (None, None))
            tree = clock_tree(pin) if pin is not None else None
            report.check(pin is not None and pin.attrs.get("clock") == "true" and tree is not None and clock in mean,
                         f"Liberty {corner} gives the insertion of {clock}")
            if tree is not None and clock in mean:
                figures.append((corner, clock, tree[0], float(mean[clock]), tree[1]))
            if pin is not None and minimum_period(pin) is not None:
                periods[(corner, clock)] = minimum_period(pin)
        delays[corner] = clock_to_output(lib_pins, table_templates(library), OUTPUT_LOAD)
        for name, clock, _ in added:
            direction, pin = lib_pins.get(name, (None, None))
            report.check(direction == "output" and has_arc(pin, clock), f"Liberty {corner} times {name} from {clock}")
        outputs = [name for name, direction in directions.items() if direction == "output"]
        report.check(len(delays[corner]) > 0, f"Liberty {corner} has clock-to-output arcs",
                     f"{len(delays[corner])} of {len(outputs)} outputs")

    slow, fast = delays.get("slow_1p08V_125C", {}), delays.get("fast_1p32V_m40C", {})
    common = sorted(set(slow) & set(fast))
    slower = [name for name in common if fast[name][0] >= slow[name][0] or fast[name][1] >= slow[name][1]]
    report.check(bool(common) and set(slow) == set(fast) and not slower,
                 "fast clock-to-output below slow on every output, early and late", names(slower))

    # A view written with the slow corner loaded as well carried the slow
    # corner's minimum period.
    for clock in CLOCKS:
        found = [periods.get((corner, clock)) for corner in CORNERS]
        report.check(None not in found and found[0] > found[1] > found[2],
                     f"minimum period of {clock} falls from slow to fast",
                     " / ".join("--" if value is None else f"{value:.3f}" for value in found) + " ns")

    # Figures
    report.note()
    report.note("Clock insertion for a sharp edge at the clock pin (ns):")
    report.note(f"{'corner':<17} {'clock':<5} {'earliest':>9} {'mean':>9} {'latest':>9}")
    for corner, clock, early, mean, late in figures:
        report.note(f"{corner:<17} {clock:<5} {early:>9.3f} {mean:>9.3f} {late:>9.3f}")
    report.note()
    report.note(f"Clock-to-output into {OUTPUT_LOAD * 1000:.0f} fF for a sharp clock edge, early / late (ns):")
    report.note(f"{'output':<18} " + " ".join(f"{corner:>16}" for corner in CORNERS))
    shown = ["rng_ready", "lbl_valid", "lbl_data[0]", "hrdata[0]", "scan_out[0]"] + [name for name, _, _ in added]
    latest = max(slow, key=lambda name: slow[name][1]) if slow else None
    if latest and latest not in shown:
        shown.append(latest)
    for name in shown:
        if name in common:
            report.note(f"{name:<18} " + " ".join(f"{delays[corner][name][0]:>7.3f} / {delays[corner][name][1]:>5.3f}"
                                                    for corner in CORNERS if name in delays.get(corner, {})))
    report.note(f"{'latest':<18} " + " ".join(f"{'':>7}   {max(late for _, late in delays[corner].values()):>5.3f}"
                                               for corner in CORNERS if delays.get(corner)))
    report.note()
    passed = sum(line.startswith("PASS") for line in report.lines)
    report.note(f"{passed} passed, {report.failed} failed")
    print("\n".join(report.lines))
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
