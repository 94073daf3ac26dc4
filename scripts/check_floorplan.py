#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design held to the floorplan and scan plan
# ============================================================================
import argparse
import os
import re
import sys
import tomllib

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
STORE = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TABLE = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
LINE = "RM_IHPSG13_2P_256x16_c2_bm_bist"
WIDE_STORE = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
MACRO_LEFS = [os.path.join(KIT, "sg13g2_sram", "lef", name + ".lef") for name in (STORE, TABLE, LINE, WIDE_STORE)]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
UTILIZATION = (0.50, 0.60)
MACRO_HALO = 12.0
STORE_CHANNEL = (40.0, 120.0)
CHAINS = 8
CORE_CHAINS = 7
SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
PHYSICAL = re.compile(r"sg13g2_(fill|decap)")
RESET_REACH = 60.0       # reset synchronizer flops from rst_n, um
CAPTURE_REACH = 120.0    # range capture registers from the range pins' centre, um
SPARE_WEST_REACH = 60.0  # nearest spare cluster cell from the range pins' centre, um
CAPTURE_REGISTERS = 20
REGION_REACH = 150.0     # region root from the centroid of its sinks, Manhattan, cell centres, um
TIE_PINS = 8
TIE_REACH = 60.0         # tie cell from its macro's pin edge, um

# ----------------------------------------------------------------------------
# Square derivative
# ----------------------------------------------------------------------------
SITE = 0.48                # die width against height, um
SQUARE_UTILIZATION = (0.595, 0.605)
SCAN_TWINS = {
    "sg13g2_dfrbp_1":  "sg13g2_sdfrbp_1",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
STORE_PAIRS = 3
PAIR_GAP = 2 * MACRO_HALO
LABEL_REGISTERS = 21
LABEL_REACH = 100.0        # label port registers from the label pins' centre, um
SPARE_NORTH_REACH = 90.0   # nearest spare cluster cell from the label pins' centre, um
STORE_ROOT_OFFSET = 10.0   # store region root beyond the column's east halo, um

# ----------------------------------------------------------------------------
# 1024-word store derivative
# ----------------------------------------------------------------------------
ROW = 3.78
STORE1024_UTILIZATION = (0.525, 0.535)
WEST_GAP = 80.0            # store pair from the west core edge, um
BANK_GAP = 120.0           # bank 2 east of the store pair, um
GAP_TOLERANCE = SITE
CAPTURE_FLOPS = 60         # per bank
CAPTURE_LEVELS = 6         # cells from a bank output to its capture flop, the flop included
CAPTURE_DEPTH = MACRO_HALO + 3 * ROW   # capture flop from its pin edge: halo, a row of grid, its two rows, um
SPARE_EAST_REACH = 90.0    # nearest spare cluster cell from the label pins' centre, um
BUS_REGISTERS = re.compile(r"u_bus\.(u_ahb_regs\.|u_config_cdc\.holding|u_status_cdc\.snapshot)")
BUS_REACH = (20.0, 250.0)  # hclk side registers beyond the bus pins' span and above the south edge, um


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
def bank(number):
    return f"u_label_store.g_bank[{number}].u_memory.u_macro"


class Layout:
    def __init__(self, name, regions, columns, units, netlist, limits=None, store=STORE, banks=6,
                 utilization=SQUARE_UTILIZATION):
        self.name = name
        self.regions = regions
        self.columns = columns
        self.units = units
        self.netlist = netlist
        self.limits = limits
        self.store = store
        self.banks = banks
        self.masters = (store, TABLE, LINE)
        self.utilization = utilization

    def unit_region(self, instance):
        for prefix, region in self.units:
            if instance.startswith(prefix):
                return region
        return None


BASE_UNITS = [
    ("u_range_input", "range"), ("u_range_line", "range"), ("u_edge_unit", "edge"),
    ("u_label_store.g_bank[0]", "store_west"), ("u_label_store.g_bank[1]", "store_west"),
    ("u_label_store.g_bank[2]", "store_west"), ("u_label_store.g_bank[3]", "store_east"),
    ("u_label_store.g_bank[4]", "store_east"), ("u_label_store.g_bank[5]", "store_east"),
    ("u_label_store", "edge"), ("u_label_core", "core"), ("u_pass_two", "pass"),
    ("u_bus", "bus"), ("u_frame_control", "bus"), ("u_reset_sync", "reset"),
]
SQUARE_UNITS = [
    ("u_range_input", "range"), ("u_range_line", "range"), ("u_edge_unit", "edge"),
    ("u_label_store.g_bank[", "store"), ("u_label_store", "edge"), ("u_label_core", "core"),
    ("u_pass_two.lbl_", "label"), ("u_pass_two.frame_sent", "label"), ("u_pass_two", "pass"),
    ("u_bus", "bus"), ("u_frame_control", "bus"), ("u_reset_sync", "reset"),
]
STORE1024_UNITS = [
    ("u_range_input", "range"), ("u_range_line", "range"), ("u_edge_unit", "edge"),
    ("u_label_store.g_bank[0]", "store_west"), ("u_label_store.g_bank[1]", "store_west"),
    ("u_label_store.g_bank[2]", "store_east"),
    ("u_label_store", "edge"), ("u_label_core", "core"),
    ("u_pass_two.lbl_", "label"), ("u_pass_two.frame_sent", "label"), ("u_pass_two", "pass"),
    ("u_bus", "bus"), ("u_frame_control", "bus"), ("u_reset_sync", "reset"),
]
LAYOUTS = {
    "base": Layout("base",
                   ("range", "edge", "store_west", "store_east", "core", "pass", "bus", "reset", "spare"),
                   {"store_west": [bank(n) for n in (0, 1, 2)], "store_east": [bank(n) for n in (3, 4, 5)]},
                   BASE_UNITS, "build/flow/synth/ccl.v"),
    "square": Layout("square",
                     ("range", "edge", "store", "core", "pass", "label", "bus", "reset", "spare"),
                     {"store": [bank(n) for n in range(6)]},
                     SQUARE_UNITS, "build/square/synth/ccl.v", "signoff/ccl_square.limits.toml"),
    "store1024": Layout("store1024",
                        ("range", "edge", "store_west", "store_east", "core", "pass", "label", "bus", "reset",
                         "spare"),
                        {"store_west": [bank(0), bank(1)], "store_east": [bank(2)]},
                        STORE1024_UNITS, "build/store1024/synth/ccl.v", "signoff/ccl_store1024.limits.toml",
                        WIDE_STORE, 3, STORE1024_UTILIZATION),
}


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.pins = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.pins[macro] = {}
                elif words[0] == "SIZE" and macro:
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "RECT" and pin and macro:
                    self.pins[macro].setdefault(pin, []).append(tuple(float(w) for w in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None


class Def:
    def __init__(self, path):
        self.components = {}
        self.status = {}
        self.pins = {}
        self.nets = {}
        self.regions = {}
        self.special_layers = set()
        self.signal_layers = set()
        self.die = None
        self.dbu = 1000
        self.sections = set()
        self.unread = []
        self.read(path)

    def read(self, path):
        section = None
        statement = ""
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if section is None:
                    if stripped.startswith("UNITS DISTANCE MICRONS"):
                        self.dbu = int(stripped.split()[3])
                    elif stripped.startswith("DIEAREA"):
                        numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                        self.die = [n / self.dbu for n in numbers]
                    elif stripped.split(" ")[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS"):
                        section = stripped.split(" ")[0]
                        self.sections.add(section)
                    continue
                if stripped.startswith("END " + section):
                    if statement.strip():
                        self.unread.append(statement.strip())
                    section = None
                    statement = ""
                    continue
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                self.parse(section, statement.strip())
                statement = ""

    def parse(self, section, text):
        if not re.match(r"- \S+", text):
            self.unread.append(text)
            return
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+)", text)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not match:
                self.unread.append(text)
            else:
                location = None
                if place:
                    location = (int(place[2]) / self.dbu, int(place[3]) / self.dbu, place[4])
                    self.status[unescape(match[1])] = place[1]
                self.components[unescape(match[1])] = (match[2], location)
        elif section == "PINS":
            name = re.match(r"- (\S+)", text)[1]
            layer = re.search(r"\+ LAYER (\S+)", text)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            special = "+ SPECIAL" in text or "USE POWER" in text or "USE GROUND" in text
            self.pins[unescape(name)] = (layer[1] if layer else None,
                                         (int(place[2]) / self.dbu, int(place[3]) / self.dbu) if place else None,
                                         special)
        elif section == "NETS":
            name = re.match(r"- (\S+)", text)[1]
            connections = text.split(" + ")[0]
            self.nets[unescape(name)] = [(unescape(a), unescape(b))
                                         for a, b in re.findall(r"\( (\S+) (\S+) \)", connections)]
            self.signal_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", text))
        elif section == "SPECIALNETS":
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\S+)", text))
        elif section == "REGIONS":
            name = re.match(r"- (\S+)", text)[1]
            corners = [(int(x) / self.dbu, int(y) / self.dbu) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", text)]
            if len(corners) % 2:
                self.unread.append(text)
            self.regions[unescape(name)] = [corners[i] + corners[i + 1] for i in range(0, len(corners) - 1, 2)]


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layout", choices=sorted(LAYOUTS), default="base",
                        help="base for the 3:2 core, square for the square derivative, store1024 for the "
                             "derivative with 1024-word label store banks")
    parser.add_argument("--setup", default="flow/setup.tcl")
    parser.add_argument("--label-side", choices=("east", "north"),
                        help="east for revision A (default), north for revision B; north on the square, "
                             "east on store1024")
    parser.add_argument("--netlist",
                        help="synthesized netlist, for the constants of the macro pins and the square's "
                             "utilization (default: the layout's)")
    parser.add_argument("--limits", help="sign-off limits with the die area goal of the square or store1024 "
                                         "(default: the layout's)")
    parser.add_argument("--stage", choices=("placed", "final"), default="final",
                        help="placed skips the clock trunk, which the tree stage builds")
    parser.add_argument("--irq", action="store_true",
                        help="hold the irq pin beside the bus pins on the south edge, on their layer and pitch")
    parser.add_argument("--start", metavar="DEF",
                        help="start layout of an all-layer ECO, whose spare clusters must stand unchanged")
    arguments = parser.parse_args()
    layout = LAYOUTS[arguments.layout]
    netlist = arguments.netlist or layout.netlist
    label_side = arguments.label_side or ("north" if layout.name == "square" else "east")
    if layout.name == "square" and label_side != "north":
        parser.error("the square has its label pins on the north edge")
    if layout.name == "store1024" and label_side != "east":
        parser.error("store1024 has its label pins on the east edge")

    lef = Lef([CELL_LEF] + MACRO_LEFS)
    design = Def(arguments.def_file)
    faults = []
    report = []
    for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if section not in design.sections:
            faults.append(f"def: no {section} section in {arguments.def_file}")
    for statement in design.unread[:5]:
        faults.append(f"def: cannot read '{statement[:80]}'")
    if len(design.unread) > 5:
        faults.append(f"def: {len(design.unread)} statements in all cannot be read")

    # ------------------------------------------------------------------------
    # Outline and utilization
    # ------------------------------------------------------------------------
    xs, ys = design.die[0::2], design.die[1::2]
    if len(design.die) != 4:
        faults.append("outline: the die is not a rectangle")
    die_width, die_height = max(xs) - min(xs), max(ys) - min(ys)
    rows = core_box(arguments.def_file, design.dbu)
    core_width, core_height = rows[2] - rows[0], rows[3] - rows[1]
    if layout.name == "base":
        aspect = core_width / core_height
        report.append(f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}")
        if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
            faults.append(f"outline: core aspect {aspect:.3f}, wanted {ASPECT} +- {ASPECT_TOLERANCE}")
    elif layout.name == "square":
        report.append(f"die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
        if abs(die_width - die_height) > SITE + 1e-6:
            faults.append(f"outline: die {die_width:.2f} x {die_height:.2f} um is not square within one {SITE} um site")
        faults += check_die_area(die_width * die_height, arguments.limits or layout.limits, report)
    else:
        faults += check_core_aspect(core_width, core_height, die_width, die_height, report)
        faults += check_die_area(die_width * die_height, arguments.limits or layout.limits, report)

    cell_area = macro_area = 0.0
    macros = {}
    for name, (master, location) in design.components.items():
        if master not in lef.size:
            faults.append(f"cells: no LEF for {master}")
            continue
        width, height = lef.size[master]
        if PHYSICAL.match(master):
            continue
        if master in layout.masters:
            macro_area += width * height
            macros[name] = (master, location)
        else:
            cell_area += width * height
    if layout.name == "base":
        utilization = (cell_area + macro_area) / (core_width * core_height)
        report.append(f"utilization {100 * utilization:.1f} % ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros)")
        if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
            faults.append(f"outline: utilization {100 * utilization:.1f} %, wanted {100 * UTILIZATION[0]:.0f} to {100 * UTILIZATION[1]:.0f} %")
    else:
        faults += check_swap_utilization(netlist, lef, core_width * core_height, layout, report)

    # ------------------------------------------------------------------------
    # Macros: count, place, orientation
    # ------------------------------------------------------------------------
    boxes = {}
    for name, (master, location) in macros.items():
        if location is None:
            faults.append(f"macros: {name} is not placed")
            continue
        x, y, orient = location
        width, height = lef.size[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    counts = {master: sum(1 for m, _ in macros.values() if m == master) for master in layout.masters}
    if counts != {layout.store: layout.banks, TABLE: 1, LINE: 2}:
        faults.append(f"macros: expected {layout.banks}, 1 and 2 of the three masters, found {counts}")
    if layout.name == "base":
        faults += check_columns(lef, macros, boxes, rows, report)
    elif layout.name == "square":
        faults += check_store_column(lef, macros, boxes, rows, report)
        faults += check_square_buffers(design, lef, macros, boxes, rows, report)
        faults += check_channels(design, store_pairs(macros, boxes), STORE_PAIRS, boxes, report)
    else:
        faults += check_store_row(lef, macros, boxes, rows, report)
        if all(bank(number) in boxes for number in (0, 1, 2)):
            faults += check_channels(design, [(bank(0), bank(1))], 1, boxes, report)
            faults += check_gaps(design, lef, macros, boxes, rows, report)

    # ------------------------------------------------------------------------
    # Halos
    # ------------------------------------------------------------------------
    inside = 0
    for name, (master, location) in design.components.items():
        if name in macros or location is None or master not in lef.size or PHYSICAL.match(master):
            continue
        width, height = lef.size[master]
        x, y, _ = location
        for box in boxes.values():
            if x < box[2] + MACRO_HALO - 0.01 and box[0] - MACRO_HALO + 0.01 < x + width \
                    and y < box[3] + MACRO_HALO - 0.01 and box[1] - MACRO_HALO + 0.01 < y + height:
                inside += 1
                if inside <= 5:
                    faults.append(f"halos: {name} lies within {MACRO_HALO} um of a macro")
                break
    if inside > 5:
        faults.append(f"halos: {inside} cells in all lie within a halo")

    # ------------------------------------------------------------------------
    # Pin sides
    # ------------------------------------------------------------------------
    sides = {}
    for name, (layer, place, special) in design.pins.items():
        if special:
            continue
        if place is None:
            faults.append(f"pins: {name} is not placed")
            continue
        x, y = place
        side = "west" if x <= min(xs) + 1 else "east" if x >= max(xs) - 1 else "south" if y <= min(ys) + 1 else "north"
        sides[name] = (side, x, y, layer)
        base = name.split("[")[0]
        if base in ("rng_valid", "rng_ready", "rng_data"):
            wanted = "west"
        elif base.startswith("lbl_"):
            wanted = label_side
        else:
            wanted = "south"
        if side != wanted and not (arguments.irq and name == "irq"):
            faults.append(f"pins: {name} is on the {side} side, wanted {wanted}")
        if layer not in SIGNAL_LAYERS:
            faults.append(f"pins: {name} is on {layer}")
    south = sorted((x, n) for n, (s, x, _, _) in sides.items() if s == "south")
    if south and south[0][1] != "clk":
        faults.append(f"pins: the westmost south pin is {south[0][1]}, not clk")
    east = sorted((y, n) for n, (s, _, y, _) in sides.items() if s == "east")
    if label_side == "east" and east and east[-1][1] != "lbl_valid":
        faults.append(f"pins: the northmost east pin is {east[-1][1]}, not lbl_valid")

    if layout.name == "square":
        column = [boxes[name] for name, (master, _) in macros.items() if master == STORE and name in boxes]
        column_east = max((box[2] for box in column), default=0.0)
        column_bottom = min((box[1] for box in column), default=die_height)
        for name, (side, x, y, _) in sorted(sides.items()):
            if name.startswith("lbl_") and side == "north" and x <= column_east:
                faults.append(f"pins: {name} at x {x:.2f} lies over the label store, west of {column_east:.2f}")
            if name.split("[")[0] in ("rng_valid", "rng_ready", "rng_data") and side == "west" and y >= column_bottom:
                faults.append(f"pins: {name} at y {y:.2f} lies beside the label store, above {column_bottom:.2f}")
        report.append(f"label pins east of x {column_east:.2f} um, range pins below y {column_bottom:.2f} um")
    elif layout.name == "store1024":
        pair = [boxes[name] for name in layout.columns["store_west"] if name in boxes]
        limit = min((box[1] for box in pair), default=die_height) - MACRO_HALO
        for name, (side, x, y, _) in sorted(sides.items()):
            if name.split("[")[0] in ("rng_valid", "rng_ready", "rng_data") and side == "west" and y >= limit:
                faults.append(f"pins: {name} at y {y:.2f} lies beside the label store pair, above {limit:.2f}")
        report.append(f"range pins below y {limit:.2f} um, the pair's lower edge less its halo")
    else:
        # Revision B's label pins stay on the macro-free span of the north edge
        if label_side == "north":
            span = max((box[2] for box in boxes.values() if box[3] > die_height / 2), default=0.0)
            for name, (side, x, _, _) in sides.items():
                if name.startswith("lbl_") and side == "north" and x <= span:
                    faults.append(f"pins: {name} at x {x:.2f} lies over the macros, west of {span:.2f}")
            report.append(f"north pins east of x {span:.2f} um")
        if "rng_valid" in sides and not (0.3 * die_height <= sides["rng_valid"][2] <= 0.7 * die_height):
            faults.append("pins: the range pins are not in the middle of the west edge")

    if arguments.irq:
        faults += check_irq_pin(sides, report)

    # ------------------------------------------------------------------------
    # Registers placed by their pins
    # ------------------------------------------------------------------------
    wiring = Wiring(design)
    faults += check_anchors(design, sides, report)
    if layout.name == "square":
        faults += check_label_anchors(design, sides, report)
    elif layout.name == "store1024":
        faults += check_capture_flops(design, lef, wiring, layout, macros, report)
        faults += check_east_spares(design, sides, report)
        faults += check_east_label_registers(design, sides, report)
        faults += check_bus_registers(design, sides, report)

    # ------------------------------------------------------------------------
    # Layers
    # ------------------------------------------------------------------------
    if "TopMetal2" in design.special_layers:
        faults.append("layers: the grid has shapes on TopMetal2")
    if design.signal_layers - SIGNAL_LAYERS - {"Metal1"}:
        faults.append(f"layers: signal wires on {sorted(design.signal_layers - SIGNAL_LAYERS - {'Metal1'})}")
    supply_layers = {layer for layer, _, special in design.pins.values() if special}
    if supply_layers - {"TopMetal1"}:
        faults.append(f"layers: supply pins on {sorted(supply_layers - {'TopMetal1'})}")
    setting = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)\s+-clock\s+(\S+)-(\S+)", open(arguments.setup).read())
    if not setting:
        faults.append(f"layers: no set_routing_layers in {arguments.setup}")
    elif setting[2] != "Metal5" or setting[4] != "Metal5":
        faults.append(f"layers: routing reaches {setting[2]} and {setting[4]}, wanted Metal5")

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------
    faults += check_chains(design, report)

    # ------------------------------------------------------------------------
    # Spare cells
    # ------------------------------------------------------------------------
    if arguments.start:
        faults += check_start_spares(design, Def(arguments.start), arguments.start, report)
        faults += check_spares(design, lef, report, cover_only=True)
    else:
        faults += check_spares(design, lef, report)

    # ------------------------------------------------------------------------
    # Clock trunk
    # ------------------------------------------------------------------------
    if arguments.stage == "final":
        faults += check_trunk(design, lef, wiring, sides, layout, report)
    else:
        report.append("not checked at placement: clock trunk")

    # ------------------------------------------------------------------------
    # Scan enable tree
    # ------------------------------------------------------------------------
    faults += check_enable(design, wiring, layout, report)

    # ------------------------------------------------------------------------
    # SRAM ties
    # ------------------------------------------------------------------------
    faults += check_ties(design, lef, wiring, macros, boxes, netlist, report)
    if layout.name == "square":
        faults += check_channel_ties(design, wiring, macros, boxes, report)

    for line in report:
        print(line)
    for fault in faults:
        print("FAIL", fault)
    print(f"check_floorplan: {len(faults)} faults")
    return 1 if faults else 0


# ----------------------------------------------------------------------------
# Outline of the derivatives
# ----------------------------------------------------------------------------
def die_area_goal(path):
    """The die_area_um2 goal of a limits file, or None and the reason."""
    if not os.path.isfile(path):
        return None, f"no {path}, so the die area has no goal"
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        return None, f"cannot read {path}, {error}"
    goals = [goal.get("max") for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or not isinstance(goals[0], (int, float)):
        return None, f"{path} holds {len(goals)} die_area_um2 goals, wanted one with a max"
    return goals[0], None


def check_die_area(area, path, report):
    goal, error = die_area_goal(path)
    if error:
        return [f"outline: {error}"]
    report.append(f"die area {area:.0f} um2, goal {goal:.0f} um2")
    if area > goal:
        return [f"outline: die area {area:.0f} um2 exceeds the goal of {goal:.0f} um2 in {path}"]
    return []


def check_core_aspect(core_width, core_height, die_width, die_height, report):
    """Store1024: a 3:2 core on the site and row grid."""
    wanted = ASPECT * core_height
    report.append(f"die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um, "
                  f"{core_width - wanted:+.2f} um from 3:2")

    # Width and height each round to their own grid, so the core may stand
    # one site and one row off an exact 3:2 rectangle.
    if abs(core_width - wanted) > SITE + ASPECT * ROW + 1e-6:
        return [f"outline: core {core_width:.2f} x {core_height:.2f} um is not 3:2 within one {SITE} um site "
                f"and one {ROW} um row, width {core_width - wanted:+.2f} um off {wanted:.2f}"]
    return []


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def swap_areas(path, lef, masters):
    """Cell and macro area of the synthesized netlist with every flop as
    its scan twin, the number of flops swapped, and an error or None."""
    if not os.path.isfile(path):
        return 0.0, 0.0, 0, f"no netlist {path}, so the utilization cannot be judged"
    text = open(path).read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        return 0.0, 0.0, 0, f"{path} holds {len(modules)} modules, wanted one flat module"
    cell_area = macro_area = 0.0
    swapped, unknown = 0, set()
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        if master in SCAN_TWINS:
            master = SCAN_TWINS[master]
            swapped += 1
        if master not in lef.size:
            unknown.add(master)
            continue
        width, height = lef.size[master]
        if master in masters:
            macro_area += width * height
        elif not PHYSICAL.match(master):
            cell_area += width * height
    if unknown:
        return cell_area, macro_area, swapped, f"no LEF for {', '.join(sorted(unknown)[:5])} of {path}"
    if not cell_area or not macro_area:
        return cell_area, macro_area, swapped, f"no cells or no macros in {path}"
    return cell_area, macro_area, swapped, None


def check_swap_utilization(path, lef, core_area, layout, report):
    """Utilization at the scan swap, from the synthesized netlist."""
    cell_area, macro_area, swapped, error = swap_areas(path, lef, layout.masters)
    if error:
        return [f"outline: {error}"]
    utilization = (cell_area + macro_area) / core_area
    low, high = layout.utilization
    report.append(f"utilization {100 * utilization:.2f} % at the scan swap ({cell_area:.0f} um2 cells with "
                  f"{swapped} flops as scan twins, {macro_area:.0f} um2 macros)")
    if not low <= utilization <= high:
        return [f"outline: utilization {100 * utilization:.2f} % at the scan swap, wanted {100 * low:.1f} to {100 * high:.1f} %"]
    return []


# ----------------------------------------------------------------------------
# Macro arrangement
# ----------------------------------------------------------------------------
def facing(lef, macros, name):
    master, (_, _, orient) = macros[name]
    edge = pin_edge(lef, master)
    flipped = orient in ("FS", "S")
    if edge == "bottom":
        return "north" if flipped else "south"
    if edge == "top":
        return "south" if flipped else "north"
    return "sideways"


def check_columns(lef, macros, boxes, rows, report):
    """Base: two label store columns along the north edge, table and line
    buffers on the south edge."""
    faults = []
    for name, (master, _) in macros.items():
        if master in (TABLE, LINE) and name in boxes and facing(lef, macros, name) != "north":
            faults.append(f"macros: {name} faces {facing(lef, macros, name)}, its pins must face north")
    stores = sorted((n for n, (m, _) in macros.items() if m == STORE and n in boxes), key=lambda n: (boxes[n][0], -boxes[n][1]))
    columns = {}
    for name in stores:
        columns.setdefault(round(boxes[name][0], 1), []).append(name)
    if len(columns) != 2:
        faults.append(f"macros: the label store stands in {len(columns)} columns, not two")
    for left, column in columns.items():
        column.sort(key=lambda n: -boxes[n][1])
        wanted = ["south", "north", "south"]
        for name, direction in zip(column, wanted):
            if facing(lef, macros, name) != direction:
                faults.append(f"macros: {name} faces {facing(lef, macros, name)}, wanted {direction}")
        if len(column) >= 2:
            channel = boxes[column[0]][1] - boxes[column[1]][3]
            report.append(f"label store channel at x {left}: {channel:.2f} um")
            if not STORE_CHANNEL[0] <= channel <= STORE_CHANNEL[1]:
                faults.append(f"macros: shared channel of {channel:.1f} um at x {left}")
        if abs(boxes[column[0]][3] - rows[3]) > 0.01:
            faults.append(f"macros: label store column at x {left} does not reach the north edge")
    table = [n for n, (m, _) in macros.items() if m == TABLE and n in boxes]
    if table and (abs(boxes[table[0]][2] - rows[2]) > 0.01 or abs(boxes[table[0]][1] - rows[1]) > 0.01):
        faults.append("macros: the table is not in the south-east corner")
    if table and any(boxes[n][2] > boxes[table[0]][0] for n, (m, _) in macros.items() if m == LINE and n in boxes):
        faults.append("macros: a line buffer lies east of the table's west edge")
    north_east = (rows[2] - 300.0, rows[3] - 300.0)
    for name, box in boxes.items():
        if box[2] > north_east[0] and box[3] > north_east[1]:
            faults.append(f"macros: {name} lies in the north-east corner")
    return faults


def store_pairs(macros, boxes):
    """Label store macros from the north, two by two."""
    stores = sorted((n for n, (m, _) in macros.items() if m == STORE and n in boxes), key=lambda n: -boxes[n][3])
    return [tuple(stores[index:index + 2]) for index in range(0, len(stores) - 1, 2)]


def bank_of(name):
    match = re.search(r"g_bank\[(\d+)\]", name)
    return int(match[1]) if match else None


def check_store_column(lef, macros, boxes, rows, report):
    """Square: one column of three pairs, flush west, from the north edge."""
    faults = []
    stores = sorted((n for n, (m, _) in macros.items() if m == STORE and n in boxes), key=lambda n: -boxes[n][3])
    lefts = sorted({round(boxes[name][0], 2) for name in stores})
    if len(stores) != 2 * STORE_PAIRS or len(lefts) != 1:
        return [f"macros: the label store stands as {len(stores)} macros in {len(lefts)} columns, "
                f"not one column of {2 * STORE_PAIRS}"]
    if abs(lefts[0] - rows[0]) > 0.01:
        faults.append(f"macros: the label store column at x {lefts[0]:.2f} is not flush with the west core edge "
                      f"at {rows[0]:.2f}")
    if abs(boxes[stores[0]][3] - rows[3]) > 0.01:
        faults.append("macros: the label store column does not reach the north edge")

    pairs = store_pairs(macros, boxes)
    channels, gaps = [], []
    for number, (upper, lower) in enumerate(pairs):
        for name, direction in ((upper, "south"), (lower, "north")):
            if facing(lef, macros, name) != direction:
                faults.append(f"macros: {name} faces {facing(lef, macros, name)}, wanted {direction}")
        if {bank_of(upper), bank_of(lower)} != {2 * number, 2 * number + 1}:
            faults.append(f"macros: pair {number} from the north holds banks {bank_of(upper)} and {bank_of(lower)}, "
                          f"wanted {2 * number} and {2 * number + 1}")
        channel = boxes[upper][1] - boxes[lower][3]
        channels.append(f"{channel:.2f} (banks {bank_of(upper)}/{bank_of(lower)})")
        if not STORE_CHANNEL[0] <= channel <= STORE_CHANNEL[1]:
            faults.append(f"macros: shared channel of {channel:.1f} um between {upper} and {lower}, "
                          f"wanted {STORE_CHANNEL[0]:.0f} to {STORE_CHANNEL[1]:.0f}")
        if number:
            gap = boxes[pairs[number - 1][1]][1] - boxes[upper][3]
            gaps.append(f"{gap:.2f}")
            if gap < PAIR_GAP - 0.01:
                faults.append(f"macros: pairs {number - 1} and {number} stand {gap:.2f} um apart, "
                              f"wanted at least {PAIR_GAP:.0f}")
    report.append(f"label store channels, um: {', '.join(channels)}; pairs apart, um: {', '.join(gaps)}")
    return faults


def check_square_buffers(design, lef, macros, boxes, rows, report):
    """Square: table in the south-east corner facing north, range line
    buffer on the south edge east of the south pins facing north, label
    line buffer on the east edge above the table facing south."""
    faults = []
    table = [n for n, (m, _) in macros.items() if m == TABLE and n in boxes]
    lines = [n for n, (m, _) in macros.items() if m == LINE and n in boxes]
    range_line = [n for n in lines if "range" in n]
    label_line = [n for n in lines if "range" not in n]
    if len(table) != 1 or len(range_line) != 1 or len(label_line) != 1:
        return [f"macros: {len(table)} table, {len(range_line)} range and {len(label_line)} label line buffers placed, "
                f"wanted one each"]
    table_name, range_line, label_line = table[0], range_line[0], label_line[0]
    table = boxes[table_name]
    for name, direction in ((table_name, "north"), (range_line, "north"), (label_line, "south")):
        if facing(lef, macros, name) != direction:
            faults.append(f"macros: {name} faces {facing(lef, macros, name)}, wanted {direction}")
    if abs(table[2] - rows[2]) > 0.01 or abs(table[1] - rows[1]) > 0.01:
        faults.append("macros: the table is not in the south-east corner")

    xs, ys = design.die[0::2], design.die[1::2]
    south = [place[0] for _, place, special in design.pins.values()
             if not special and place and min(xs) + 1 < place[0] < max(xs) - 1 and place[1] <= min(ys) + 1]
    box = boxes[range_line]
    if abs(box[1] - rows[1]) > 0.01:
        faults.append(f"macros: {range_line} is not on the south edge")
    if south and box[0] <= max(south):
        faults.append(f"macros: {range_line} at x {box[0]:.2f} lies within the south pins' span, "
                      f"which ends at x {max(south):.2f}")
    if box[2] > table[0]:
        faults.append(f"macros: {range_line} lies east of the table's west edge")
    box = boxes[label_line]
    if abs(box[2] - rows[2]) > 0.01:
        faults.append(f"macros: {label_line} is not on the east edge")
    if box[1] < table[3]:
        faults.append(f"macros: {label_line} at y {box[1]:.2f} is not above the table, which ends at y {table[3]:.2f}")
    report.append(f"range line buffer from x {boxes[range_line][0]:.2f} um, south pins to x {max(south, default=0.0):.2f} um; "
                  f"label line buffer from y {box[1]:.2f} um, table to y {table[3]:.2f} um")
    return faults


def check_channels(design, pairs, wanted, boxes, report):
    """One box of the store_channel fence between the macros of each pair,
    upper macro first."""
    fence = design.regions.get("store_channel", [])
    if len(fence) != wanted:
        return [f"channels: store_channel has {len(fence)} boxes, wanted {wanted}"]
    faults, held = [], {}
    for x0, y0, x1, y1 in fence:
        owners = [number for number, (upper, lower) in enumerate(pairs)
                  if boxes[upper][0] - 0.01 <= x0 and x1 <= boxes[upper][2] + 0.01
                  and boxes[lower][3] - 0.01 <= y0 and y1 <= boxes[upper][1] + 0.01]
        if len(owners) != 1:
            faults.append(f"channels: store_channel box ({x0:.2f}, {y0:.2f}) ({x1:.2f}, {y1:.2f}) lies in no pair's channel")
            continue
        held.setdefault(owners[0], []).append(y1 - y0)
    for number, (upper, lower) in enumerate(pairs):
        if len(held.get(number, [])) != 1:
            faults.append(f"channels: the channel of banks {bank_of(upper)}/{bank_of(lower)} holds "
                          f"{len(held.get(number, []))} store_channel boxes, wanted one")
    report.append(f"store_channel: {len(fence)} boxes, "
                  + ", ".join(f"{held[number][0]:.2f} um high (banks {bank_of(upper)}/{bank_of(lower)})"
                              for number, (upper, lower) in enumerate(pairs) if len(held.get(number, [])) == 1))
    return faults


def check_store_row(lef, macros, boxes, rows, report):
    """Store1024: banks 0 and 1 as a pair off the west edge, bank 2 on the
    north edge east of them; table and line buffers as on the base."""
    faults = []
    names = [bank(number) for number in (0, 1, 2)]
    missing = [name for name in names if name not in boxes or macros[name][0] != WIDE_STORE]
    if missing:
        return [f"macros: {', '.join(missing)} not placed as {WIDE_STORE}"]
    upper, lower, east = (boxes[name] for name in names)
    for name, direction in zip(names, ("south", "north", "south")):
        if facing(lef, macros, name) != direction:
            faults.append(f"macros: {name} faces {facing(lef, macros, name)}, wanted {direction}")
    for name in (names[0], names[2]):
        if abs(boxes[name][3] - rows[3]) > 0.01:
            faults.append(f"macros: {name} ends at y {boxes[name][3]:.2f}, not at the north edge {rows[3]:.2f}")
    if abs(lower[0] - upper[0]) > 0.01 or lower[3] > upper[1]:
        faults.append(f"macros: {names[1]} at ({lower[0]:.2f}, {lower[1]:.2f}) does not stand under {names[0]}")

    west = upper[0] - rows[0]
    if abs(west - WEST_GAP) > GAP_TOLERANCE:
        faults.append(f"macros: the store pair stands {west:.2f} um off the west edge, wanted {WEST_GAP:.0f}")
    gap = east[0] - max(upper[2], lower[2])
    if abs(gap - BANK_GAP) > GAP_TOLERANCE:
        faults.append(f"macros: {names[2]} stands {gap:.2f} um east of the store pair, wanted {BANK_GAP:.0f}")
    channel = upper[1] - lower[3]
    if not STORE_CHANNEL[0] <= channel <= STORE_CHANNEL[1]:
        faults.append(f"macros: shared channel of {channel:.1f} um between {names[0]} and {names[1]}, "
                      f"wanted {STORE_CHANNEL[0]:.0f} to {STORE_CHANNEL[1]:.0f}")
    report.append(f"label store: pair {west:.2f} um off the west edge, channel {channel:.2f} um, "
                  f"bank 2 {gap:.2f} um east of the pair")

    # Table and line buffers
    table = [n for n, (m, _) in macros.items() if m == TABLE and n in boxes]
    lines = [n for n, (m, _) in macros.items() if m == LINE and n in boxes]
    for name in table + lines:
        if facing(lef, macros, name) != "north":
            faults.append(f"macros: {name} faces {facing(lef, macros, name)}, its pins must face north")
    if table and (abs(boxes[table[0]][2] - rows[2]) > 0.01 or abs(boxes[table[0]][1] - rows[1]) > 0.01):
        faults.append("macros: the table is not in the south-east corner")
    for name in lines:
        if abs(boxes[name][1] - rows[1]) > 0.01:
            faults.append(f"macros: {name} is not on the south edge")
        if table and boxes[name][2] > boxes[table[0]][0]:
            faults.append(f"macros: {name} lies east of the table's west edge")
    north_east = (rows[2] - 300.0, rows[3] - 300.0)
    for name, box in boxes.items():
        if box[2] > north_east[0] and box[3] > north_east[1]:
            faults.append(f"macros: {name} lies in the north-east corner")
    return faults


def check_gaps(design, lef, macros, boxes, rows, report):
    """Store1024: no cell in the wiring gaps west of the store pair and
    between the pair and bank 2."""
    pair = [boxes[bank(0)], boxes[bank(1)]]
    bottom = min(box[1] for box in pair) - MACRO_HALO
    gaps = {
        "west": (rows[0], bottom, min(box[0] for box in pair), rows[3]),
        "middle": (max(box[2] for box in pair), bottom, boxes[bank(2)][0], rows[3]),
    }
    faults, found = [], []
    for name, (master, location) in sorted(design.components.items()):
        if name in macros or location is None or master not in lef.size:
            continue
        width, height = lef.size[master]
        x, y, _ = location
        for gap, (x0, y0, x1, y1) in gaps.items():
            if x < x1 - 0.005 and x + width > x0 + 0.005 and y < y1 - 0.005 and y + height > y0 + 0.005:
                found.append(f"{name} ({master}) at ({x:.2f}, {y:.2f}) lies in the {gap} gap")
    capped(faults, "gaps", found)
    report.append("gaps: " + ", ".join(f"{gap} {x1 - x0:.2f} x {y1 - y0:.2f} um" for gap, (x0, y0, x1, y1) in gaps.items())
                  + f", {len(found)} cells")
    return faults


def core_box(path, dbu):
    xs, ys = [], []
    with open(path) as handle:
        for line in handle:
            if line.startswith("ROW "):
                words = line.split()
                x, y = int(words[3]), int(words[4])
                count_x, step_x = int(words[7]), int(words[11])
                xs += [x, x + count_x * step_x]
                ys += [y]
    height = 3780
    return (min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, (max(ys) + height) / dbu)


def pin_edge(lef, master):
    height = lef.size[master][1]
    edges = set()
    for pin, rects in lef.pins[master].items():
        if pin.endswith("!"):
            continue
        for x0, y0, x1, y1 in rects:
            edges.add("bottom" if y0 == 0 else "top" if abs(y1 - height) < 1e-6 else "side")
    return edges.pop() if len(edges) == 1 else "mixed"


def check_chains(design, report):
    faults = []
    drivers = {}
    readers = {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            readers.setdefault(net, []).append((instance, pin))
            if pin in ("Q", "X", "Y", "GCLK", "L_HI", "L_LO"):
                drivers[net] = (instance, pin)
    pin_net = {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    flops = {n for n, (m, _) in design.components.items() if m.startswith("sg13g2_sdf")}
    plain = [n for n, (m, _) in design.components.items() if re.match(r"sg13g2_df", m)]
    if plain:
        faults.append(f"chains: {len(plain)} flops are no scan flops, first {plain[0]}")

    components = design.components

    # Repair puts buffers, delay cells and inverter pairs into the chain's nets.
    def repeater_output(instance):
        master = components.get(instance, ("", None))[0]
        if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            return "X"
        return "Y" if master.startswith("sg13g2_inv_") else None

    def readers_through_buffers(net):
        found, nets = [], [net]
        while nets:
            for instance, pin in readers.get(nets.pop(), []):
                if repeater_output(instance) and pin == "A":
                    nets.append(pin_net.get((instance, repeater_output(instance))))
                elif instance != "PIN" or pin.startswith("scan_out"):
                    found.append((instance, pin))
        return found

    seen = set()
    lengths = []
    for chain in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        order = []
        ends = []
        while net is not None:
            ends = readers_through_buffers(net)
            next_flops = [i for i, p in ends if p == "SCD"]
            if len(next_flops) != 1:
                break
            flop = next_flops[0]
            if flop in seen:
                faults.append(f"chains: {flop} is in two chains")
                break
            seen.add(flop)
            order.append(flop)
            net = pin_net.get((flop, "Q"))
        if not order:
            faults.append(f"chains: scan_in[{chain}] starts no chain")
            continue
        if ("PIN", f"scan_out[{chain}]") not in ends:
            faults.append(f"chains: scan_out[{chain}] is not driven by the end of chain {chain}")
        if re.search(r"sync.*\.stage1", order[-1]):
            faults.append(f"chains: chain {chain} ends on a synchronizer's first stage, {order[-1]}")
        clocks = {clock_of(flop, pin_net, drivers) for flop in order}
        wanted = {"clk"} if chain < CORE_CHAINS else {"hclk"}
        if clocks != wanted:
            faults.append(f"chains: chain {chain} is clocked by {sorted(map(str, clocks))}, wanted {sorted(wanted)}")
        lengths.append(len(order))
    report.append(f"chains: {lengths}, {len(seen)} of {len(flops)} scan flops")
    if seen != flops:
        faults.append(f"chains: {len(flops - seen)} scan flops are in no chain")
    core = lengths[:CORE_CHAINS]
    if core and max(core) - min(core) > 1:
        faults.append(f"chains: clk chains differ in length, {core}")
    return faults


SPARE_MIX = [
    ("NAND2", r"nand2_", 2), ("NOR2", r"nor2_", 2), ("INV", r"inv_", 2),
    ("NAND3 or NAND4", r"nand[34]_", 1), ("NOR3 or NOR4", r"nor[34]_", 1),
    ("AND2", r"and2_", 1), ("OR2", r"or2_", 1), ("AOI21", r"a21oi_", 1), ("OAI21", r"o21ai_", 1),
    ("MUX2", r"mux2_", 1), ("XOR2", r"xor2_", 1), ("BUF", r"buf_", 1),
    ("scan flop with reset", r"sdfrbp", 1), ("antenna diode", r"antennanp", 1),
    ("tie-high", r"tiehi", 1), ("tie-low", r"tielo", 1),
]
SPARE_COVER = 150.0
SPARE_OUTPUTS = {"X", "Y"}


def distance(location, point):
    return ((location[0] - point[0]) ** 2 + (location[1] - point[1]) ** 2) ** 0.5


def check_anchors(design, sides, report):
    """Reset synchronizer by rst_n; range capture registers and a spare
    cluster by the range pins (plan section 6.4)."""
    faults = []

    def flops(pattern):
        return {name: location for name, (master, location) in design.components.items()
                if re.fullmatch(pattern, name) and re.match(r"sg13g2_s?df", master)}

    if "rst_n" not in sides:
        return ["anchors: rst_n is not placed"]
    reset_pin = sides["rst_n"][1:3]
    reset = flops(r"u_reset_sync\.stage[12]\$.*")
    if len(reset) != 2 or None in reset.values():
        faults.append(f"anchors: {len(reset)} placed reset synchronizer flops, wanted 2")
    for name, location in sorted(reset.items()):
        if location is None:
            continue
        gap = distance(location, reset_pin)
        report.append(f"anchors: {name} {gap:.1f} um from rst_n")
        if gap > RESET_REACH:
            faults.append(f"anchors: {name} lies {gap:.1f} um from rst_n, limit {RESET_REACH:.0f}")

    range_ys = [y for name, (side, _, y, _) in sides.items()
                if side == "west" and name.split("[")[0] in ("rng_valid", "rng_ready", "rng_data")]
    if not range_ys:
        return faults + ["anchors: no range pin on the west edge"]
    centre = (min(x for _, x, _, _ in sides.values()), (min(range_ys) + max(range_ys)) / 2)
    captures = flops(r"u_range_input\.capture_.*")
    if len(captures) != CAPTURE_REGISTERS or None in captures.values():
        faults.append(f"anchors: {len(captures)} placed range capture registers, wanted {CAPTURE_REGISTERS}")
    placed = [(distance(location, centre), name) for name, location in captures.items() if location]
    if placed:
        gap, name = max(placed)
        report.append(f"anchors: {len(placed)} range capture registers, the farthest {gap:.1f} um "
                      f"from the range pins' centre ({name})")
        if gap > CAPTURE_REACH:
            faults.append(f"anchors: {name} lies {gap:.1f} um from the range pins' centre, limit {CAPTURE_REACH:.0f}")

    spares = [(distance(location, centre), name) for name, (master, location) in design.components.items()
              if name.startswith("spare_") and location]
    if not spares:
        return faults + ["anchors: no spare cell"]
    gap, name = min(spares)
    report.append(f"anchors: nearest spare cell {gap:.1f} um from the range pins' centre ({name})")
    if gap > SPARE_WEST_REACH:
        faults.append(f"anchors: the nearest spare cell lies {gap:.1f} um from the range pins' centre, "
                      f"limit {SPARE_WEST_REACH:.0f}")
    return faults


def check_label_anchors(design, sides, report):
    """Square: label port registers and a spare cluster under the label pins."""
    faults = []
    xs = [x for name, (side, x, _, _) in sides.items() if side == "north" and name.startswith("lbl_")]
    if not xs:
        return ["anchors: no label pin on the north edge"]
    centre = (sum(xs) / len(xs), max(y for _, _, y, _ in sides.values()))
    ports = {name: location for name, (master, location) in design.components.items()
             if re.fullmatch(r"u_pass_two\.(lbl_|frame_sent).*", name) and re.match(r"sg13g2_s?df", master)}
    if len(ports) != LABEL_REGISTERS or None in ports.values():
        faults.append(f"anchors: {len(ports)} placed label port registers, wanted {LABEL_REGISTERS}")
    placed = [(distance(location, centre), name) for name, location in ports.items() if location]
    if placed:
        gap, name = max(placed)
        report.append(f"anchors: {len(placed)} label port registers, the farthest {gap:.1f} um "
                      f"from the label pins' centre ({name})")
        if gap > LABEL_REACH:
            faults.append(f"anchors: {name} lies {gap:.1f} um from the label pins' centre, limit {LABEL_REACH:.0f}")

    spares = [(distance(location, centre), name) for name, (master, location) in design.components.items()
              if name.startswith("spare_") and location]
    if not spares:
        return faults + ["anchors: no spare cell"]
    gap, name = min(spares)
    report.append(f"anchors: nearest spare cell {gap:.1f} um from the label pins' centre ({name})")
    if gap > SPARE_NORTH_REACH:
        faults.append(f"anchors: the nearest spare cell lies {gap:.1f} um from the label pins' centre, "
                      f"limit {SPARE_NORTH_REACH:.0f}")
    return faults


def captured_by(wiring, macro, pin):
    """The flop whose D pin a macro output reaches through single-load
    cells, or None."""
    net = wiring.pin_net.get((macro, pin))
    for _ in range(CAPTURE_LEVELS):
        loads = [load for load in wiring.loads.get(net, []) if load[0] != macro]
        if net is None or len(loads) != 1 or loads[0][0] == "PIN":
            return None
        instance, load_pin = loads[0]
        if wiring.kind(instance) == "register":
            return instance if load_pin == "D" else None
        net = wiring.output(instance)
    return None


def check_capture_flops(design, lef, wiring, layout, macros, report):
    """Store1024: each bank's capture flops in the rows by its pin edge,
    each under its own output pin."""
    faults, wrong = [], []
    for name in sorted(n for n, (m, _) in macros.items() if m == layout.store):
        master, location = macros[name]
        if location is None:
            continue
        x, y, orient = location
        width, height = lef.size[master]
        south = facing(lef, macros, name) == "south"
        edge = y if south else y + height
        count, farthest = 0, 0.0
        for pin, rects in sorted(lef.pins[master].items()):
            if not pin.startswith("A_DOUT"):
                continue
            flop = captured_by(wiring, name, pin)
            if flop is None:
                continue
            count += 1
            flop_master, place = design.components[flop]
            if place is None:
                wrong.append(f"{flop} is not placed")
                continue
            middle = (rects[0][0] + rects[0][2]) / 2
            pin_x = x + middle if orient in ("N", "FS") else x + width - middle
            flop_width, flop_height = lef.size[flop_master]
            near = edge - place[1] - flop_height if south else place[1] - edge
            depth = near + flop_height
            farthest = max(farthest, depth)
            if near < -0.005 or depth > CAPTURE_DEPTH or not place[0] <= pin_x <= place[0] + flop_width:
                wrong.append(f"{flop} at ({place[0]:.2f}, {place[1]:.2f}) lies off {name}/{pin} at x {pin_x:.2f}, "
                             f"{depth:.1f} um from the pin edge, limit {CAPTURE_DEPTH:.2f}")
        report.append(f"anchors: {name} {count} capture flops, the farthest {farthest:.1f} um from its pin edge")
        if count != CAPTURE_FLOPS:
            faults.append(f"anchors: {name} has {count} captured outputs, wanted {CAPTURE_FLOPS}")
    capped(faults, "anchors", wrong)
    return faults


def check_east_spares(design, sides, report):
    """Store1024: a spare cluster beside the label pins on the east edge."""
    ys = [y for name, (side, _, y, _) in sides.items() if side == "east" and name.startswith("lbl_")]
    if not ys:
        return ["anchors: no label pin on the east edge"]
    centre = (max(x for _, x, _, _ in sides.values()), (min(ys) + max(ys)) / 2)
    spares = [(distance(location, centre), name) for name, (master, location) in design.components.items()
              if name.startswith("spare_") and location]
    if not spares:
        return ["anchors: no spare cell"]
    gap, name = min(spares)
    report.append(f"anchors: nearest spare cell {gap:.1f} um from the label pins' centre ({name})")
    if gap > SPARE_EAST_REACH:
        return [f"anchors: the nearest spare cell lies {gap:.1f} um from the label pins' centre, "
                f"limit {SPARE_EAST_REACH:.0f}"]
    return []


def check_east_label_registers(design, sides, report):
    """Store1024: the label port registers beside the label pins on the east edge."""
    ys = [y for name, (side, _, y, _) in sides.items() if side == "east" and name.startswith("lbl_")]
    if not ys:
        return ["anchors: no label pin on the east edge"]
    centre = (max(x for _, x, _, _ in sides.values()), (min(ys) + max(ys)) / 2)
    ports = {name: location for name, (master, location) in design.components.items()
             if re.fullmatch(r"u_pass_two\.(lbl_|frame_sent).*", name) and re.match(r"sg13g2_s?df", master)}
    if len(ports) != LABEL_REGISTERS or None in ports.values():
        return [f"anchors: {len(ports)} placed label port registers, wanted {LABEL_REGISTERS}"]
    gap, name = max((distance(location, centre), name) for name, location in ports.items())
    report.append(f"anchors: {len(ports)} label port registers, the farthest {gap:.1f} um "
                  f"from the label pins' centre ({name})")
    if gap > LABEL_REACH:
        return [f"anchors: {name} lies {gap:.1f} um from the label pins' centre, limit {LABEL_REACH:.0f}"]
    return []


def check_bus_registers(design, sides, report):
    """Store1024: the bus interface's hclk side above the bus pins."""
    xs = [x for name, (side, x, _, _) in sides.items()
          if side == "south" and re.match(r"h(sel|addr|trans|write|size|wdata|ready|rdata|resp)", name)]
    if not xs:
        return ["anchors: no bus pin on the south edge"]
    south = min(y for _, _, y, _ in sides.values())
    registers = {name: location for name, (master, location) in design.components.items()
                 if BUS_REGISTERS.match(name) and re.match(r"sg13g2_s?df", master)}
    if not registers or None in registers.values():
        return [f"anchors: {len(registers)} placed bus registers of the hclk side"]
    faults = []
    west, east = min(xs) - BUS_REACH[0], max(xs) + BUS_REACH[0]
    for name, (x, y, _) in sorted(registers.items()):
        if not west <= x <= east or y - south > BUS_REACH[1]:
            faults.append(f"anchors: {name} at ({x:.1f}, {y:.1f}) lies outside {west:.1f} to {east:.1f} um "
                          f"and {BUS_REACH[1]:.0f} um above the bus pins")
    highest = max(y for _, y, _ in registers.values()) - south
    report.append(f"anchors: {len(registers)} bus registers of the hclk side above the bus pins, "
                  f"the highest {highest:.1f} um above the south edge")
    return faults[:5] + ([f"anchors: {len(faults) - 5} more bus registers outside"] if len(faults) > 5 else [])


def bus_pins(sides):
    """South pins other than clk and irq, from the west, and their pitch
    as the commonest gap, or None."""
    row = sorted((x, name, layer) for name, (side, x, _, layer) in sides.items()
                 if side == "south" and name not in ("clk", "irq"))
    gaps = [round(right[0] - left[0], 3) for left, right in zip(row, row[1:])]
    pitch = max(set(gaps), key=gaps.count) if gaps else None
    return row, gaps, pitch


def check_irq_pin(sides, report):
    """Irq beside the bus pins on the south edge, on their layer and at
    their pitch."""
    if "irq" not in sides:
        return ["irq: no placed irq pin"]
    row, gaps, pitch = bus_pins(sides)
    if len(row) < 2:
        return [f"irq: {len(row)} bus pins on the south edge, so irq has no row to join"]
    faults = []
    layers = sorted({layer for _, _, layer in row})
    if len(layers) != 1:
        faults.append(f"irq: the bus pins lie on {', '.join(map(str, layers))}, so irq has no layer to match")
    if set(gaps) != {pitch}:
        odd = [f"{left[1]} to {right[1]} {gap:.2f}" for left, right, gap in zip(row, row[1:], gaps) if gap != pitch]
        faults.append(f"irq: the bus pins are not at one pitch of {pitch:.2f} um, {', '.join(odd[:3])} um")
    side, x, y, layer = sides["irq"]
    west, east = row[0][0] - pitch, row[-1][0] + pitch
    report.append(f"irq: {side} edge at x {x:.2f} um on {layer}; bus pins {row[0][0]:.2f} to {row[-1][0]:.2f} um "
                  f"on {', '.join(map(str, layers))} at {pitch:.2f} um, so irq belongs at {west:.2f} or {east:.2f}")
    if side != "south":
        faults.append(f"irq: on the {side} edge at ({x:.2f}, {y:.2f}), wanted the south edge beside the bus pins")
        return faults
    if layer not in layers:
        faults.append(f"irq: on {layer}, the bus pins are on {', '.join(map(str, layers))}")
    if min(abs(x - west), abs(x - east)) > 0.005:
        faults.append(f"irq: at x {x:.2f}, wanted {west:.2f} or {east:.2f}, one pitch of {pitch:.2f} um beside "
                      f"{row[0][1]} or {row[-1][1]}")
    return faults


def check_spares(design, lef, report, cover_only=False):
    """Mix, ties, open outputs, flop hook-up and the 150 um cover, or the
    cover alone."""
    faults = []
    clusters = {}
    for name, (master, location) in design.components.items():
        match = re.match(r"spare_(\d+)_", name)
        if match:
            clusters.setdefault(int(match[1]), []).append(name)
    if not clusters:
        return ["spares: no spare cluster"]

    pin_net, net_pins, drivers, instance_pins = {}, {}, {}, {}
    for net, pins in design.nets.items():
        net_pins[net] = pins
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
            instance_pins.setdefault(instance, []).append((pin, net))
            if pin in ("Q", "X", "Y", "GCLK", "L_HI", "L_LO"):
                drivers[net] = (instance, pin)

    boxes = []
    spare_count = 0
    for cluster, names in sorted(clusters.items()):
        masters = [design.components[name][0] for name in names]
        spare_count += len(names)
        for label, pattern, count in [] if cover_only else SPARE_MIX:
            found = sum(1 for master in masters if re.search(r"sg13g2_" + pattern, master))
            if found < count:
                faults.append(f"spares: cluster {cluster} has {found} {label}, wanted {count}")
        xs, ys = [], []
        for name in names:
            master, location = design.components[name]
            if location is None or design.status.get(name) != "FIXED":
                faults.append(f"spares: {name} is not fixed")
                continue
            width, height = lef.size[master]
            xs += [location[0], location[0] + width]
            ys += [location[1], location[1] + height]
            if cover_only:
                continue

            # outputs open, inputs on the cluster's own ties
            for pin, net in instance_pins.get(name, []):
                if "tie" in master or "sdfrbp" in master:
                    continue
                if pin in SPARE_OUTPUTS:
                    faults.append(f"spares: output {name}/{pin} drives {net}")
                    continue
                source = drivers.get(net, ("", ""))[0]
                if not re.match(rf"spare_{cluster}_tie", source):
                    faults.append(f"spares: {name}/{pin} is on {net}, not on a tie of its cluster")
            if "tie" in master:
                net = pin_net.get((name, "L_HI")) or pin_net.get((name, "L_LO"))
                loads = [pin for pin in net_pins.get(net, []) if pin[0] != name]
                if not loads or len(loads) > 8:
                    faults.append(f"spares: {name} drives {len(loads)} pins")
                if any(not instance.startswith(f"spare_{cluster}_") for instance, _ in loads):
                    faults.append(f"spares: {name} drives a cell outside its cluster")
            if "sdfrbp" in master:
                faults += check_spare_flop(name, cluster, pin_net, net_pins, drivers)
        if xs:
            boxes.append((min(xs), min(ys), max(xs), max(ys)))

    # cover of every placed logic cell
    worst, worst_cell = 0.0, None
    for name, (master, location) in design.components.items():
        if name.startswith("spare_") or location is None or PHYSICAL.match(master) or master.startswith("RM_"):
            continue
        width, height = lef.size.get(master, (0.0, 0.0))
        x, y = location[0] + width / 2, location[1] + height / 2
        distance = min(((max(box[0] - x, 0.0, x - box[2]) ** 2 + max(box[1] - y, 0.0, y - box[3]) ** 2) ** 0.5)
                       for box in boxes)
        if distance > worst:
            worst, worst_cell = distance, name
    report.append(f"spares: {len(clusters)} clusters, {spare_count} cells, farthest logic cell {worst:.1f} um "
                  f"from a cluster ({worst_cell})")
    if worst > SPARE_COVER:
        faults.append(f"spares: {worst_cell} lies {worst:.1f} um from the nearest cluster, limit {SPARE_COVER:.0f}")
    return faults


def check_start_spares(design, start, path, report):
    """ECO: every spare cell as in the start layout, in master, place and
    nets, no spare cell added and no other cell on their nets."""
    def spares(layout):
        cells = {}
        for name, (master, location) in layout.components.items():
            if re.match(r"spare_\d+_", name):
                cells[name] = [master, location, []]
        for net, pins in layout.nets.items():
            for instance, pin in pins:
                if instance in cells:
                    cells[instance][2].append((pin, net))
        return cells

    before, after = spares(start), spares(design)
    if not before:
        return [f"spares: no spare cell in the start layout {path}"]
    changes = []
    for name, (master, location, pins) in sorted(before.items()):
        if name not in after:
            changes.append(f"{name} of the start layout is gone")
            continue
        now_master, now_location, now_pins = after[name]
        if now_master != master:
            changes.append(f"{name} is {now_master}, was {master}")
        if now_location != location:
            changes.append(f"{name} stands at {place_text(now_location)}, was at {place_text(location)}")
        for pin, net in sorted(set(now_pins) ^ set(pins)):
            state = "now on" if (pin, net) in now_pins else "no longer on"
            changes.append(f"{name}/{pin} is {state} {net}")
    changes += [f"{name} is not in the start layout" for name in sorted(set(after) - set(before))]

    # Nets among spare cells alone, such as their ties, which no other cell
    # may join. Clock, scan and ECO nets also reach logic and are left out.
    nets = {net for _, _, pins in before.values() for _, net in pins}
    for net in sorted(net for net in nets if all(instance in before for instance, _ in start.nets[net])):
        joined = set(design.nets.get(net, [])) - set(start.nets[net])
        changes += [f"{instance}/{pin} has joined {net} of the spare cells" for instance, pin in sorted(joined)]
    clusters = {re.match(r"spare_(\d+)_", name)[1] for name in before}
    report.append(f"spares: {len(before)} cells of {len(clusters)} clusters compared with {path}, "
                  f"{len(changes)} changes")
    faults = []
    capped(faults, "spares", changes)
    return faults


def place_text(location):
    return "no place" if location is None else f"({location[0]:.2f}, {location[1]:.2f}) {location[2]}"


def check_spare_flop(name, cluster, pin_net, net_pins, drivers):
    """Ungated clk, scan_en, tied data and reset, output only to a scan input."""
    faults = []
    for pin in ("D", "RESET_B"):
        source = drivers.get(pin_net.get((name, pin)), ("", ""))[0]
        if not source.startswith(f"spare_{cluster}_tie"):
            faults.append(f"spares: {name}/{pin} is not tied in its cluster")
    net, gates = pin_net.get((name, "CLK")), 0
    for _ in range(64):
        if net is None or net == "clk":
            break
        source = drivers.get(net)
        if source is None:
            net = None
            break
        if source[1] == "GCLK":
            gates += 1
        net = pin_net.get((source[0], "CLK")) or pin_net.get((source[0], "A"))
    if net != "clk" or gates:
        faults.append(f"spares: {name} is not clocked by the ungated clk")
    net, inversions = pin_net.get((name, "SCE")), 0
    for _ in range(64):
        if net is None or net == "scan_en":
            break
        source = drivers.get(net)
        inversions += source is not None and source[1] == "Y"
        net = pin_net.get((source[0], "A")) if source else None
    if net != "scan_en" or inversions % 2:
        faults.append(f"spares: {name}/SCE is not on scan_en through buffers and inverter pairs")
    loads = [pin for pin in net_pins.get(pin_net.get((name, "Q")), []) if pin[0] != name]
    if not loads or any(pin not in ("SCD", "A") for _, pin in loads):
        faults.append(f"spares: {name}/Q drives {loads}, wanted the next scan input alone")
    return faults


def clock_of(instance, pin_net, drivers):
    net = pin_net.get((instance, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        if net in ("clk", "hclk") and net not in drivers:
            return net
        source = drivers.get(net)
        if source is None:
            return None
        net = pin_net.get((source[0], "CLK")) or pin_net.get((source[0], "A"))
    return None


# ----------------------------------------------------------------------------
# Wiring of the clock trunk, scan enable tree and SRAM ties
# ----------------------------------------------------------------------------
OUTPUTS = ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO")
TRUNK = ("clkbuf_trunk_", "clkbuf_pad_")
TRUNK_LOADS = ("clkbuf_trunk_", "clkbuf_pad_", "clkbuf_region_", "clkbuf_early")


class Wiring:
    def __init__(self, design):
        self.components = design.components
        self.pin_net = {}
        self.drivers = {}
        self.loads = {}
        self.ports = {}
        for net, pins in design.nets.items():
            for instance, pin in pins:
                self.pin_net[(instance, pin)] = net
                if instance == "PIN":
                    self.ports[pin] = net
                elif pin in OUTPUTS:
                    self.drivers.setdefault(net, []).append((instance, pin))
                    continue
                self.loads.setdefault(net, []).append((instance, pin))

    def kind(self, instance):
        master = self.components.get(instance, ("", None))[0]
        if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            return "buffer"
        if master.startswith("sg13g2_inv_"):
            return "inverter"
        if "lgcp" in master:
            return "gate"
        if re.match(r"sg13g2_s?df", master):
            return "register"
        return "logic"

    def output(self, instance):
        return self.pin_net.get((instance, "X")) or self.pin_net.get((instance, "Y"))

    def source(self, net):
        found = self.drivers.get(net, [])
        return found[0][0] if len(found) == 1 else None

    def climb(self, net, stops, through_gates):
        """Cells from a net up through buffers, inverters and, if asked, clock
        gates, and the net where the climb ends: a stop, "open" or "logic"."""
        cells = []
        for _ in range(256):
            if net is None:
                return cells, "open"
            if net in stops:
                return cells, net
            instance = self.source(net)
            if instance is None:
                return cells, "open"
            cells.append(instance)
            kind = self.kind(instance)
            if kind in ("buffer", "inverter"):
                net = self.pin_net.get((instance, "A"))
            elif kind == "gate" and through_gates:
                net = self.pin_net.get((instance, "CLK"))
            else:
                return cells, "logic"
        return cells, "open"


def centre(design, lef, instance):
    master, location = design.components[instance]
    width, height = lef.size.get(master, (0.0, 0.0))
    return location[0] + width / 2, location[1] + height / 2


def capped(faults, label, lines):
    faults += [f"{label}: {line}" for line in lines[:5]]
    if len(lines) > 5:
        faults.append(f"{label}: {len(lines)} faults of this rule in all")


def region_sinks(wiring, root):
    """Register and gate clock pins and macro clock buffers that a region
    root reaches through clock buffers, without passing a gate."""
    sinks, nets, seen = [], [wiring.output(root)], set()
    while nets:
        net = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in wiring.loads.get(net, []):
            if instance == "PIN":
                continue
            kind = wiring.kind(instance)
            if (kind in ("register", "gate") and pin == "CLK") or instance.startswith("clkbuf_macro"):
                sinks.append(instance)
            elif instance.startswith("clkbuf") and not instance.startswith(TRUNK + ("clkbuf_region_",)) \
                    and kind in ("buffer", "inverter"):
                nets.append(wiring.output(instance))
    return sinks


def check_trunk(design, lef, wiring, sides, layout, report):
    """Rules T1 to T3 of the clk trunk and its region roots."""
    faults = []
    components = design.components
    clock = wiring.ports.get("clk")
    trunk = {net for net in wiring.drivers if (wiring.source(net) or "").startswith(TRUNK)}

    # T1 trunk loads
    if "clkbuf_trunk_root" not in components:
        faults.append("trunk T1: no clkbuf_trunk_root")
    if not trunk:
        faults.append("trunk T1: no net is driven by a clkbuf_trunk_ or clkbuf_pad_ cell")
    strays = []
    for net in sorted(trunk):
        for instance, pin in wiring.loads.get(net, []):
            if instance == "PIN" or pin != "A" or not instance.startswith(TRUNK_LOADS):
                master = components.get(instance, ("port",))[0]
                strays.append(f"{instance}/{pin} ({master}) on trunk net {net}")
    capped(faults, "trunk T1", strays)
    if "clkbuf_trunk_root" in components and "clk" in sides:
        x, y = centre(design, lef, "clkbuf_trunk_root")
        gap = abs(x - sides["clk"][1]) + abs(y - sides["clk"][2])
        report.append(f"trunk: {len(trunk)} trunk nets, clkbuf_trunk_root {gap:.1f} um from the clk pin")

    # T2 port, region roots by their sinks
    entry = [load for load in wiring.loads.get(clock, []) if load != ("PIN", "clk")]
    if entry != [("clkbuf_trunk_root", "A")]:
        port_buffer = entry[0][0] if len(entry) == 1 and wiring.kind(entry[0][0]) == "buffer" \
            and not entry[0][0].startswith("clkbuf") else None
        beyond = wiring.loads.get(wiring.output(port_buffer), []) if port_buffer else entry
        if port_buffer and beyond == [("clkbuf_trunk_root", "A")]:
            report.append(f"trunk: clk enters through the port buffer {port_buffer}")
        else:
            source = f"port buffer {port_buffer}" if port_buffer else "port"
            faults.append(f"trunk T2: the clk {source} drives {', '.join(f'{i}/{p}' for i, p in beyond[:4]) or 'nothing'}"
                          f"{' and more' if len(beyond) > 4 else ''}, not clkbuf_trunk_root alone")
    missing = [region for region in layout.regions if f"clkbuf_region_{region}" not in components]
    if missing:
        faults.append(f"trunk T2: no region root for {', '.join(missing)}")
    distances = []
    for region in layout.regions:
        root = f"clkbuf_region_{region}"
        if root not in components:
            continue
        sinks = [sink for sink in region_sinks(wiring, root) if components[sink][1]]
        if components[root][1] is None or not sinks:
            faults.append(f"trunk T2: {root} is not placed or reaches no sink")
            continue
        points = [centre(design, lef, sink) for sink in sinks]
        x, y = centre(design, lef, root)
        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        if region in layout.columns:
            # a column's centre lies on its macros, so its root stands
            # under it, below the column's lower macro, or on the square
            # off its east edge, where the channels open
            places = [components[macro][1] for macro in layout.columns[region]
                      if macro in components and components[macro][1]]
            if len(places) != len(layout.columns[region]):
                faults.append(f"trunk T2: the macros of {region} are not all placed")
                continue
            if layout.name == "square":
                east = max(place[0] for place in places) + lef.size[STORE][0]
                middle = (east + MACRO_HALO + STORE_ROOT_OFFSET, middle[1])
            else:
                middle = (middle[0], min(place[1] for place in places) - MACRO_HALO)
        gap = abs(x - middle[0]) + abs(y - middle[1])
        distances.append(f"{region} {gap:.1f} ({len(sinks)})")
        if gap > REGION_REACH:
            faults.append(f"trunk T2: {root} lies {gap:.1f} um from the centroid of its {len(sinks)} sinks "
                          f"at ({middle[0]:.1f}, {middle[1]:.1f}), limit {REGION_REACH:.0f}")
    if distances:
        report.append(f"trunk: region roots from their planned places, um (sinks): {', '.join(distances)}")

    # T3 one region root above every clk sink
    second = wiring.ports.get("hclk")
    stops = trunk | {clock, second}
    judged, early, left, wrong = 0, [], 0, []
    for instance in sorted(components):
        kind = wiring.kind(instance)
        if kind not in ("register", "gate") and not instance.startswith("clkbuf_macro"):
            continue
        pin = "A" if instance.startswith("clkbuf_macro") else "CLK"
        cells, end = wiring.climb(wiring.pin_net.get((instance, pin)), stops, True)
        roots = [cell for cell in cells if cell.startswith("clkbuf_region_")]
        if any(cell.startswith("clkbuf_early") for cell in cells):
            if pin == "CLK" or not any(wiring.kind(cell) == "gate" for cell in cells):
                early.append(f"{instance}/{pin}")
            continue
        if pin == "A" or (end == second and not roots):
            continue
        if end not in stops:
            wrong.append(f"{instance}/CLK reaches no clock port, stopped at {cells[-1] if cells else 'an open net'}")
        elif end == second:
            wrong.append(f"{instance}/CLK lies below {roots[0]} on the hclk tree")
        elif len(roots) > 1:
            wrong.append(f"{instance}/CLK lies below {len(roots)} region roots, {', '.join(roots)}")
        elif not roots:
            left += 1
        else:
            judged += 1
    if missing == list(layout.regions):
        faults.append("trunk T3: no region root, so no clock pin can be judged")
    capped(faults, "trunk T3", wrong)
    report.append(f"trunk: {judged} register and gate clock pins below one region root each"
                  + (f", {left} reach the trunk or port through cells of T1 or T2" if left else ""))
    report.append(f"trunk: early macro clocks, not judged: {', '.join(early) or 'none'}")
    return faults


def check_enable(design, wiring, layout, report):
    """Rules S1 and S2 of the scan enable tree."""
    faults = []
    components = design.components
    port = wiring.ports.get("scan_en")
    if port is None:
        return ["enable S1: no scan_en port"]
    roots = sorted(name for name in components if name.startswith("scanen_root_"))
    branches = {f"scanen_branch_{region}": region for region in layout.regions if f"scanen_branch_{region}" in components}

    # S1 one branch root above every pin, the root chain above every branch
    if not roots:
        faults.append("enable S1: no scanen_root_ delay cell")
    missing = [region for region in layout.regions if f"scanen_branch_{region}" not in components]
    if missing:
        faults.append(f"enable S1: no branch root for {', '.join(missing)}")
    wrong, branch_of = [], {}
    for branch in branches:
        cells, end = wiring.climb(wiring.pin_net.get((branch, "A")), {port}, False)
        passed = [cell for cell in cells if cell.startswith("scanen_root_")]
        if end != port or sorted(passed) != roots:
            wrong.append(f"{branch} is not fed from scan_en through the root chain ({len(passed)} of {len(roots)} roots)")
    for instance, (master, _) in sorted(components.items()):
        if not (master.startswith("sg13g2_sdf") or "lgcp" in master):
            continue
        cells, end = wiring.climb(wiring.pin_net.get((instance, "SCE")), {port}, False)
        above = [cell for cell in cells if cell in branches]
        inversions = sum(1 for cell in cells if wiring.kind(cell) == "inverter")
        if end != port:
            wrong.append(f"{instance}/SCE is not fed from scan_en through buffers, stopped at "
                         f"{cells[-1] if cells else 'an open net'}")
        elif len(above) != 1:
            wrong.append(f"{instance}/SCE lies below {len(above)} branch roots")
        elif inversions % 2:
            wrong.append(f"{instance}/SCE is inverted")
        else:
            branch_of[instance] = above[0]
    capped(faults, "enable S1", wrong)

    # S2 pins by region
    if not branch_of:
        faults.append("enable S2: no pin lies below a branch root, so no region can be judged")
    strays = []
    for instance, branch in sorted(branch_of.items()):
        region = layout.unit_region(instance)
        if instance.startswith("spare_"):
            continue
        if region is None:
            strays.append(f"{instance} belongs to no region, on {branch}")
        elif region != branches[branch]:
            strays.append(f"{instance} of region {region} is on {branch}")
    capped(faults, "enable S2", strays)
    if branches:
        counts = [f"{region} {sum(1 for b in branch_of.values() if b == branch)}" for branch, region in branches.items()]
        delays, nets, seen = 0, [wiring.output(branch) for branch in branches], set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in wiring.loads.get(net, []):
                if pin == "A" and wiring.kind(instance) in ("buffer", "inverter"):
                    delays += components[instance][0].startswith("sg13g2_dlygate")
                    nets.append(wiring.output(instance))
        report.append(f"enable: pins by branch: {', '.join(counts)}; {delays} delay cells below the branch roots")
    return faults


# ----------------------------------------------------------------------------
# SRAM ties
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-F_]+|\d+|\S")
LITERAL = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)")


def read_constants(path, lef):
    """{(macro, pin): 0, 1 or None} for every macro pin of the netlist, from
    its tie cells and literals."""
    if not os.path.isfile(path):
        return None, [f"no netlist {path}"]
    text = open(path).read()
    errors = []
    values = {}
    for kind, net in re.findall(r"\bsg13g2_tie(hi|lo)\s+\S+\s*\(\s*\.L_(?:HI|LO)\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)\s*\)", text):
        values[net.lstrip("\\")] = 1 if kind == "hi" else 0
    for net, bit in re.findall(r"\bassign\s+(\\\S+|[\w\[\]]+)\s*=\s*1'b([01])\s*;", text):
        values[net.lstrip("\\")] = int(bit)
    widths = {}
    for high, low, names in re.findall(r"\b(?:wire|input|output)\s*\[(\d+):(\d+)\]\s*([^;]+);", text):
        for name in names.split(","):
            widths[name.strip().lstrip("\\")] = (int(high), int(low))

    pins = {}
    for match in re.finditer(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        master, instance = match[1], match[2].lstrip("\\")
        if master not in lef.pins:
            errors.append(f"no LEF for {master}")
            continue
        tokens = TOKEN.findall(text[match.end():text.index(";", match.end())])
        for port, expression in connections(tokens):
            bits = connection_bits(expression, widths, values)
            bus = f"{port}[0]" in lef.pins[master]
            names = [f"{port}[{bit}]" for bit in reversed(range(len(bits or [])))] if bus else [port]
            if bits is None or len(bits) != len(names) or any(name not in lef.pins[master] for name in names):
                errors.append(f"cannot read {instance}.{port} in the netlist")
                continue
            pins.update(((instance, name), value) for name, value in zip(names, bits))
    if not pins:
        errors.append(f"no macro in {path}")
    return pins, errors


def connections(tokens):
    """(port, tokens of its expression) for each .PORT(...) of an instance."""
    position = 0
    while position < len(tokens):
        if tokens[position] != "." or position + 2 >= len(tokens) or tokens[position + 2] != "(":
            position += 1
            continue
        port, depth, expression = tokens[position + 1], 1, []
        position += 3
        while position < len(tokens):
            depth += (tokens[position] == "(") - (tokens[position] == ")")
            if depth == 0:
                break
            expression.append(tokens[position])
            position += 1
        yield port, expression


def connection_bits(tokens, widths, values):
    """Constant or None for each bit of a connection, most significant first;
    None where the connection cannot be read."""
    if tokens[:1] == ["{"] and tokens[-1:] == ["}"]:
        tokens = tokens[1:-1]
    if "{" in tokens or "}" in tokens or not tokens:
        return None
    elements, element = [], []
    for token in tokens + [","]:
        if token == ",":
            elements.append(element)
            element = []
        else:
            element.append(token)
    bits = []
    for element in elements:
        literal = LITERAL.fullmatch(element[0]) if len(element) == 1 else None
        name = element[0].lstrip("\\")
        if literal:
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[literal[2].lower()]
            number = int(literal[3].replace("_", ""), base)
            width = int(literal[1]) if literal[1] else max(1, number.bit_length())
            bits += [(number >> bit) & 1 for bit in reversed(range(width))]
        elif len(element) == 1 and name in widths:
            high, low = widths[name]
            step = 1 if high >= low else -1
            bits += [values.get(f"{name}[{bit}]") for bit in range(high, low - step, -step)]
        elif len(element) == 1 or (len(element) == 4 and element[1] == "[" and element[3] == "]"):
            bits.append(values.get(name + "".join(element[1:])))
        else:
            return None
    return bits


def check_ties(design, lef, wiring, macros, boxes, netlist, report):
    """Rules Y1 to Y3 of the tie cells on SRAM pins."""
    faults = []
    components = design.components
    constants, errors = read_constants(netlist, lef)
    faults += [f"ties Y2: {error}" for error in errors[:5]]
    constants = constants or {}

    crowded, values, edges = [], [], []
    by_macro, farthest = {name: 0 for name in macros}, {name: 0.0 for name in macros}
    ties = set()
    for net, pins in sorted(design.nets.items()):
        sources = wiring.drivers.get(net, [])
        on_macros = [(instance, pin) for instance, pin in pins if instance in macros]
        tie_cells = [instance for instance, _ in sources if components[instance][0] in ("sg13g2_tiehi", "sg13g2_tielo")]
        if not tie_cells or not on_macros:
            continue
        ties.update(tie_cells)
        for macro in {instance for instance, _ in on_macros}:
            by_macro[macro] += len(tie_cells)

        # Y1 pins a net
        loads = wiring.loads.get(net, [])
        if len(loads) > TIE_PINS:
            crowded.append(f"{net} of {tie_cells[0]} has {len(loads)} pins")

        # Y2 one driver, the netlist's value
        if len(sources) != 1:
            values.append(f"{net} has {len(sources)} drivers, {', '.join(i for i, _ in sources[:3])}")
        else:
            value = 1 if components[tie_cells[0]][0] == "sg13g2_tiehi" else 0
            for instance, pin in on_macros:
                wanted = constants.get((instance, pin))
                if wanted != value and constants:
                    values.append(f"{instance}/{pin} on {tie_cells[0]} is tied to {value}, the netlist gives "
                                  f"{'a signal' if wanted is None else wanted}")

        # Y3 one macro, tie by its pin edge
        served = sorted({instance for instance, _ in on_macros})
        if len(served) > 1:
            edges.append(f"{net} of {tie_cells[0]} reaches {len(served)} macros, {', '.join(served)}")
            continue
        macro = served[0]
        master, location = macros[macro]
        edge = pin_edge(lef, master)
        orient = location[2] if location else None
        if macro not in boxes or edge not in ("bottom", "top") or orient not in ("N", "FN", "S", "FS"):
            edges.append(f"{macro} has no pin edge to judge, {edge} in orientation {orient}")
            continue
        box = boxes[macro]
        south = (edge == "bottom") != (orient in ("S", "FS"))
        for tie in tie_cells:
            x, y, _ = components[tie][1]
            width, height = lef.size[components[tie][0]]
            reach = box[1] - y if south else y + height - box[3]
            outside = y + height <= box[1] + 0.005 if south else y >= box[3] - 0.005
            farthest[macro] = max(farthest[macro], reach)
            if not outside or reach > TIE_REACH or not box[0] <= x + width / 2 <= box[2]:
                edges.append(f"{tie} at ({x:.2f}, {y:.2f}) lies off the {'south' if south else 'north'} pin edge "
                             f"of {macro}, {reach:.1f} um out")
    if not ties:
        faults.append("ties Y1: no tie cell reaches an SRAM pin")
    capped(faults, "ties Y1", crowded)
    capped(faults, "ties Y2", values)
    capped(faults, "ties Y3", edges)
    for macro in sorted(by_macro):
        report.append(f"ties: {macro} {by_macro[macro]}, farthest {farthest[macro]:.1f} um from its pin edge")
    report.append(f"ties: {len(ties)} on the SRAMs")
    return faults



def check_channel_ties(design, wiring, macros, boxes, report):
    """Square: rule Y3 at each store channel, whose ties serve only the two
    macros of its pair and never join them across it."""
    components = design.components
    ties = {}
    for net, pins in design.nets.items():
        cells = [instance for instance, _ in wiring.drivers.get(net, [])
                 if components[instance][0] in ("sg13g2_tiehi", "sg13g2_tielo")]
        served = {instance for instance, _ in pins if instance in macros}
        if cells and served:
            ties[net] = (cells, served)
    wrong, counts = [], []
    for upper, lower in store_pairs(macros, boxes):
        label = f"banks {bank_of(upper)}/{bank_of(lower)}"
        box = (boxes[upper][0], boxes[lower][3], boxes[upper][2], boxes[upper][1])
        inside = 0
        for net, (cells, served) in sorted(ties.items()):
            if {upper, lower} <= served:
                wrong.append(f"{net} of {cells[0]} crosses the channel of {label}")
            for tie in cells:
                location = components[tie][1]
                if location is None or not (box[0] <= location[0] <= box[2] and box[1] <= location[1] <= box[3]):
                    continue
                inside += 1
                if served - {upper, lower}:
                    wrong.append(f"{tie} in the channel of {label} serves {', '.join(sorted(served - {upper, lower}))}")
        counts.append(f"{label} {inside}")
    faults = []
    capped(faults, "ties Y3", wrong)
    report.append(f"ties: in the store channels, {', '.join(counts)}")
    return faults


if __name__ == "__main__":
    sys.exit(main())
