#!/usr/bin/env python3
# ============================================================================
# floorplan_faults.py : faulty DEF copies for the floorplan check
# ============================================================================
import argparse
import math
import os
import re
import subprocess
import sys

import check_floorplan as floorplan


class Fault:
    def __init__(self, function, title, expected, pattern=None, argument=None, tree=False):
        self.function = function
        self.title = title
        self.expected = expected
        self.pattern = pattern
        self.argument = argument
        self.tree = tree


FAULTS = {
    "a": Fault("tie_across_channel", "tie net joined across a channel", {"Y3"}),
    "b": Fault("tie_nine_pins", "tie net with nine pins", {"Y1"}),
    "c": Fault("tie_two_values", "tie serving two values", {"Y2"}),
    "d": Fault("gate_on_trunk", "clock gate moved onto a trunk net", {"T1"}, tree=True),
    "e": Fault("region_root_moved", "region root moved 500 um", {"T2"}, tree=True),
    "f": Fault("enable_bypass", "scan enable pin joined to the port net", {"S1"}),
    "g": Fault("enable_other_branch", "scan enable pin moved to another region's branch", {"S2"}),
    "h": Fault("region_below_region", "region root fed from another region root", {"T3"}, tree=True),
}

# The square keeps b to h and has its own faults for the rules that it
# changed, one for each of its store channels.
SQUARE_FAULTS = {
    "a": Fault("pair_tie_crossed", "tie net joined across the channel of banks 0/1", {"Y3"}, "crosses the channel", 0),
    **{letter: FAULTS[letter] for letter in "bcdefgh"},
    "i": Fault("pair_tie_crossed", "tie net joined across the channel of banks 2/3", {"Y3"}, "crosses the channel", 1),
    "j": Fault("pair_tie_crossed", "tie net joined across the channel of banks 4/5", {"Y3"}, "crosses the channel", 2),
    "k": Fault("die_not_square", "die 0.96 um wider and 0.96 um lower", {"outline"}, "not square"),
    "l": Fault("die_over_goal", "die grown past the die area goal", {"outline"}, "exceeds the goal"),
    "m": Fault("netlist_grown", "netlist copy with one more line buffer macro", {"outline"}, "utilization"),
    "n": Fault("label_line_flipped", "label line buffer turned to face north, its ties with it", {"macros"},
               "faces north, wanted south"),
    "o": Fault("channel_box_dropped", "store_channel fence without its southern box", {"channels"}),
    "p": Fault("label_pin_over_store", "label pin moved over the label store", {"pins"}, "lies over the label store"),
    "q": Fault("label_register_moved", "label port register moved 500 um", {"anchors"}, "label pins' centre"),
    "r": Fault("label_spares_moved", "spare cells by the label pins moved 200 um south", {"anchors"},
               "nearest spare cell lies"),
    "s": Fault("region_root_moved", "label region root moved 500 um", {"T2"}, "clkbuf_region_label", "label", True),
    "t": Fault("region_root_moved", "store region root moved 500 um", {"T2"}, "clkbuf_region_store", "store", True),
}
# The derivative with 1024-word banks keeps b to h as well and has its
# own faults for the rules that it adds or changes.
STORE1024_FAULTS = {
    "a": Fault("pair_tie_crossed", "tie net joined across the channel of banks 0/1", {"Y3"}, "reaches 2 macros", 0),
    **{letter: FAULTS[letter] for letter in "bcdefgh"},
    "i": Fault("bank_turned", "bank 1 turned to face south, its capture flops and ties with it", {"macros"},
               "faces south, wanted north"),
    "j": Fault("bank_lowered", "bank 2 one row below the north edge, the cells under it with it", {"macros"},
               "not at the north edge"),
    "k": Fault("core_taller", "core two rows taller, the north banks moved up to its edge", {"outline"}, "not 3:2"),
    "l": Fault("die_taller", "die grown north past the die area goal", {"outline"}, "exceeds the goal"),
    "m": Fault("core_grown", "core grown at 3:2 until under the utilization band, macros kept on its edges",
               {"outline"}, "utilization"),
    "n": Fault("store_shifted", "label store moved 10 um west, the pair's channel with it", {"macros"},
               "off the west edge"),
    "o": Fault("bank_shifted", "bank 2 moved 10 um west into the gap", {"macros"}, "east of the store pair"),
    "p": Fault("cell_in_gap", "logic cell moved into the west gap", {"gaps"}, "west gap"),
    "q": Fault("range_pin_by_pair", "range pin moved beside the store pair", {"pins"}, "beside the label store pair"),
    "r": Fault("capture_flop_moved", "capture flop of bank 2 moved 50 um along its row", {"anchors"}, "lies off"),
    "s": Fault("east_spares_moved", "spare cells by the label pins moved south out of reach", {"anchors"},
               "nearest spare cell lies"),
    "t": Fault("channel_box_widened", "store_channel box widened into the gap east of the pair", {"channels"}),
    "u": Fault("region_root_moved", "store_west region root moved 500 um", {"T2"}, "clkbuf_region_store_west",
               "store_west", True),
    "v": Fault("region_root_moved", "store_east region root moved 500 um", {"T2"}, "clkbuf_region_store_east",
               "store_east", True),
    "w": Fault("bank_enable_crossed", "scan enable of bank 2's capture gate moved to the store_west branch", {"S2"},
               "of region store_east is on scanen_branch_store_west"),
    "x": Fault("capture_flop_cut", "capture flop of bank 0 taken off its bank output", {"anchors"},
               "59 captured outputs"),
    "y": Fault("label_register_moved", "label port register moved 500 um", {"anchors"}, "label pins' centre"),
    "z": Fault("bus_register_moved", "bus register of the hclk side moved 500 um", {"anchors"},
               "above the bus pins"),
    "A": Fault("region_root_moved", "label region root moved 500 um", {"T2"}, "clkbuf_region_label", "label", True),
}
LAYOUT_FAULTS = {"base": FAULTS, "square": SQUARE_FAULTS, "store1024": STORE1024_FAULTS}
# An interrupt ECO has faults of its own for the irq pin and for the spare
# clusters, which must stand as in its start layout.
IRQ_FAULTS = {
    "a": Fault("irq_other_edge", "irq moved to the north edge", {"irq"}, "on the north edge"),
    "b": Fault("irq_other_layer", "irq moved to Metal3", {"irq"}, "on Metal3"),
    "c": Fault("irq_off_pitch", "irq moved half a pitch outward", {"irq"}, "one pitch of"),
    "d": Fault("irq_missing", "irq pin taken out", {"irq"}, "no placed irq pin"),
    "e": Fault("spare_moved", "spare cell moved two rows north", {"spares"}, "was at"),
    "f": Fault("spare_taken", "spare gate input moved onto a logic net", {"spares"}, "now on"),
    "g": Fault("spare_tie_joined", "logic gate input moved onto a spare cluster's tie net", {"spares"},
               "has joined"),
}
MOVE = 500.0         # um
SPARE_NEAR = 100.0   # um, so that a moved cell keeps the spare cover
SPARE_DROP = 200.0   # um
SHIFT = 10.0         # um, macros off their planned gaps
FLOP_SHIFT = 50.0    # um, capture flop along its row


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
        self.pins = {}
        self.regions = {}
        self.die = None
        self.rows = [index for index, line in enumerate(self.lines) if line.startswith("ROW ")]
        sections = {"COMPONENTS": self.components, "NETS": self.nets, "PINS": self.pins, "REGIONS": self.regions}
        section, start = None, None
        for index, line in enumerate(self.lines):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DIEAREA"):
                    self.die = index
                if stripped.split(" ")[0] in sections:
                    section = stripped.split(" ")[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if stripped.startswith("- "):
                start = index
            if stripped.endswith(";") and start is not None:
                name = floorplan.unescape(self.lines[start].split()[1])
                sections[section][name] = (start, index)
                start = None


class Copy:
    def __init__(self, text):
        self.text = text
        self.edits = {}
        self.netlist = None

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

    def place(self, instance, x, y, dbu, orient=None):
        start, _ = self.text.components[instance]
        line = self.line(start)
        line = re.sub(r"\( -?\d+ -?\d+ \)", f"( {round(x * dbu)} {round(y * dbu)} )", line, count=1)
        if orient:
            line = re.sub(r"(\( -?\d+ -?\d+ \) )\w+", rf"\g<1>{orient}", line, count=1)
        self.edits[start] = line

    def place_port(self, port, x, y, dbu):
        start, end = self.text.pins[port]
        for index in range(start, end + 1):
            line = self.line(index)
            if re.search(r"\+ (PLACED|FIXED) \(", line):
                self.edits[index] = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \)",
                                           rf"+ \1 ( {round(x * dbu)} {round(y * dbu)} )", line, count=1)
                return
        raise CannotMake(f"{port} has no place")

    def port_layer(self, port, layer):
        start, end = self.text.pins[port]
        for index in range(start, end + 1):
            line = self.line(index)
            if "+ LAYER " in line:
                self.edits[index] = re.sub(r"\+ LAYER \S+", f"+ LAYER {layer}", line, count=1)
                return
        raise CannotMake(f"{port} has no layer")

    def drop_port(self, port, net):
        start, end = self.text.pins[port]
        for index in range(start, end + 1):
            self.edits[index] = ""
        self.remove(net, "PIN", port)

    def die(self, width, height, dbu):
        line = self.line(self.text.die)
        self.edits[self.text.die] = re.sub(r"\) \( -?\d+ -?\d+ \)", f") ( {round(width * dbu)} {round(height * dbu)} )",
                                           line, count=1)

    def move(self, instance, dx, dy, dbu):
        """Shifts an instance by (dx, dy) um from its place in this copy."""
        x, y, _ = self.located(instance)
        self.place(instance, x / dbu + dx, y / dbu + dy, dbu)

    def located(self, instance):
        start, _ = self.text.components[instance]
        match = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", self.line(start))
        if not match:
            raise CannotMake(f"{instance} is not placed")
        return int(match[1]), int(match[2]), match[3]

    def append_row(self, line):
        last = self.text.rows[-1]
        self.edits[last] = self.line(last) + line

    def region_box(self, name, old, new, dbu):
        start, end = self.text.regions[name]
        written = " ( {} {} ) ( {} {} )".format(*(round(value * dbu) for value in old))
        for index in range(start, end + 1):
            line = self.line(index)
            if written in line:
                self.edits[index] = line.replace(written, " ( {} {} ) ( {} {} )".format(
                    *(round(value * dbu) for value in new)), 1)
                return
        raise CannotMake(f"the box {old} of {name} is not written as expected")

    def write(self, path):
        with open(path, "w") as handle:
            for index, line in enumerate(self.text.lines):
                handle.write(self.edits.get(index, line))


# ----------------------------------------------------------------------------
# Layout facts
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self, def_file, netlist, plan, limits, out):
        self.netlist = netlist
        self.plan = plan
        self.limits = limits
        self.out = out
        self.text = Text(def_file)
        self.lef = floorplan.Lef([floorplan.CELL_LEF] + floorplan.MACRO_LEFS)
        self.design = floorplan.Def(def_file)
        self.wiring = floorplan.Wiring(self.design)
        self.constants, errors = floorplan.read_constants(netlist, self.lef)
        if errors:
            sys.exit(f"floorplan_faults.py: {errors[0]}")
        self.core = floorplan.core_box(def_file, self.design.dbu)
        self.macros = {}
        for name, (master, location) in self.design.components.items():
            if master in plan.masters and location:
                width, height = self.lef.size[master]
                self.macros[name] = (master, (location[0], location[1], location[0] + width, location[1] + height))
        self.boxes = {name: box for name, (_, box) in self.macros.items()}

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

    def pairs(self):
        """Label store macros that share a channel, upper one first."""
        if self.plan.name == "store1024":
            return [(floorplan.bank(0), floorplan.bank(1))]
        return floorplan.store_pairs(self.macros, self.boxes)

    def own_cells(self, macro):
        """A macro's capture flops and the ties on its pins alone."""
        master = self.macros[macro][0]
        cells = {floorplan.captured_by(self.wiring, macro, pin) for pin in self.lef.pins[master]
                 if pin.startswith("A_DOUT")}
        for net, pins in self.design.nets.items():
            sources = self.wiring.drivers.get(net, [])
            if len(sources) == 1 and self.design.components[sources[0][0]][0] in ("sg13g2_tiehi", "sg13g2_tielo") \
                    and {instance for instance, _ in self.wiring.loads.get(net, [])} == {macro}:
                cells.add(sources[0][0])
        cells.discard(None)
        return sorted(cells)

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
    roots = [f"clkbuf_region_{region}" for region in layout.plan.regions if f"clkbuf_region_{region}" in components]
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


def moved_place(layout, instance):
    """A place 500 um off in the core, clear of the halos and near a spare
    cluster, or None."""
    components = layout.design.components
    spares = [location for name, (_, location) in components.items() if name.startswith("spare_") and location]
    halo = floorplan.MACRO_HALO
    master, (x, y, _) = components[instance]
    width, height = layout.lef.size[master]
    for dx, dy in ((MOVE, 0), (-MOVE, 0), (0, MOVE), (0, -MOVE)):
        nx, ny = x + dx, y + dy
        inside = layout.core[0] <= nx and nx + width <= layout.core[2] and layout.core[1] <= ny \
            and ny + height <= layout.core[3]
        clear = all(nx + width <= box[0] - halo or nx >= box[2] + halo or ny + height <= box[1] - halo
                    or ny >= box[3] + halo for _, box in layout.macros.values())
        near = any(abs(sx - nx) + abs(sy - ny) <= SPARE_NEAR for sx, sy, _ in spares)
        if inside and clear and near:
            return nx, ny
    return None


def region_root_moved(layout, copy, region=None):
    components = layout.design.components
    regions = [region] if region else layout.plan.regions
    roots = [f"clkbuf_region_{name}" for name in regions if f"clkbuf_region_{name}" in components]
    if not roots:
        raise CannotMake(f"no region root{' for ' + region if region else ''}")
    for root in roots:
        x, y, _ = components[root][1]
        place = moved_place(layout, root)
        if place:
            copy.place(root, *place, layout.design.dbu)
            return f"{root} moved from ({x:.1f}, {y:.1f}) to ({place[0]:.1f}, {place[1]:.1f})"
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
        region = layout.plan.unit_region(instance)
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
    roots = [f"clkbuf_region_{region}" for region in layout.plan.regions if f"clkbuf_region_{region}" in components]
    if not roots:
        raise CannotMake("no region root")
    if len(roots) < 2 or not all(wiring.output(root) and wiring.pin_net.get((root, "A")) for root in roots):
        raise CannotMake("fewer than two wired region roots")
    upper, lower = roots[0], roots[-1]
    copy.move_pin(lower, "A", wiring.pin_net[(lower, "A")], wiring.output(upper))
    return f"{lower}/A moved onto {wiring.output(upper)}, the output of {upper}"


# ----------------------------------------------------------------------------
# Faults of the square
# ----------------------------------------------------------------------------
def pair_tie_crossed(layout, copy, number):
    pairs = layout.pairs()
    if number >= len(pairs):
        raise CannotMake(f"the label store has {len(pairs)} pairs")
    upper, lower = pairs[number]
    channel = (layout.boxes[upper][0], layout.boxes[lower][3], layout.boxes[upper][2], layout.boxes[upper][1])
    for net in layout.tie_nets(upper):
        tie, value, _, pins = layout.ties[net]
        x, y, _ = layout.design.components[tie][1]
        if len(pins) >= floorplan.TIE_PINS or not (channel[0] <= x <= channel[2] and channel[1] <= y <= channel[3]):
            continue
        for other in layout.tie_nets(lower, value):
            far_pins = layout.ties[other][3]
            copy.move_pin(lower, far_pins[0], other, net)
            return f"{lower}/{far_pins[0]} joined to {net} of {tie} at ({x:.1f}, {y:.1f}), over the channel"
    raise CannotMake(f"no tie of {upper} in its channel with a partner of the same value across it")


def die_not_square(layout, copy):
    width, height = layout.design.die[2], layout.design.die[3]
    copy.die(width + 2 * floorplan.SITE, height - 2 * floorplan.SITE, layout.design.dbu)
    return f"die {width:.2f} x {height:.2f} um made {width + 2 * floorplan.SITE:.2f} x {height - 2 * floorplan.SITE:.2f} um"


def die_over_goal(layout, copy):
    goal, error = floorplan.die_area_goal(layout.limits or layout.plan.limits)
    if error:
        raise CannotMake(error)
    width, height = layout.design.die[2], layout.design.die[3]
    grow = floorplan.SITE
    while (width + grow) * (height + grow) <= goal:
        grow += floorplan.SITE

    # The pins on the east and north edges stay within 1 um of the edge.
    if grow > 2 * floorplan.SITE:
        raise CannotMake(f"the goal of {goal:.0f} um2 leaves more than two sites of growth")
    copy.die(width + grow, height + grow, layout.design.dbu)
    return f"die grown by {grow:.2f} um each way to {(width + grow) * (height + grow):.0f} um2, goal {goal:.0f} um2"


def netlist_grown(layout, copy):
    text = open(layout.netlist).read()
    end = text.rfind("endmodule")
    if end < 0:
        raise CannotMake(f"no endmodule in {layout.netlist}")
    path = os.path.join(layout.out, "m_netlist_grown.v")
    with open(path, "w") as handle:
        handle.write(text[:end] + f"  {floorplan.LINE} extra_line_buffer ( );\n" + text[end:])
    copy.netlist = path
    width, height = layout.lef.size[floorplan.LINE]
    return f"{floorplan.LINE} extra_line_buffer added to the netlist copy {path}, {width * height:.0f} um2"


def label_line_flipped(layout, copy):
    components, dbu = layout.design.components, layout.design.dbu
    lines = [name for name, (master, _) in layout.macros.items() if master == floorplan.LINE and "range" not in name]
    if len(lines) != 1:
        raise CannotMake(f"{len(lines)} label line buffers")
    macro = lines[0]
    x, y, orient = components[macro][1]
    flipped = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}.get(orient)
    if flipped is None:
        raise CannotMake(f"{macro} stands in orientation {orient}")
    copy.place(macro, x, y, dbu, flipped)

    # ties mirrored about the macro's middle, so that rule Y3 still holds
    box = layout.boxes[macro]
    middle = (box[1] + box[3]) / 2
    count = 0
    for net, (tie, _, served, _) in sorted(layout.ties.items()):
        if served != macro:
            continue
        tie_x, tie_y, _ = components[tie][1]
        height = layout.lef.size[components[tie][0]][1]
        copy.place(tie, tie_x, 2 * middle - tie_y - height, dbu)
        count += 1
    return f"{macro} turned from {orient} to {flipped}, {count} ties mirrored to its new pin edge"


def channel_box_dropped(layout, copy):
    if "store_channel" not in layout.text.regions:
        raise CannotMake("no store_channel region")
    start, end = layout.text.regions["store_channel"]
    boxes = layout.design.regions.get("store_channel", [])
    if len(boxes) < 2 or start != end:
        raise CannotMake("the store_channel region is not one line of several boxes")
    x0, y0, x1, y1 = min(boxes, key=lambda box: box[1])
    dbu = layout.design.dbu
    written = f" ( {round(x0 * dbu)} {round(y0 * dbu)} ) ( {round(x1 * dbu)} {round(y1 * dbu)} )"
    line = copy.line(start)
    if written not in line:
        raise CannotMake("the southern box is not written as expected")
    copy.edits[start] = line.replace(written, "", 1)
    return f"box ({x0:.2f}, {y0:.2f}) ({x1:.2f}, {y1:.2f}) taken off store_channel"


def label_pin_over_store(layout, copy):
    column = [box for master, box in layout.macros.values() if master == floorplan.STORE]
    pins = sorted((place[0], name) for name, (_, place, special) in layout.design.pins.items()
                  if name.startswith("lbl_") and place and not special)
    if not column or not pins:
        raise CannotMake("no label store or no label pin")
    x, name = pins[0]
    y = layout.design.pins[name][1][1]
    east = max(box[2] for box in column)
    target = round((east - 20.0) / floorplan.SITE) * floorplan.SITE
    copy.place_port(name, target, y, layout.design.dbu)
    return f"{name} moved from x {x:.2f} to x {target:.2f}, west of the label store's east edge at {east:.2f}"


def label_register_moved(layout, copy):
    components = layout.design.components
    ports = sorted(name for name, (master, location) in components.items()
                   if re.fullmatch(r"u_pass_two\.(lbl_|frame_sent).*", name) and master.startswith("sg13g2_sdf")
                   and location)
    for name in ports:
        place = moved_place(layout, name)
        if place:
            x, y, _ = components[name][1]
            copy.place(name, *place, layout.design.dbu)
            return f"{name} moved from ({x:.1f}, {y:.1f}) to ({place[0]:.1f}, {place[1]:.1f})"
    raise CannotMake("no label port register with a free place 500 um away")


def bus_register_moved(layout, copy):
    components = layout.design.components
    registers = sorted(name for name, (master, location) in components.items()
                       if floorplan.BUS_REGISTERS.match(name) and master.startswith("sg13g2_sdf") and location)
    for name in registers:
        place = moved_place(layout, name)
        if place:
            x, y, _ = components[name][1]
            copy.place(name, *place, layout.design.dbu)
            return f"{name} moved from ({x:.1f}, {y:.1f}) to ({place[0]:.1f}, {place[1]:.1f})"
    raise CannotMake("no bus register with a free place 500 um away")


def label_spares_moved(layout, copy):
    components = layout.design.components
    pins = [place for name, (_, place, special) in layout.design.pins.items()
            if name.startswith("lbl_") and place and not special]
    if not pins:
        raise CannotMake("no label pin")
    centre = (sum(x for x, _ in pins) / len(pins), max(y for _, y in pins))
    moved = []
    for name, (_, location) in sorted(components.items()):
        if name.startswith("spare_") and location and floorplan.distance(location, centre) <= floorplan.SPARE_NORTH_REACH:
            copy.place(name, location[0], location[1] - SPARE_DROP, layout.design.dbu)
            moved.append(name)
    if not moved:
        raise CannotMake("no spare cell near the label pins")
    clusters = sorted({re.match(r"spare_(\d+)_", name)[1] for name in moved}, key=int)
    return f"{len(moved)} spare cells of cluster{'s' if len(clusters) > 1 else ''} {', '.join(clusters)} moved " \
           f"{SPARE_DROP:.0f} um south"


# ----------------------------------------------------------------------------
# Faults of the 1024-word store
# ----------------------------------------------------------------------------
def store_banks(layout):
    names = [floorplan.bank(number) for number in (0, 1, 2)]
    if any(name not in layout.macros for name in names):
        raise CannotMake("the label store does not have banks 0 to 2")
    return names


def flip(orient):
    flipped = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}.get(orient)
    if flipped is None:
        raise CannotMake(f"no flip of orientation {orient}")
    return flipped


def bank_turned(layout, copy):
    components, dbu = layout.design.components, layout.design.dbu
    macro = store_banks(layout)[1]
    x, y, orient = components[macro][1]
    copy.place(macro, x, y, dbu, flip(orient))

    # capture flops and ties mirrored about the bank's middle, so that they
    # stand by its new pin edge
    box = layout.boxes[macro]
    middle = (box[1] + box[3]) / 2
    cells = layout.own_cells(macro)
    for name in cells:
        master, (cell_x, cell_y, cell_orient) = components[name]
        height = layout.lef.size[master][1]
        copy.place(name, cell_x, 2 * middle - cell_y - height, dbu, flip(cell_orient))
    return f"{macro} turned from {orient} to {flip(orient)}, {len(cells)} capture flops and ties mirrored"


def bank_lowered(layout, copy):
    components, dbu = layout.design.components, layout.design.dbu
    macro = store_banks(layout)[2]
    box = layout.boxes[macro]
    drop = floorplan.ROW
    halo = floorplan.MACRO_HALO

    # the bank, its own cells, and every cell that its halo would reach
    moved = set(layout.own_cells(macro))
    for name, (master, location) in components.items():
        if name in layout.macros or location is None or master not in layout.lef.size:
            continue
        width, height = layout.lef.size[master]
        x, y, _ = location
        if x < box[2] + halo and x + width > box[0] - halo and box[1] - halo - drop < y + height <= box[1] + 0.005:
            moved.add(name)
    copy.move(macro, 0.0, -drop, dbu)
    for name in moved:
        copy.move(name, 0.0, -drop, dbu)
    return f"{macro} and {len(moved)} cells under it moved {drop:.2f} um south"


def north_banks(layout):
    return [name for name in store_banks(layout) if abs(layout.boxes[name][3] - layout.core[3]) < 0.01]


def grow_core(layout, copy, rows, sites):
    """Rows added on the north edge and sites on the east, with the macros
    on those edges moved out to them with their own cells."""
    dbu = layout.design.dbu
    up, east = rows * floorplan.ROW, sites * floorplan.SITE
    top = [layout.text.lines[index] for index in layout.text.rows
           if abs(int(layout.text.lines[index].split()[4]) / dbu + floorplan.ROW - layout.core[3]) < 0.005]
    if not top:
        raise CannotMake("no row at the north edge")
    words = top[0].split()
    orient = words[5]
    count = round((layout.core[2] - layout.core[0] + east) / floorplan.SITE)
    for row in range(rows):
        orient = "FS" if orient == "N" else "N"
        y = round((layout.core[3] + row * floorplan.ROW) * dbu)
        copy.append_row(f"ROW ROW_grown_{row} {words[2]} {round(layout.core[0] * dbu)} {y} {orient} DO {count} "
                        f"BY 1 STEP {round(floorplan.SITE * dbu)} 0 ;\n")

    moved = []
    for macro in north_banks(layout) if rows else []:
        for name in [macro] + layout.own_cells(macro):
            copy.move(name, 0.0, up, dbu)
        moved.append(macro)
    if sites:
        for macro, box in sorted(layout.boxes.items()):
            if abs(box[2] - layout.core[2]) < 0.01:
                for name in [macro] + layout.own_cells(macro):
                    copy.move(name, east, 0.0, dbu)
                moved.append(macro)
    return up, east, moved


def core_taller(layout, copy):
    up, _, moved = grow_core(layout, copy, 2, 0)
    width, height = layout.core[2] - layout.core[0], layout.core[3] - layout.core[1]
    return f"core {width:.2f} x {height:.2f} um made {width:.2f} x {height + up:.2f} um, {', '.join(moved)} moved up"


def die_taller(layout, copy):
    goal, error = floorplan.die_area_goal(layout.limits or layout.plan.limits)
    if error:
        raise CannotMake(error)
    dbu = layout.design.dbu
    width, height = layout.design.die[2], layout.design.die[3]
    rows = 1
    while width * (height + rows * floorplan.ROW) <= goal:
        rows += 1
    grow = rows * floorplan.ROW
    copy.die(width, height + grow, dbu)

    # pins on the north edge follow it
    north = [name for name, (_, place, special) in layout.design.pins.items()
             if place and not special and place[1] >= height - 1]
    for name in north:
        place = layout.design.pins[name][1]
        copy.place_port(name, place[0], place[1] + grow, dbu)
    return f"die {width:.2f} x {height:.2f} um made {width:.2f} x {height + grow:.2f} um, " \
           f"{width * (height + grow):.0f} um2 against a goal of {goal:.0f} um2, {len(north)} north pins moved"


def core_grown(layout, copy):
    cells, macros, _, error = floorplan.swap_areas(layout.netlist, layout.lef, layout.plan.masters)
    if error:
        raise CannotMake(error)
    width, height = layout.core[2] - layout.core[0], layout.core[3] - layout.core[1]
    low = layout.plan.utilization[0]
    for rows in range(1, 9):
        sites = round(floorplan.ASPECT * rows * floorplan.ROW / floorplan.SITE)
        area = (width + sites * floorplan.SITE) * (height + rows * floorplan.ROW)
        if (cells + macros) / area < low - 0.0005:
            break
    else:
        raise CannotMake("eight rows of growth keep the utilization in its band")
    if sites * floorplan.SITE >= layout.design.die[2] - layout.core[2] or \
            rows * floorplan.ROW >= layout.design.die[3] - layout.core[3]:
        raise CannotMake(f"a core {rows} rows taller and {sites} sites wider leaves the die")
    up, east, moved = grow_core(layout, copy, rows, sites)
    return f"core grown {east:.2f} um east and {up:.2f} um north to {width + east:.2f} x {height + up:.2f} um, " \
           f"{100 * (cells + macros) / area:.2f} % at the scan swap, {', '.join(moved)} moved with it"


def channel_cells(layout, upper, lower):
    """Cells in the channel between two macros of a pair."""
    x0, x1 = layout.boxes[upper][0], layout.boxes[upper][2]
    y0, y1 = layout.boxes[lower][3], layout.boxes[upper][1]
    found = []
    for name, (master, location) in layout.design.components.items():
        if name in layout.macros or location is None or master not in layout.lef.size:
            continue
        width, height = layout.lef.size[master]
        if x0 <= location[0] and location[0] + width <= x1 and y0 <= location[1] and location[1] + height <= y1:
            found.append(name)
    return found


def store_shifted(layout, copy):
    dbu = layout.design.dbu
    upper, lower, east = store_banks(layout)
    moved = set(channel_cells(layout, upper, lower))
    for macro in (upper, lower, east):
        moved.update([macro] + layout.own_cells(macro))
    for name in moved:
        copy.move(name, -SHIFT, 0.0, dbu)
    boxes = layout.design.regions.get("store_channel", [])
    for box in boxes:
        copy.region_box("store_channel", box, (box[0] - SHIFT, box[1], box[2] - SHIFT, box[3]), dbu)
    return f"banks 0 to 2 and {len(moved) - 3} cells of the channel and under the banks moved {SHIFT:.0f} um west, " \
           f"{len(boxes)} store_channel box with them"


def bank_shifted(layout, copy):
    dbu = layout.design.dbu
    macro = store_banks(layout)[2]
    cells = layout.own_cells(macro)
    for name in [macro] + cells:
        copy.move(name, -SHIFT, 0.0, dbu)
    return f"{macro} and its {len(cells)} capture flops and ties moved {SHIFT:.0f} um west"


def cell_in_gap(layout, copy):
    components, dbu = layout.design.components, layout.design.dbu
    upper, lower, _ = store_banks(layout)
    halo = floorplan.MACRO_HALO
    bottom = min(layout.boxes[upper][1], layout.boxes[lower][1]) - halo
    west = layout.boxes[upper][0] - halo

    # Spare clusters by their boxes, so that the moved cell keeps its cover.
    clusters = {}
    for name, (master, location) in components.items():
        match = re.match(r"spare_(\d+)_", name)
        if match and location:
            width, height = layout.lef.size[master]
            box = clusters.setdefault(match[1], [location[0], location[1], location[0] + width, location[1] + height])
            box[:] = [min(box[0], location[0]), min(box[1], location[1]),
                      max(box[2], location[0] + width), max(box[3], location[1] + height)]
    logic = sorted(name for name, (master, location) in components.items()
                   if location and re.match(r"sg13g2_(nand|nor|and|or)\d_", master)
                   and layout.design.status.get(name) == "PLACED" and not name.startswith(("spare_", "clkbuf", "scanen_")))
    if not logic:
        raise CannotMake("no plain logic cell")
    cover = floorplan.SPARE_COVER - 20.0
    for step in range(200):
        y = bottom + floorplan.ROW + step * floorplan.ROW
        x = layout.core[0] + 10 * floorplan.SITE
        if y > layout.core[3] - 2 * floorplan.ROW:
            break
        reach = min((math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))
                     for box in clusters.values()), default=math.inf)
        if reach > cover:
            continue
        name = min(logic, key=lambda cell: math.hypot(components[cell][1][0] - x, components[cell][1][1] - y))
        width = layout.lef.size[components[name][0]][0]
        if x + width > west:
            raise CannotMake("the west gap is narrower than a cell")
        old = components[name][1]
        copy.place(name, x, y, dbu)
        return f"{name} moved from ({old[0]:.1f}, {old[1]:.1f}) to ({x:.1f}, {y:.1f}) in the west gap"
    raise CannotMake("no place in the west gap within reach of a spare cluster")


def range_pin_by_pair(layout, copy):
    dbu = layout.design.dbu
    upper, lower, _ = store_banks(layout)
    limit = min(layout.boxes[upper][1], layout.boxes[lower][1]) - floorplan.MACRO_HALO
    pins = sorted((place[1], name) for name, (_, place, special) in layout.design.pins.items()
                  if name.split("[")[0] in ("rng_valid", "rng_ready", "rng_data") and place and not special)
    if len(pins) < 2:
        raise CannotMake("fewer than two range pins")
    (low, first), (high, last) = pins[0], pins[-1]
    target = round((limit + floorplan.ROW) / 0.42) * 0.42
    rise = target - high

    # The lowest pin drops as far, so that the range pins' centre, which
    # the capture registers and a spare cluster are held to, stays put.
    if low - rise < 1.0:
        raise CannotMake(f"no room to drop {first} by {rise:.2f} um")
    x = layout.design.pins[last][1][0]
    copy.place_port(last, x, target, dbu)
    copy.place_port(first, layout.design.pins[first][1][0], low - rise, dbu)
    return f"{last} moved from y {high:.2f} to {target:.2f}, above the pair's limit {limit:.2f}, " \
           f"and {first} from y {low:.2f} to {low - rise:.2f}"


def capture_flop_moved(layout, copy):
    dbu = layout.design.dbu
    macro = store_banks(layout)[2]
    master = layout.macros[macro][0]
    flops = sorted(flop for pin in layout.lef.pins[master] if pin.startswith("A_DOUT")
                   for flop in [floorplan.captured_by(layout.wiring, macro, pin)] if flop)
    box = layout.boxes[macro]
    for flop in flops:
        x, y, _ = layout.design.components[flop][1]
        width = layout.lef.size[layout.design.components[flop][0]][0]
        if x + FLOP_SHIFT + width <= box[2]:
            copy.place(flop, x + FLOP_SHIFT, y, dbu)
            return f"{flop} moved from x {x:.2f} to {x + FLOP_SHIFT:.2f} in its row under {macro}"
    raise CannotMake(f"no capture flop of {macro} with room {FLOP_SHIFT:.0f} um east in its row")


def capture_flop_cut(layout, copy):
    macro = store_banks(layout)[0]
    master = layout.macros[macro][0]
    for pin in sorted(layout.lef.pins[master]):
        flop = floorplan.captured_by(layout.wiring, macro, pin) if pin.startswith("A_DOUT") else None
        if flop:
            net = layout.wiring.pin_net[(flop, "D")]
            copy.remove(net, flop, "D")
            return f"{flop}/D, the capture of {macro}/{pin}, taken off {net}"
    raise CannotMake(f"no capture flop of {macro}")


def east_spares_moved(layout, copy):
    components, dbu = layout.design.components, layout.design.dbu
    places = [place for _, place, special in layout.design.pins.values() if place and not special]
    ys = [place[1] for name, (_, place, special) in layout.design.pins.items()
          if name.startswith("lbl_") and place and not special]
    if not ys:
        raise CannotMake("no label pin")
    centre = (max(x for x, _ in places), (min(ys) + max(ys)) / 2)
    near = sorted(name for name, (_, location) in components.items()
                  if name.startswith("spare_") and location
                  and floorplan.distance(location, centre) <= floorplan.SPARE_EAST_REACH)
    if not near:
        raise CannotMake("no spare cell near the label pins")

    # A cluster moved far leaves the logic by the pins without a spare
    # within the cover, so the cells go by pairs of rows only until they
    # are out of reach.
    step = 2 * floorplan.ROW
    drop = step
    while min(floorplan.distance((components[name][1][0], components[name][1][1] - drop), centre)
              for name in near) <= floorplan.SPARE_EAST_REACH + step:
        drop += step
    for name in near:
        location = components[name][1]
        copy.place(name, location[0], location[1] - drop, dbu)
    clusters = sorted({re.match(r"spare_(\d+)_", name)[1] for name in near}, key=int)
    return f"{len(near)} spare cells of cluster{'s' if len(clusters) > 1 else ''} {', '.join(clusters)} moved " \
           f"{drop:.2f} um south"


def channel_box_widened(layout, copy):
    upper, _, east = store_banks(layout)
    boxes = layout.design.regions.get("store_channel", [])
    if len(boxes) != 1:
        raise CannotMake(f"store_channel has {len(boxes)} boxes")
    box = boxes[0]
    wider = (box[0], box[1], layout.boxes[east][0], box[3])
    copy.region_box("store_channel", box, wider, layout.design.dbu)
    return f"store_channel box ({box[0]:.2f}, {box[1]:.2f}) ({box[2]:.2f}, {box[3]:.2f}) widened to x {wider[2]:.2f}, " \
           f"past the east edge of {upper}"


def bank_enable_crossed(layout, copy):
    wiring, components = layout.wiring, layout.design.components
    port = wiring.ports.get("scan_en")
    own, other = "scanen_branch_store_east", "scanen_branch_store_west"
    if own not in components or other not in components or not wiring.output(other):
        raise CannotMake("no store_east and store_west branches")
    for instance, (master, _) in sorted(components.items()):
        if not instance.startswith("u_label_store.g_bank[2].") or not (master.startswith("sg13g2_sdf") or "lgcp" in master):
            continue
        cells, end = wiring.climb(wiring.pin_net.get((instance, "SCE")), {port}, False)
        if end == port and own in cells:
            copy.move_pin(instance, "SCE", wiring.pin_net[(instance, "SCE")], wiring.output(other))
            return f"{instance}/SCE moved onto the net of {other}"
    raise CannotMake("no scan enable pin of bank 2 on the store_east branch")


# ----------------------------------------------------------------------------
# Interrupt ECO
# ----------------------------------------------------------------------------
def irq_place(layout):
    pin = layout.design.pins.get("irq")
    if pin is None or pin[1] is None or "irq" not in layout.text.pins:
        raise CannotMake("no placed irq pin")
    return pin[1]


def irq_other_edge(layout, copy):
    x, y = irq_place(layout)
    top = layout.design.die[3]
    copy.place_port("irq", x, top - 0.5, layout.design.dbu)
    return f"irq moved from ({x:.2f}, {y:.2f}) to ({x:.2f}, {top - 0.5:.2f})"


def irq_other_layer(layout, copy):
    irq_place(layout)
    layer = layout.design.pins["irq"][0]
    if layer == "Metal3":
        raise CannotMake("irq is on Metal3 already")
    copy.port_layer("irq", "Metal3")
    return f"irq moved from {layer} to Metal3"


def irq_off_pitch(layout, copy):
    x, y = irq_place(layout)
    sides = {name: ("south" if place[1] <= layout.design.die[1] + 1 else "other", place[0], place[1], layer)
             for name, (layer, place, special) in layout.design.pins.items() if place and not special}
    row, _, pitch = floorplan.bus_pins(sides)
    if not row or pitch is None:
        raise CannotMake("no bus pins on the south edge")
    step = pitch / 2 if x > row[-1][0] else -pitch / 2
    copy.place_port("irq", x + step, y, layout.design.dbu)
    return f"irq moved from x {x:.2f} to {x + step:.2f}, half of the {pitch:.2f} um pitch outward"


def irq_missing(layout, copy):
    irq_place(layout)
    net = layout.wiring.ports.get("irq")
    if net is None:
        raise CannotMake("the irq pin is on no net")
    copy.drop_port("irq", net)
    return f"irq taken out of PINS and off net {net}"


def spare_moved(layout, copy):
    components = layout.design.components
    spares = sorted(name for name, (master, location) in components.items()
                    if re.match(r"spare_\d+_", name) and location and not re.search(r"tie|fill|decap", master))
    if not spares:
        raise CannotMake("no placed spare gate")
    name = spares[0]
    x, y, _ = components[name][1]
    copy.place(name, x, y + 2 * floorplan.ROW, layout.design.dbu)
    return f"{name} moved from ({x:.2f}, {y:.2f}) to ({x:.2f}, {y + 2 * floorplan.ROW:.2f})"


def spare_taken(layout, copy):
    components, wiring = layout.design.components, layout.wiring
    for name in sorted(components):
        cluster = re.match(r"(spare_\d+)_nand2", name)
        net = wiring.pin_net.get((name, "A"))
        if not cluster or not (wiring.source(net) or "").startswith(cluster[1] + "_tie"):
            continue
        near = components[name][1]
        logic = min((other for other, (_, location) in components.items()
                     if location and not other.startswith("spare_") and wiring.kind(other) == "logic"
                     and wiring.output(other)),
                    key=lambda other: floorplan.distance(components[other][1], near))
        copy.move_pin(name, "A", net, wiring.output(logic))
        return f"{name}/A moved from its tie net {net} to {wiring.output(logic)}, the output of {logic}"
    raise CannotMake("no spare NAND2 with its A input on a tie of its cluster")


def spare_tie_joined(layout, copy):
    components, wiring = layout.design.components, layout.wiring
    ties = sorted(name for name, (master, location) in components.items()
                  if re.match(r"spare_\d+_tielo", name) and location and wiring.pin_net.get((name, "L_LO")))
    if not ties:
        raise CannotMake("no spare tie-low cell with a net")
    tie = ties[0]
    near = components[tie][1]
    logic = min((name for name, (_, location) in components.items()
                 if location and not name.startswith("spare_") and wiring.kind(name) == "logic"
                 and wiring.pin_net.get((name, "A"))),
                key=lambda name: floorplan.distance(components[name][1], near))
    net = wiring.pin_net[(tie, "L_LO")]
    copy.move_pin(logic, "A", wiring.pin_net[(logic, "A")], net)
    return f"{logic}/A moved from {wiring.pin_net[(logic, 'A')]} onto {net} of {tie}"


# ----------------------------------------------------------------------------
# Check runs
# ----------------------------------------------------------------------------
def failing_rules(def_file, netlist, arguments):
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py"),
               "--def", def_file, "--netlist", netlist, "--layout", arguments.layout, "--stage", arguments.stage]
    if arguments.limits:
        command += ["--limits", arguments.limits]
    if arguments.label_side:
        command += ["--label-side", arguments.label_side]
    if arguments.irq:
        command += ["--irq", "--start", arguments.start]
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
    parser.add_argument("--layout", choices=sorted(floorplan.LAYOUTS), default="base")
    parser.add_argument("--stage", choices=("placed", "final"), default="final",
                        help="placed leaves out the faults of the clock trunk")
    parser.add_argument("--limits", help="sign-off limits for the check, with the die area goal of the square "
                                         "or store1024")
    parser.add_argument("--label-side", choices=("east", "north"), help="label pin side for the check")
    parser.add_argument("--irq", metavar="START_DEF", dest="start",
                        help="make the faults of an interrupt ECO, whose spare clusters must stand as in START_DEF")
    parser.add_argument("--faults", help="letters of the faults to make, all of the layout's by default")
    parser.add_argument("--check", action="store_true", help="run the check on the DEF and on each copy")
    arguments = parser.parse_args()
    arguments.irq = arguments.start is not None
    faults = IRQ_FAULTS if arguments.irq else LAYOUT_FAULTS[arguments.layout]
    letters = arguments.faults if arguments.faults is not None else "".join(faults)
    if not letters or set(letters) - set(faults):
        parser.error(f"--faults takes letters of {''.join(faults)}")
    os.makedirs(arguments.out, exist_ok=True)

    layout = Layout(arguments.def_file, arguments.netlist, floorplan.LAYOUTS[arguments.layout], arguments.limits,
                    arguments.out)
    made, unmade, missed, skipped = {}, 0, 0, 0
    for letter in letters:
        fault = faults[letter]
        if fault.tree and arguments.stage == "placed":
            print(f"({letter}) {fault.title}: needs the clock tree, left out at placement")
            skipped += 1
            continue
        copy = Copy(layout.text)
        try:
            if fault.argument is None:
                change = globals()[fault.function](layout, copy)
            else:
                change = globals()[fault.function](layout, copy, fault.argument)
        except CannotMake as reason:
            print(f"({letter}) {fault.title}: cannot be made on this DEF, {reason}")
            unmade += 1
            continue
        path = os.path.join(arguments.out, f"{letter}_{fault.function}.def")
        copy.write(path)
        made[letter] = (path, copy.netlist or arguments.netlist)
        print(f"({letter}) {fault.title}: {change}")
    if not arguments.check:
        return 1 if unmade else 0

    base = failing_rules(arguments.def_file, arguments.netlist, arguments)
    base_lines = {line for lines in base.values() for line in lines}
    print(f"unedited DEF fails: {', '.join(sorted(base)) or 'nothing'}")
    for letter, (path, netlist) in made.items():
        fault = faults[letter]
        rules = failing_rules(path, netlist, arguments)
        added = {rule: [line for line in lines if line not in base_lines] for rule, lines in rules.items()}
        added = {rule: lines for rule, lines in added.items() if lines}
        matched = fault.pattern is None or any(re.search(fault.pattern, line) for lines in added.values() for line in lines)
        shown = set(added) == fault.expected and matched
        missed += not shown
        verdict = "fails as expected" if shown else "does not fail as expected"
        print(f"({letter}) {fault.title}: {verdict}, new failures {', '.join(sorted(added)) or 'none'}, "
              f"wanted {', '.join(sorted(fault.expected))}")
        for rule in sorted(added):
            for line in added[rule]:
                print(f"    {line}")
    print(f"floorplan_faults: {len(made) - missed} of {len(letters)} faults shown, "
          f"{missed} not as expected, {unmade} cannot be made on this DEF"
          + (f", {skipped} left out at placement" if skipped else ""))
    return 1 if missed or unmade else 0


if __name__ == "__main__":
    sys.exit(main())
