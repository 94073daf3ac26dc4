#!/usr/bin/env python3
# ============================================================================
# eco_picture.py : ECO area of a layout, new cells marked
# ============================================================================
import argparse
import re
import sys

import klayout.db as db

import floorplan_picture as floorplan
import placement_by_unit as units
from floorplan_picture import Drawing, Style

# ----------------------------------------------------------------------------
# Colours and sizes
# ----------------------------------------------------------------------------
CLASSES = [
    ("cones",  "new cone cells",     "#e6550d"),
    ("flops",  "new flops",          "#3182bd"),
    ("port",   "irq port buffer",    "#de2d26"),
    ("hold",   "new hold cells",     "#31a354"),
    ("diodes", "new antenna diodes", "#8c6bb1"),
]
START       = "#d4d4d4"
START_FRAME = "#b4b4b4"
CHANGED     = "#3182bd"
ALTERED     = "#c8a000"
LEAF        = "#e377c2"
BUS_PINS    = "#17becf"
OTHER_PINS  = "#a0a0a0"
IRQ_PIN     = "#de2d26"
INK         = floorplan.INK

# Picture sizes (pixels)
TEXT       = 13
PIN_TEXT   = 11
ROW        = 20
MARKER     = 8
PIN_DEPTH  = 10
PIN_WIDTH  = 2
BAR_HEIGHT = 4
PADDING    = 8

# Layout margins (um)
MARGIN        = 25.0
DETAIL_MARGIN = 8.0

AHB_PIN = re.compile(r"h(clk|resetn|sel|trans|write|size|ready|addr|wdata|readyout|resp|rdata)(\[\d+\])?$")


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def read_eco_cells(path):
    """Cells of the ECO by class from its cell report, with the counts checked."""
    counts = {}
    added = {key: [] for key, _, _ in CLASSES}
    altered, removed = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[-1].isdigit() and len(words) in (2, 3):
                counts[" ".join(words[:-1])] = int(words[-1])
            elif words[0] == "added" and len(words) == 4 and words[1] in added:
                added[words[1]].append(units.unescape(words[2]))
            elif words[0] in ("resized", "moved") and len(words) == 2:
                altered.append(units.unescape(words[1]))
            elif words[0] == "removed" and len(words) == 3:
                removed.append(units.unescape(words[1]))
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")

    listed = {f"added {key}": len(names) for key, names in added.items()}
    listed["removed"] = len(removed)
    for key, length in listed.items():
        if counts.get(key) != length:
            raise ValueError(f"{path}: {key} counts {counts.get(key)} but lists {length}")
    if counts.get("resized", 0) + counts.get("moved", 0) != len(altered):
        raise ValueError(f"{path}: resized and moved counts disagree with the names listed")
    return added, sorted(set(altered)), removed


def read_leaves(path):
    leaves = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] != "leaf" and words[0] not in leaves:
                leaves.append(words[0])
    if not leaves:
        raise ValueError(f"{path}: no joined leaves")
    return leaves


def read_changed_registers(path):
    registers, count = [], None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "changed":
                registers.append(units.unescape(words[1]).rsplit("/", 1)[0])
            elif words[:2] == ["points", "changed"]:
                count = int(words[2])
    if count != len(registers):
        raise ValueError(f"{path}: {count} points changed but {len(registers)} listed")
    return sorted(set(registers))


def leaf_driver(design, outputs, net):
    for instance, pin in design["nets"].get(net, []):
        master = design["components"].get(instance, (None,))[0]
        if pin in outputs.get(master, ()):
            return instance
    raise ValueError(f"no driver of the leaf net {net}")


def short_name(name):
    return name.split("$")[0].rsplit(".", 1)[-1]


def leaf_label(net):
    found = re.search(r"leaf_(\d+)", net)
    return f"leaf {found[1]}" if found else net


# ----------------------------------------------------------------------------
# Panels
# ----------------------------------------------------------------------------
class Panel:
    """A window of the layout drawn at a scale from a corner of the picture."""

    def __init__(self, window, left, bottom, scale):
        self.window = window
        self.left = left
        self.bottom = bottom
        self.scale = scale
        self.frame = db.DBox(left, bottom, left + window.width() * scale, bottom + window.height() * scale)

    def point(self, x, y):
        return (self.left + (x - self.window.left) * self.scale, self.bottom + (y - self.window.bottom) * self.scale)

    def box(self, x0, y0, x1, y1, minimum=0.0):
        (left, bottom), (right, top) = self.point(x0, y0), self.point(x1, y1)
        grow_x = max(0.0, minimum - (right - left)) / 2
        grow_y = max(0.0, minimum - (top - bottom)) / 2
        clipped = db.DBox(left - grow_x, bottom - grow_y, right + grow_x, top + grow_y) & self.frame
        return None if clipped.empty() or clipped.area() == 0 else clipped


def darker(colour, factor=0.6):
    red, green, blue = (int(colour[i:i + 2], 16) for i in (1, 3, 5))
    return "#" + "".join(f"{round(value * factor):02x}" for value in (red, green, blue))


def footprint(size, entry):
    master, (x, y, orient) = entry
    width, height = size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def bounds(boxes, margin):
    return db.DBox(min(b[0] for b in boxes) - margin, min(b[1] for b in boxes) - margin,
                   max(b[2] for b in boxes) + margin, max(b[3] for b in boxes) + margin)


def bar_length(span):
    """Longest of 1, 2 and 5 times a power of ten that fits in the span."""
    length = 10.0 ** int(f"{span:e}".split("e")[1])
    for step in (5, 2, 1):
        if step * length <= span:
            return step * length
    return length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--leaves", required=True)
    parser.add_argument("--cones", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1400)
    arguments = parser.parse_args()

    size, outputs = units.read_lef([units.CELL_LEF] + units.MACRO_LEFS)
    design = units.read_def(arguments.def_file)
    start = units.read_def(arguments.start)
    added, altered, removed = read_eco_cells(arguments.cells)
    leaves = read_leaves(arguments.leaves)
    changed = read_changed_registers(arguments.cones)

    def place(layout, name, source):
        entry = layout["components"].get(name)
        if entry is None or entry[1] is None:
            raise ValueError(f"{name} is not placed in {source}")
        return footprint(size, entry)

    # ------------------------------------------------------------------------
    # Marked cells and pins
    # ------------------------------------------------------------------------
    new_cells = {key: [(name, place(design, name, arguments.def_file)) for name in names]
                 for key, names in added.items()}
    altered_cells = [(name, place(design, name, arguments.def_file)) for name in altered]
    removed_cells = [(name, place(start, name, arguments.start)) for name in removed]
    changed_cells = [(name, place(design, name, arguments.def_file)) for name in changed]
    drivers = [(leaf_label(net), place(design, leaf_driver(design, outputs, net), arguments.def_file))
               for net in leaves]
    if "irq" not in design["pins"]:
        raise ValueError(f"{arguments.def_file}: no irq pin")
    bus_pins = {name: point for name, point in design["pins"].items() if AHB_PIN.match(name)}

    marked = [box for cells in new_cells.values() for _, box in cells]
    marked += [box for cells in (altered_cells, removed_cells, changed_cells, drivers) for _, box in cells]
    pin_boxes = [(x, y, x, y) for x, y in list(bus_pins.values()) + [design["pins"]["irq"]]]

    # ------------------------------------------------------------------------
    # Windows and picture frame
    # ------------------------------------------------------------------------
    area = bounds(marked + pin_boxes, MARGIN)
    pixel = area.width() / (arguments.width - 2 * PADDING)

    # The detail leaves out the port buffer, which sits by the irq pin far
    # from the registers.
    detail_boxes = [box for cells in new_cells.values() for name, box in cells
                    if name not in dict(new_cells["port"])]
    detail_boxes += [box for cells in (altered_cells, removed_cells, changed_cells, drivers) for _, box in cells]
    detail_window = bounds(detail_boxes, DETAIL_MARGIN)
    detail_scale = area.width() / detail_window.width()

    label_room = (PIN_DEPTH + 3.5 * ROW) * pixel
    main_window = db.DBox(area.left, min(area.bottom, -label_room), area.right, area.top)
    detail = Panel(detail_window, 0.0, 0.0, detail_scale)
    main = Panel(main_window, 0.0, detail.frame.top + 2.5 * ROW * pixel, 1.0)
    panels = (main, detail)

    die_width = max(design["die"][0::2]) / design["dbu"]
    die_height = max(design["die"][1::2]) / design["dbu"]
    drawing = Drawing(1.0 / design["dbu"], "eco")

    def draw(name, panel, box, minimum=0.0):
        clipped = panel.box(*box, minimum * pixel)
        if clipped:
            drawing.rectangle(name, clipped.left, clipped.bottom, clipped.right, clipped.top)
        return clipped

    def write(string, x, y, size=TEXT, anchor="center", name="ink"):
        drawing.text(string, x, y, size * pixel, anchor, name)

    # ------------------------------------------------------------------------
    # Die, start layout and macros
    # ------------------------------------------------------------------------
    macros = []
    for panel in panels:
        draw("die", panel, (0, 0, die_width, die_height))
        layer = "start" if panel is main else "start detail"
        for name, entry in start["components"].items():
            master, location = entry
            if location is None or units.PHYSICAL.match(master):
                continue
            if master.startswith("RM_"):
                macros.append((panel, name, footprint(size, entry)))
                continue
            draw(layer, panel, footprint(size, entry))
    for panel, name, box in macros:
        shown = draw("macro", panel, box)
        if shown and shown.height() > 3 * ROW * pixel:
            write(floorplan.macro_function(name), shown.center().x, shown.center().y, name="macro text")

    # ------------------------------------------------------------------------
    # ECO cells
    # ------------------------------------------------------------------------
    for panel in panels:
        for key, _, _ in CLASSES:
            for _, box in new_cells[key]:
                draw(key, panel, box, MARKER)
        for _, box in altered_cells:
            draw("altered", panel, box, MARKER)
        for _, box in changed_cells:
            draw("changed", panel, box, MARKER)
        for _, box in drivers:
            draw("leaf", panel, box, MARKER)
        for _, box in removed_cells:
            draw("removed", panel, box, MARKER)
    draw("detail frame", main, (detail_window.left, detail_window.bottom, detail_window.right, detail_window.top))

    # ------------------------------------------------------------------------
    # Labels
    # ------------------------------------------------------------------------
    gap = 4 * pixel
    for cells, layer in ((new_cells["flops"], "macro text"), (changed_cells, "ink")):
        for name, box in cells:
            shown = detail.box(*box)
            if shown:
                write(short_name(name), shown.center().x, shown.center().y, PIN_TEXT, name=layer)
    for label, box in drivers:
        shown = detail.box(*box)
        if shown:
            write(label, shown.right + gap, shown.center().y, anchor="left")
    for name, box in new_cells["port"]:
        shown = main.box(*box, MARKER * pixel)
        if shown:
            write("irq buffer", shown.right + gap, shown.center().y, anchor="left")
    frame = main.box(detail_window.left, detail_window.bottom, detail_window.right, detail_window.top)
    write("detail", frame.left, frame.top + gap + TEXT * pixel / 2, anchor="left")

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------
    edge = main.point(0, 0)[1]
    runs = []
    for name, (x, y) in sorted(design["pins"].items(), key=lambda item: item[1]):
        if y > 1 or not main_window.left <= x <= main_window.right:
            continue
        layer = "irq pin" if name == "irq" else "bus pins" if name in bus_pins else "other pins"
        left = main.point(x, 0)[0]
        drawing.rectangle(layer, left - PIN_WIDTH * pixel / 2, edge - PIN_DEPTH * pixel,
                          left + PIN_WIDTH * pixel / 2, edge)
        base = name.split("[")[0]
        if runs and runs[-1][0] == base:
            runs[-1][2].append(left)
        else:
            runs.append((base, layer, [left]))

    # AHB buses of four pins or more are named alone, the AHB pins between
    # them in runs.
    groups = []
    for base, layer, xs in runs:
        bus = len(xs) >= 4
        if groups and not bus and not groups[-1][3] and groups[-1][1] == layer:
            groups[-1][0].append(base)
            groups[-1][2].extend(xs)
        else:
            groups.append(([base], layer, list(xs), bus))

    # The irq pin and the buses are labelled first, nearest the edge.
    rows = {}
    leaders = []
    groups = [group for group in groups if group[1] != "other pins"]
    groups.sort(key=lambda group: (group[1] != "irq pin", not group[3]))
    for names, layer, xs, bus in groups:
        if bus:
            label = f"{names[0]}[{len(xs) - 1}:0]"
        elif len(names) <= 2:
            label = ", ".join(names)
        else:
            label = f"{names[0]} to {names[-1]}"
        middle = (min(xs) + max(xs)) / 2
        width = drawing.text_width(label, PIN_TEXT * pixel)
        choices = [(row, left) for row in range(1, 5)
                   for left in (max(main.frame.left + gap, middle - width / 2), min(xs))]
        for row, left in choices:
            span = (left - gap, left + width + gap)
            free = all(right < span[0] or start > span[1] for start, right in rows.get(row, []))
            crossed = any(span[0] <= x <= span[1] and below > row for x, below in leaders)
            crossing = any(start <= middle <= right
                           for upper in range(1, row) for start, right in rows.get(upper, []))
            if free and not crossed and not crossing:
                break
        else:
            raise ValueError(f"no room for the pin label {label}")
        rows.setdefault(row, []).append(span)
        leaders.append((middle, row))
        bracket = edge - (PIN_DEPTH + 3) * pixel
        y = bracket - row * ROW * pixel
        drawing.rectangle("ink", min(xs) - pixel, bracket - pixel, max(xs) + pixel, bracket)
        drawing.rectangle("ink", middle - pixel / 2, y + PIN_TEXT * pixel * 0.7, middle + pixel / 2, bracket)
        write(label, left, y, PIN_TEXT, "left", "irq text" if layer == "irq pin" else "ink")

    # ------------------------------------------------------------------------
    # Captions, scale bars and title
    # ------------------------------------------------------------------------
    on_die = area & db.DBox(0, 0, die_width, die_height)
    captions = [
        (main, f"ECO area, x {on_die.left:.0f} to {on_die.right:.0f} um, "
               f"y {on_die.bottom:.0f} to {on_die.top:.0f} um"),
        (detail, f"Detail, x {detail_window.left:.0f} to {detail_window.right:.0f} um, "
                 f"y {detail_window.bottom:.0f} to {detail_window.top:.0f} um"),
    ]
    for panel, caption in captions:
        y = panel.frame.top + ROW * pixel
        write(caption, panel.frame.left, y, anchor="left")
        length = bar_length(0.12 * panel.window.width())
        right = panel.frame.right
        drawing.rectangle("ink", right - length * panel.scale, y - BAR_HEIGHT * pixel / 2, right,
                          y + BAR_HEIGHT * pixel / 2)
        write(f"{length:g} um", right - length * panel.scale - 2 * gap, y, anchor="right")
    for panel in panels:
        frame = panel.frame
        for box in ((frame.left, frame.bottom, frame.right, frame.bottom + pixel),
                    (frame.left, frame.top - pixel, frame.right, frame.top),
                    (frame.left, frame.bottom, frame.left + pixel, frame.top),
                    (frame.right - pixel, frame.bottom, frame.right, frame.top)):
            drawing.rectangle("ink", *box)
    title_y = main.frame.top + 2.6 * ROW * pixel
    if arguments.title:
        write(arguments.title, main.frame.center().x, title_y, TEXT * 1.3)

    # ------------------------------------------------------------------------
    # Legend
    # ------------------------------------------------------------------------
    entries = [(key, f"{label} ({len(new_cells[key])})") for key, label, _ in CLASSES]
    entries += [
        ("altered", f"resized or moved ({len(altered_cells)})"),
        ("changed", f"registers with new D cones ({len(changed_cells)})"),
        ("leaf", f"drivers of joined hclk leaves ({len(drivers)})"),
        ("removed", f"removed, start place ({len(removed_cells)})"),
        ("start", "start layout cells"),
        ("bus pins", "AHB pins"),
        ("irq pin", "irq pin"),
        ("other pins", "other pins"),
    ]
    columns = 4
    swatch = TEXT * pixel
    column_width = detail.frame.width() / columns
    legend_top = detail.frame.bottom - 1.5 * ROW * pixel
    for index, (name, label) in enumerate(entries):
        x = detail.frame.left + (index % columns) * column_width
        y = legend_top - (index // columns) * ROW * pixel
        drawing.rectangle(name, x, y - swatch / 2, x + swatch, y + swatch / 2)
        write(label, x + swatch + 2 * gap, y, anchor="left")
    legend_bottom = legend_top - ((len(entries) + columns - 1) // columns - 0.5) * ROW * pixel

    # ------------------------------------------------------------------------
    # View
    # ------------------------------------------------------------------------
    styles = {
        "die": Style(floorplan.DIE, "#999999"),
        "start": Style(START, START),
        "start detail": Style(START, START_FRAME),
        "macro": Style(floorplan.MACRO, floorplan.MACRO),
        "macro text": Style(floorplan.MACRO_TEXT, floorplan.MACRO_TEXT),
        "altered": Style(ALTERED, ALTERED, 2, hollow=True),
        "changed": Style(CHANGED, CHANGED, 2, hollow=True),
        "leaf": Style(LEAF, LEAF, 2, hollow=True),
        "removed": Style(INK, INK, 2, hollow=True, dashed=True),
        "detail frame": Style(INK, INK, 1, hollow=True, dashed=True),
        "bus pins": Style(BUS_PINS, BUS_PINS),
        "other pins": Style(OTHER_PINS, OTHER_PINS),
        "irq pin": Style(IRQ_PIN, IRQ_PIN),
        "ink": Style(INK, INK),
        "irq text": Style(IRQ_PIN, IRQ_PIN),
    }
    styles.update({key: Style(colour, darker(colour)) for key, _, colour in CLASSES})
    order = ["die", "start", "start detail", "macro"] + [key for key, _, _ in CLASSES]
    order += ["altered", "changed", "leaf", "removed", "detail frame", "bus pins", "other pins", "irq pin"]
    order += ["ink", "irq text", "macro text"]
    padding = PADDING * pixel
    picture = db.DBox(-padding, legend_bottom - padding, main.frame.right + padding, title_y + 1.2 * ROW * pixel)
    height = drawing.save(arguments.png, arguments.width, picture, styles, order)
    print(f"eco_picture: {arguments.png}, {arguments.width} x {height}")
    print(f"eco_picture: area x {area.left:.1f} to {area.right:.1f} um, y {area.bottom:.1f} to {area.top:.1f} um")
    print(f"eco_picture: detail x {detail_window.left:.1f} to {detail_window.right:.1f} um, "
          f"y {detail_window.bottom:.1f} to {detail_window.top:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
