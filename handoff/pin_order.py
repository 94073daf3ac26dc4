#!/usr/bin/env python3
# ============================================================================
# pin_order.py : pin order of a level, edge by edge
# ============================================================================
import argparse
import re
import sys

EDGES = ("south", "east", "north", "west")

# (x, y) to the placed pin for each DEF orientation
ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []
        self.place = None
        self.orient = "N"

    def rects(self):
        """Shapes in die coordinates, as (layer, x1, y1, x2, y2) in DEF units."""
        if self.place is None:
            return []
        turn = ORIENTS[self.orient]
        result = []
        for layer, x1, y1, x2, y2 in self.shapes:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            result.append((layer, self.place[0] + min(ax, bx), self.place[1] + min(ay, by),
                           self.place[0] + max(ax, bx), self.place[1] + max(ay, by)))
        return result


def read_def(path):
    """Die area, units and pins of a DEF file."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = tuple(int(v) for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"pin_order.py: no PINS section in {path}")

    pins = []
    for statement in section.group(2).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] != "-":
            continue
        pin = Pin(tokens[1])
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "DIRECTION":
                pin.direction = tokens[index + 1]
            elif token == "USE":
                pin.use = tokens[index + 1]
            elif token == "LAYER":
                start = tokens.index("(", index)
                corners = tokens[start + 1:start + 3] + tokens[start + 5:start + 7]
                pin.shapes.append((tokens[index + 1], *(int(value) for value in corners)))
            elif token in ("PLACED", "FIXED", "COVER"):
                pin.place = (int(tokens[index + 2]), int(tokens[index + 3]))
                pin.orient = tokens[index + 5]
            index += 1
        pins.append(pin)
    if len(pins) != int(section.group(1)):
        sys.exit(f"pin_order.py: {path} declares {section.group(1)} pins and holds {len(pins)}")
    return units, die, pins


def edge_of(rect, die):
    """The die edge that a shape touches, or None."""
    _, x1, y1, x2, y2 = rect
    touches = {"west": x1 <= die[0], "east": x2 >= die[2], "south": y1 <= die[1], "north": y2 >= die[3]}
    found = [edge for edge in EDGES if touches[edge]]
    return found[0] if len(found) == 1 else None


def signal_pins(units, die, pins):
    """Rows of (edge, name, direction, layer, x, y) in microns, in edge order."""
    rows = []
    for pin in pins:
        if pin.use in ("POWER", "GROUND"):
            continue
        rects = pin.rects()
        if len(rects) != 1:
            sys.exit(f"pin_order.py: pin {pin.name} has {len(rects)} shapes, one expected")
        edge = edge_of(rects[0], die)
        if edge is None:
            sys.exit(f"pin_order.py: pin {pin.name} is not on exactly one edge of the die")
        layer, x1, y1, x2, y2 = rects[0]
        rows.append((edge, pin.name, pin.direction, layer,
                     ((x1 + x2) / 2 - die[0]) / units, ((y1 + y2) / 2 - die[1]) / units))
    rows.sort(key=lambda row: (EDGES.index(row[0]), row[4] if row[0] in ("south", "north") else row[5]))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of a level from its DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, pins = read_def(args.def_file)
    rows = signal_pins(units, die, pins)
    supplies = [pin for pin in pins if pin.use in ("POWER", "GROUND")]

    lines = [
        f"# {args.level}: pin order, edge by edge",
        f"# die {(die[2] - die[0]) / units:.2f} x {(die[3] - die[1]) / units:.2f} um, "
        "origin at the south-west corner",
        "# South and north run west to east, east and west run south to north.",
        "# x and y give the centre of each pin shape in um.",
        "",
        f"{'edge':<6}  {'no.':>4}  {'pin':<18}  {'direction':<9}  {'layer':<7}  {'x':>9}  {'y':>9}",
    ]
    count = {}
    for edge, name, direction, layer, x, y in rows:
        count[edge] = count.get(edge, 0) + 1
        lines.append(f"{edge:<6}  {count[edge]:>4}  {name:<18}  {direction.lower():<9}  {layer:<7}  "
                     f"{x:>9.2f}  {y:>9.2f}")
    lines.append("")
    for pin in supplies:
        layers = sorted({shape[0] for shape in pin.shapes})
        lines.append(f"# supply {pin.name}: {len(pin.shapes)} straps on {', '.join(layers)} over the die")
    lines.append(f"# {len(rows)} signal pins: " +
                 ", ".join(f"{edge} {count.get(edge, 0)}" for edge in EDGES))

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
