#!/usr/bin/env python3
# ============================================================================
# floorplan_picture.py : floorplan picture of a DEF, cells by unit
# ============================================================================
import argparse
import os
import sys
from collections import namedtuple

import klayout.db as db
import klayout.lay as lay

import placement_by_unit as units

# ----------------------------------------------------------------------------
# Colours and sizes (um)
# ----------------------------------------------------------------------------
GROUPS = [
    ("range input, range line", "#e6550d", ("u_range_input", "u_range_line")),
    ("edge unit", "#3182bd", ("u_edge_unit",)),
    ("labeler, label line", "#31a354", ("u_label_core.u_labeler", "u_label_core.u_label_line", "u_label_core")),
    ("table, resolve", "#8c6bb1", ("u_label_core.u_table", "u_label_core.u_resolve")),
    ("label store", "#de2d26", ("u_label_store",)),
    ("pass two", "#c8a000", ("u_pass_two",)),
    ("frame control, reset", "#e377c2", ("u_frame_control", "u_reset_sync")),
    ("bus interface", "#17becf", ("u_bus",)),
    ("clock, repair, ties, ports", "#b8b8b8", ("clock", "repair", "port", "tie", "antenna", "unassigned")),
    ("spare-cell cluster", "#111111", ("spare",)),
]
BACKGROUND = "#ffffff"
DIE = "#f4f4f4"
MACRO = "#5b6670"
MACRO_PINS = "#ffd24d"
MACRO_TEXT = "#ffffff"
INK = "#111111"

TEXT = 60.0
PIN_DEPTH = 26.0
PIN_WIDTH = 6.0
MARGIN = 320.0
LEGEND_ROW = 95.0


def macro_function(name):
    if name.startswith("u_label_store.g_bank["):
        return "label store " + name.split("[")[1].split("]")[0]
    if name.startswith("u_label_core.u_table."):
        return "equivalence\ntable"
    if name.startswith("u_range_line."):
        return "range line\nbuffer"
    if name.startswith("u_label_core.u_label_line."):
        return "label line\nbuffer"
    return name


def pin_group(name):
    if name.startswith("rng_"):
        return "rng_*"
    if name.startswith("lbl_"):
        return "lbl_*"
    return "clk, AHB, scan, resets"


def signal_pins_at_bottom(path, master):
    """True where the macro's signal pins lie on its lower edge in the LEF."""
    lowest = highest = None
    in_macro = in_pin = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == master
            elif in_macro and words[0] == "PIN":
                in_pin = not words[1].endswith("!")
            elif words[0] in ("END", "OBS"):
                in_pin = False
            elif in_macro and in_pin and words[0] == "RECT":
                y0, y1 = float(words[2]), float(words[4])
                lowest = y0 if lowest is None else min(lowest, y0)
                highest = y1 if highest is None else max(highest, y1)
            elif words[0] == "SIZE" and in_macro:
                height = float(words[3])
    return lowest is not None and lowest < height - highest

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
Style = namedtuple("Style", "fill frame width hollow dashed", defaults=(1, False, False))


class Drawing:
    def __init__(self, dbu, name):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell(name)
        self.layers = {}
        self.generator = db.TextGenerator.default_generator()

    def layer(self, name):
        if name not in self.layers:
            self.layers[name] = self.layout.layer(len(self.layers) + 1, 0, name)
        return self.layers[name]

    def rectangle(self, name, x0, y0, x1, y1):
        self.top.shapes(self.layer(name)).insert(db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    def text_width(self, string, height):
        return self.generator.text(string, self.layout.dbu, height).bbox().width() * self.layout.dbu

    def text(self, string, x, y, height=TEXT, anchor="center", name="ink"):
        dbu = self.layout.dbu
        lines = string.split("\n")
        regions = [self.generator.text(line, dbu, height) for line in lines]
        spacing = height * 1.25
        block_height = spacing * (len(lines) - 1) + regions[0].bbox().height() * dbu
        for index, region in enumerate(regions):
            width = region.bbox().width() * dbu
            dx = {"center": -width / 2, "left": 0.0, "right": -width}[anchor]
            dy = block_height / 2 - spacing * index - region.bbox().height() * dbu
            shift = db.DCplxTrans(1.0, 0, False, x + dx, y + dy).to_itrans(dbu)
            self.top.shapes(self.layer(name)).insert(region.transformed(shift))

    def save(self, png, width, area, styles, order):
        view = lay.LayoutView()
        view.set_config("background-color", BACKGROUND)
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        index = view.show_layout(self.layout, False)
        view.active_cellview().cell = self.top

        view.clear_layers()
        for name in order:
            if name not in self.layers:
                continue
            style = styles[name]
            properties = lay.LayerProperties()
            properties.source = f"{self.layout.get_info(self.layers[name]).layer}/0@{index + 1}"
            properties.fill_color = int(style.fill[1:], 16)
            properties.frame_color = int(style.frame[1:], 16)
            properties.dither_pattern = 1 if style.hollow else 0
            properties.line_style = 2 if style.dashed else 0
            properties.width = style.width
            view.insert_layer(view.end_layers(), properties)

        view.max_hier()
        view.zoom_box(area)
        height = round(width * area.height() / area.width())
        view.save_image_with_options(png, width, height, 0, 3, 0, area, False)
        return height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1400)
    arguments = parser.parse_args()

    size, outputs = units.read_lef([units.CELL_LEF] + units.MACRO_LEFS)
    design = units.read_def(arguments.def_file)
    unit, _ = units.assign_units(design, outputs)
    drawing = Drawing(1.0 / design["dbu"], "floorplan")

    # ------------------------------------------------------------------------
    # Die
    # ------------------------------------------------------------------------
    die_width = max(design["die"][0::2]) / design["dbu"]
    die_height = max(design["die"][1::2]) / design["dbu"]
    drawing.rectangle("die", 0, 0, die_width, die_height)

    # ------------------------------------------------------------------------
    # Standard cells by unit
    # ------------------------------------------------------------------------
    group_of = {}
    for label, _, keys in GROUPS:
        for key in keys:
            group_of[key] = label
    macros = []
    for name, (master, location) in design["components"].items():
        if location is None or units.PHYSICAL.match(master):
            continue
        x, y, orient = location
        width, height = size[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("RM_"):
            macros.append((name, master, x, y, width, height, orient))
            continue
        key = units.cell_class(name, master) or unit.get(name, "unassigned")
        drawing.rectangle(group_of[key], x, y, x + width, y + height)

    # ------------------------------------------------------------------------
    # Macros, pin edges and functions
    # ------------------------------------------------------------------------
    for name, master, x, y, width, height, orient in macros:
        drawing.rectangle("macro", x, y, x + width, y + height)
        path = next(p for p in units.MACRO_LEFS if os.path.basename(p) == master + ".lef")
        bottom = signal_pins_at_bottom(path, master) != (orient in ("S", "FS"))
        edge = y if bottom else y + height
        drawing.rectangle("macro pins", x, edge, x + width, edge + (8 if bottom else -8))
        drawing.text(macro_function(name), x + width / 2, y + height / 2, min(TEXT * 0.9, height * 0.3),
                     name="macro text")

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------
    placed = {}
    for name, (x, y) in design["pins"].items():
        if x <= 1:
            side, marker = "west", (-PIN_DEPTH, y - PIN_WIDTH, 0, y + PIN_WIDTH)
        elif x >= die_width - 1:
            side, marker = "east", (die_width, y - PIN_WIDTH, die_width + PIN_DEPTH, y + PIN_WIDTH)
        elif y <= 1:
            side, marker = "south", (x - PIN_WIDTH, -PIN_DEPTH, x + PIN_WIDTH, 0)
        else:
            side, marker = "north", (x - PIN_WIDTH, die_height, x + PIN_WIDTH, die_height + PIN_DEPTH)
        drawing.rectangle("pins", *marker)
        placed.setdefault((pin_group(name), side), []).append((x, y))
    for (group, side), points in placed.items():
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        if side == "west":
            drawing.text(group, -PIN_DEPTH - 20, (min(ys) + max(ys)) / 2, anchor="right")
        elif side == "east":
            drawing.text(group, die_width + PIN_DEPTH + 20, (min(ys) + max(ys)) / 2, anchor="left")
        elif side == "south":
            drawing.text(group, (min(xs) + max(xs)) / 2, -PIN_DEPTH - 20 - TEXT / 2)
        else:
            drawing.text(group, (min(xs) + max(xs)) / 2, die_height + PIN_DEPTH + 20 + TEXT / 2)

    # ------------------------------------------------------------------------
    # Legend and title
    # ------------------------------------------------------------------------
    entries = [(label, label) for label, _, _ in GROUPS] + [("macro pin edge", "macro pins")]
    columns = 3
    swatch = TEXT
    widths = [0.0] * columns
    for index, (label, _) in enumerate(entries):
        length = drawing.text_width(label, TEXT * 0.8)
        widths[index % columns] = max(widths[index % columns], swatch + 25 + length)
    gap = (die_width + 2 * MARGIN - sum(widths)) / columns
    legend_top = -PIN_DEPTH - 2 * TEXT - 60
    for index, (label, name) in enumerate(entries):
        column = index % columns
        x = -MARGIN + gap / 2 + sum(widths[:column]) + gap * column
        y = legend_top - (index // columns) * LEGEND_ROW
        drawing.rectangle(name, x, y - swatch / 2, x + swatch, y + swatch / 2)
        drawing.text(label, x + swatch + 25, y, TEXT * 0.8, anchor="left")
    legend_bottom = legend_top - (len(entries) + columns - 1) // columns * LEGEND_ROW
    if arguments.title:
        drawing.text(arguments.title, die_width / 2, die_height + PIN_DEPTH + 2.4 * TEXT, TEXT * 1.1)

    # ------------------------------------------------------------------------
    # View
    # ------------------------------------------------------------------------
    styles = {"die": Style(DIE, "#999999"), "macro": Style(MACRO, MACRO), "macro pins": Style(MACRO_PINS, MACRO_PINS),
              "macro text": Style(MACRO_TEXT, MACRO_TEXT), "pins": Style(INK, INK), "ink": Style(INK, INK)}
    styles.update({label: Style(colour, colour) for label, colour, _ in GROUPS})
    order = ["die"] + [g[0] for g in GROUPS] + ["macro", "macro pins", "macro text", "pins", "ink"]
    title_room = 3.2 * TEXT if arguments.title else 1.6 * TEXT
    area = db.DBox(-MARGIN, legend_bottom - 10, die_width + MARGIN, die_height + PIN_DEPTH + title_room)
    height = drawing.save(arguments.png, arguments.width, area, styles, order)
    print(f"floorplan_picture: {arguments.png}, {arguments.width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
