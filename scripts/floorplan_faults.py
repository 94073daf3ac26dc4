#!/usr/bin/env python3
# ============================================================================
# floorplan_faults.py : faulty DEF copies for the floorplan check
# ============================================================================
import argparse
import os
import re
import subprocess
import sys

import check_floorplan as floorplan

FAULTS = {
    "a": ("tie_across_channel", "tie net joined across a channel", {"Y3"}),
    "b": ("tie_nine_pins", "tie net with nine pins", {"Y1"}),
    "c": ("tie_two_values", "tie serving two values", {"Y2"}),
    "d": ("gate_on_trunk", "clock gate moved onto a trunk net", {"T1"}),
    "e": ("region_root_moved", "region root moved 500 um", {"T2"}),
    "f": ("enable_bypass", "scan enable pin joined to the port net", {"S1"}),
    "g": ("enable_other_branch", "scan enable pin moved to another region's branch", {"S2"}),
    "h": ("region_below_region", "region root fed from another region root", {"T3"}),
}
MOVE = 500.0         # um
SPARE_NEAR = 100.0   # um, so that a moved region root keeps the spare cover


class CannotMake(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF text
# ----------------------------------------------------------------------------
class Text:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.readlines()
        self.nets = {}
        self.components = {}
        section, start = None, None
        for index, line in enumerate(self.lines):
            stripped = line.strip()
            if section is None:
                if stripped.split(" ")[0] in ("COMPONENTS", "NETS"):
                    section = stripped.split(" ")[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if stripped.startswith("- "):
                start = index
            if stripped.endswith(";") and start is not None:
                name = floorplan.unescape(self.lines[start].split()[1])
                (self.nets if section == "NETS" else self.components)[name] = (start, index)
                start = None


class Copy:
    def __init__(self, text):
        self.text = text
        self.edits = {}

    def line(self, index):
        return self.edits.get(index, self.text.lines[index])

    def remove(self, net, instance, pin):
        """Takes a pin off a net and gives back its instance as written."""
        start, end = self.text.nets[net]
        for index in range(start, end + 1):
            line = self.line(index)
            for match in re.finditer(r" ?\( (\S+) (\S+) \)", line):
                if floorplan.unescape(match[1]) == instance and match[2] == pin:
                    self.edits[index] = line[:match.start()] + line[match.end():]
                    return match[1]
        raise CannotMake(f"{instance}/{pin} is not on {net}")

    def add(self, net, written, pin):
        start, _ = self.text.nets[net]
        line = self.line(start)
        head = re.match(r"\s*- \S+", line)
        self.edits[start] = head[0] + f" ( {written} {pin} )" + line[head.end():]

    def move_pin(self, instance, pin, old, new):
        self.add(new, self.remove(old, instance, pin), pin)

    def place(self, instance, x, y, dbu):
        start, _ = self.text.components[instance]
        line = self.line(start)
        self.edits[start] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {round(x * dbu)} {round(y * dbu)} )", line, count=1)

    def write(self, path):
        with open(path, "w") as handle:
            for index, line in enumerate(self.text.lines):
                handle.write(self.edits.get(index, line))


# ----------------------------------------------------------------------------
# Layout facts
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self, def_file, netlist):
        self.lef = floorplan.Lef([floorplan.CELL_LEF] + floorplan.MACRO_LEFS)
        self.design = floorplan.Def(def_file)
        self.wiring = floorplan.Wiring(self.design)
        self.constants, errors = floorplan.read_constants(netlist, self.lef)
        if errors:
            sys.exit(f"floorplan_faults.py: {errors[0]}")
        self.core = floorplan.core_box(def_file, self.design.dbu)
        self.macros = {}
        for name, (master, location) in self.design.components.items():
            if master in (floorplan.STORE, floorplan.TABLE, floorplan.LINE) and location:
                width, height = self.lef.size[master]
                self.macros[name] = (master, (location[0], location[1], location[0] + width, location[1] + height))

        # tie nets on one macro, each pin at the netlist's value: net -> (tie, value, macro, pins)
        self.ties = {}
        for net, pins in self.design.nets.items():
            sources = self.wiring.drivers.get(net, [])
            loads = self.wiring.loads.get(net, [])
            served = {instance for instance, _ in loads}
            if len(sources) != 1 or len(served) != 1 or not served <= set(self.macros):
                continue
            tie = sources[0][0]
            master = self.design.components[tie][0]
            value = int(master == "sg13g2_tiehi")
            macro = loads[0][0]
            if master in ("sg13g2_tiehi", "sg13g2_tielo") \
                    and all(self.constants.get((macro, pin)) == value for _, pin in loads):
                self.ties[net] = (tie, value, macro, sorted(pin for _, pin in loads))

    def tie_nets(self, macro=None, value=None):
        """Tie nets, fewest pins first."""
        return sorted((net for net, (_, tied, on, _) in self.ties.items()
                       if (macro is None or on == macro) and (value is None or tied == value)),
                      key=lambda net: (len(self.ties[net][3]), net))


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
def tie_across_channel(layout, copy):
    stores = sorted((box[0], name) for name, (master, box) in layout.macros.items() if master == floorplan.STORE)
    columns = sorted({round(x, 1) for x, _ in stores})
    if len(columns) != 2:
        raise CannotMake("the label store does not stand in two columns")
    west = sorted((n for x, n in stores if round(x, 1) == columns[0]), key=lambda n: -layout.macros[n][1][1])
    east = [n for x, n in stores if round(x, 1) == columns[1]]
    upper, lower = layout.macros[west[0]][1], layout.macros[west[1]][1]
    for net in layout.tie_nets():
        tie, value, macro, pins = layout.ties[net]
        x, y, _ = layout.design.components[tie][1]
        if macro not in west[:2] or len(pins) >= floorplan.TIE_PINS \
                or not (upper[0] <= x <= upper[2] and lower[3] <= y <= upper[1]):
            continue
        for other in layout.tie_nets(value=value):
            _, _, far, far_pins = layout.ties[other]
            if far in east:
                copy.move_pin(far, far_pins[0], other, net)
                return f"{far}/{far_pins[0]} joined to {net} of {tie} at ({x:.1f}, {y:.1f})"
    raise CannotMake("no tie in the west column's channel with a partner in the east column")


def tie_nine_pins(layout, copy):
    for macro in sorted(layout.macros):
        for value in (0, 1):
            nets = sorted(layout.tie_nets(macro, value), key=lambda n: layout.design.components[layout.ties[n][0]][1][:2])
            if len(nets) < 9:
                continue
            keep = nets[0]
            for net in nets[1:9]:
                for pin in layout.ties[net][3]:
                    copy.move_pin(macro, pin, net, keep)
            return f"nine tie nets of {macro} merged into {keep} of {layout.ties[keep][0]}"
    raise CannotMake("no macro with nine tie nets of one value")


def tie_two_values(layout, copy):
    for macro in sorted(layout.macros):
        high = [net for net in layout.tie_nets(macro, 1) if len(layout.ties[net][3]) < floorplan.TIE_PINS]
        low = layout.tie_nets(macro, 0)
        if high and low:
            pin = layout.ties[low[0]][3][0]
            copy.move_pin(macro, pin, low[0], high[0])
            return f"{macro}/{pin}, tied to 0 in the netlist, joined to the tiehi net {high[0]}"
    raise CannotMake("no macro with ties of both values")


def gate_on_trunk(layout, copy):
    wiring, components = layout.wiring, layout.design.components
    trunk = sorted(net for net in wiring.drivers if (wiring.source(net) or "").startswith(floorplan.TRUNK))
    if not trunk:
        raise CannotMake("no trunk net")
    roots = [f"clkbuf_region_{region}" for region in floorplan.REGIONS if f"clkbuf_region_{region}" in components]
    sinks = sorted(((len(found), root, found) for root in roots for found in [floorplan.region_sinks(wiring, root)]),
                   reverse=True)
    for _, root, found in sinks:
        gates = sorted(sink for sink in found if wiring.kind(sink) == "gate")
        if gates:
            target = wiring.pin_net.get((root, "A"))
            target = target if target in trunk else trunk[0]
            copy.move_pin(gates[0], "CLK", wiring.pin_net[(gates[0], "CLK")], target)
            return f"{gates[0]}/CLK of region root {root} moved onto trunk net {target}"
    raise CannotMake("no clock gate below a region root")


def region_root_moved(layout, copy):
    components = layout.design.components
    roots = [f"clkbuf_region_{region}" for region in floorplan.REGIONS if f"clkbuf_region_{region}" in components]
    if not roots:
        raise CannotMake("no region root")
    spares = [location for name, (_, location) in components.items() if name.startswith("spare_") and location]
    halo = floorplan.MACRO_HALO
    for root in roots:
        master, (x, y, _) = components[root]
        width, height = layout.lef.size[master]
        for dx, dy in ((MOVE, 0), (-MOVE, 0), (0, MOVE), (0, -MOVE)):
            nx, ny = x + dx, y + dy
            inside = layout.core[0] <= nx and nx + width <= layout.core[2] and layout.core[1] <= ny \
                and ny + height <= layout.core[3]
            clear = all(nx + width <= box[0] - halo or nx >= box[2] + halo or ny + height <= box[1] - halo
                        or ny >= box[3] + halo for _, box in layout.macros.values())
            near = any(abs(sx - nx) + abs(sy - ny) <= SPARE_NEAR for sx, sy, _ in spares)
            if inside and clear and near:
                copy.place(root, nx, ny, layout.design.dbu)
                return f"{root} moved from ({x:.1f}, {y:.1f}) to ({nx:.1f}, {ny:.1f})"
    raise CannotMake("no free place 500 um from a region root")


def enable_bypass(layout, copy):
    wiring, components = layout.wiring, layout.design.components
    port = wiring.ports.get("scan_en")
    branches = {name for name in components if name.startswith("scanen_branch_")}
    if port is None or not branches:
        raise CannotMake("no scan enable tree")
    for instance, (master, _) in sorted(components.items()):
        if not master.startswith("sg13g2_sdf") or instance.startswith("spare_"):
            continue
        cells, end = wiring.climb(wiring.pin_net.get((instance, "SCE")), {port}, False)
        if end == port and len(branches.intersection(cells)) == 1:
            copy.move_pin(instance, "SCE", wiring.pin_net[(instance, "SCE")], port)
            return f"{instance}/SCE moved onto the port net {port}"
    raise CannotMake("no scan enable pin below a branch root")


def enable_other_branch(layout, copy):
    wiring, components = layout.wiring, layout.design.components
    branches = {name: name[len("scanen_branch_"):] for name in components if name.startswith("scanen_branch_")}
    if not branches:
        raise CannotMake("no scan enable tree")
    if len(branches) < 2:
        raise CannotMake("a single scan enable branch")
    port = wiring.ports.get("scan_en")
    for instance, (master, _) in sorted(components.items()):
        region = floorplan.unit_region(instance)
        if not master.startswith("sg13g2_sdf") or region is None:
            continue
        cells, end = wiring.climb(wiring.pin_net.get((instance, "SCE")), {port}, False)
        above = [cell for cell in cells if branches.get(cell) == region]
        other = sorted(branch for branch, name in branches.items() if name != region)
        if end == port and len(above) == 1 and wiring.output(other[0]):
            copy.move_pin(instance, "SCE", wiring.pin_net[(instance, "SCE")], wiring.output(other[0]))
            return f"{instance}/SCE of region {region} moved onto the net of {other[0]}"
    raise CannotMake("no scan enable pin on its own region's branch")


def region_below_region(layout, copy):
    wiring, components = layout.wiring, layout.design.components
    roots = [f"clkbuf_region_{region}" for region in floorplan.REGIONS if f"clkbuf_region_{region}" in components]
    if not roots:
        raise CannotMake("no region root")
    if len(roots) < 2 or not all(wiring.output(root) and wiring.pin_net.get((root, "A")) for root in roots):
        raise CannotMake("fewer than two wired region roots")
    upper, lower = roots[0], roots[-1]
    copy.move_pin(lower, "A", wiring.pin_net[(lower, "A")], wiring.output(upper))
    return f"{lower}/A moved onto {wiring.output(upper)}, the output of {upper}"


# ----------------------------------------------------------------------------
# Check runs
# ----------------------------------------------------------------------------
def failing_rules(def_file, netlist):
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py"),
               "--def", def_file, "--netlist", netlist]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    if result.returncode not in (0, 1) or (result.returncode == 1) != bool(lines):
        sys.exit(f"floorplan_faults.py: the check did not run on {def_file}\n{result.stderr[-2000:]}")
    rules = {}
    for line in lines:
        match = re.match(r"FAIL (\w+)(?: ([TSY]\d))?:", line)
        rules.setdefault(match[2] or match[1], []).append(line)
    return rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for the faulty copies")
    parser.add_argument("--faults", default="".join(FAULTS), help="letters of the faults to make, a to h")
    parser.add_argument("--check", action="store_true", help="run the check on the DEF and on each copy")
    arguments = parser.parse_args()
    if not arguments.faults or set(arguments.faults) - set(FAULTS):
        parser.error(f"--faults takes letters of {''.join(FAULTS)}")
    os.makedirs(arguments.out, exist_ok=True)

    layout = Layout(arguments.def_file, arguments.netlist)
    text = Text(arguments.def_file)
    made, unmade, missed = {}, 0, 0
    for letter in arguments.faults:
        name, title, _ = FAULTS[letter]
        copy = Copy(text)
        try:
            change = globals()[name](layout, copy)
        except CannotMake as reason:
            print(f"({letter}) {title}: cannot be made on this DEF, {reason}")
            unmade += 1
            continue
        path = os.path.join(arguments.out, f"{letter}_{name}.def")
        copy.write(path)
        made[letter] = path
        print(f"({letter}) {title}: {change}")
    if not arguments.check:
        return 1 if unmade else 0

    base = failing_rules(arguments.def_file, arguments.netlist)
    print(f"unedited DEF fails: {', '.join(sorted(base)) or 'nothing'}")
    for letter, path in made.items():
        _, title, expected = FAULTS[letter]
        rules = failing_rules(path, arguments.netlist)
        added = set(rules) - set(base)
        shown = added == expected and not expected & set(base)
        missed += not shown
        verdict = "fails as expected" if shown else "does not fail as expected"
        print(f"({letter}) {title}: {verdict}, new failures {', '.join(sorted(added)) or 'none'}, "
              f"wanted {', '.join(sorted(expected))}")
        for rule in sorted(added):
            for line in rules[rule]:
                print(f"    {line}")
    print(f"floorplan_faults: {len(made) - missed} of {len(arguments.faults)} faults shown, "
          f"{missed} not as expected, {unmade} cannot be made on this DEF")
    return 1 if missed or unmade else 0


if __name__ == "__main__":
    sys.exit(main())
