#!/usr/bin/env python3
# ============================================================================
# def_wires.py : net wiring of a DEF, trimmed and spliced
# ============================================================================
import argparse
import re
import sys
from collections import defaultdict

WIRE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------
class Tech:
    """Layers in stack order, default widths and via layers from a LEF."""

    def __init__(self, lef_files, dbu=1000):
        self.order = []
        self.kind = {}
        self.width = {}
        self.vias = {}
        for path in lef_files:
            self._read(path, dbu)

    def _read(self, path, dbu):
        block = None
        name = None
        via_layer = None
        for raw in open(path):
            words = raw.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            head = words[0].upper()
            if block is None:
                if head in ("PROPERTYDEFINITIONS", "UNITS"):
                    block, name = head, head
                elif head in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "MACRO") and len(words) > 1:
                    block, name = head, words[1]
                    if head == "LAYER" and name not in self.kind:
                        self.order.append(name)
                        self.kind[name] = None
                    elif head == "VIA":
                        self.vias[name] = {}
                        via_layer = None
                continue
            if head == "END" and len(words) > 1 and words[1] in (name, block):
                block = None
                continue
            if block == "LAYER":
                if head == "TYPE":
                    self.kind[name] = words[1].upper()
                elif head == "WIDTH" and name not in self.width:
                    self.width[name] = round(float(words[1]) * dbu)
            elif block == "VIA":
                if head == "LAYER":
                    via_layer = words[1]
                    self.vias[name].setdefault(via_layer, [])
                elif head == "RECT" and via_layer is not None:
                    x1, y1, x2, y2 = (round(float(value) * dbu) for value in words[1:5])
                    self.vias[name][via_layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def add_def_vias(self, text):
        """Generated vias of a DEF's VIAS section, as cut arrays."""
        section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
        if not section:
            return
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            values = {}
            index = 2
            while index < len(words):
                if words[index] == "+":
                    key = words[index + 1]
                    count = {"CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                             "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4, "VIARULE": 1}.get(key, 0)
                    values[key] = words[index + 2:index + 2 + count]
                    index += 2 + count
                else:
                    index += 1
            if "LAYERS" not in values:
                continue
            bottom, cut, top = values["LAYERS"]
            cut_x, cut_y = (int(value) for value in values.get("CUTSIZE", ["0", "0"]))
            space_x, space_y = (int(value) for value in values.get("CUTSPACING", ["0", "0"]))
            rows, cols = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
            bx, by, tx, ty = (int(value) for value in values.get("ENCLOSURE", ["0"] * 4))
            width = cols * cut_x + (cols - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            half_w, half_h = width // 2, height // 2
            self.vias[name] = {
                bottom: [(-half_w - bx, -half_h - by, half_w + bx, half_h + by)],
                cut: [(-half_w, -half_h, half_w, half_h)],
                top: [(-half_w - tx, -half_h - ty, half_w + tx, half_h + ty)],
            }

    def via_layers(self, name):
        """Bottom metal, cut and top metal of a via."""
        layers = sorted(self.vias[name], key=self.order.index)
        cuts = [layer for layer in layers if self.kind.get(layer) == "CUT"]
        metals = [layer for layer in layers if self.kind.get(layer) == "ROUTING"]
        return metals[0], cuts[0], metals[-1]

    def other_layer(self, via, layer):
        bottom, _, top = self.via_layers(via)
        return top if layer == bottom else bottom


# ----------------------------------------------------------------------------
# DEF sections and nets
# ----------------------------------------------------------------------------
def section(text, name):
    """Body of a DEF section, or an empty string."""
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def section_span(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match.span(1)


def entries(body):
    """Entries of a section body by name, each its full text with the ';'."""
    result = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?;)[ \t]*$", body, re.S | re.M):
        result[match.group(1)] = match.group(0).strip("\n")
    return result


def split_net(entry):
    """Connections and other keywords, and the wiring tokens of a net entry."""
    tokens = entry.rstrip(";").split()
    start = None
    end = len(tokens)
    for index in range(len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] in WIRE_KEYWORDS:
            if start is None:
                start = index
        elif tokens[index] == "+" and start is not None:
            end = index
            break
    if start is None:
        return tokens, []
    return tokens[:start] + tokens[end:], tokens[start:end]


def wiring_shapes(tokens, tech):
    """Shapes of wiring tokens: segments, vias and rectangles.

    A segment is ('seg', kind, layer, x1, y1, e1, x2, y2, e2, rule), a via
    ('via', kind, name, x, y, orient) and a rectangle ('rect', kind, layer,
    x1, y1, x2, y2). kind is ROUTED, FIXED or COVER.
    """
    shapes = []
    index = 0
    kind = None
    layer = None
    rule = ""
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] in WIRE_KEYWORDS:
            kind = tokens[index + 1]
            index += 2
            layer, point, rule = None, None, ""
            continue
        if token == "NEW":
            index += 1
            layer, point, rule = None, None, ""
            continue
        if layer is None:
            layer = token
            index += 1
            continue
        if token in ("TAPER",):
            rule = "TAPER"
            index += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            rule = f"{token} {tokens[index + 1]}"
            index += 2
            continue
        if token == "VIRTUAL":
            raise ValueError("VIRTUAL wiring is not handled")
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = values[2] if len(values) > 2 else ""
            if point is not None:
                shapes.append(("seg", kind, layer, *order_ends(point, (x, y, extension)), rule))
            point = (x, y, extension)
            index = close + 1
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
            shapes.append(("rect", kind, layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            index = close + 1
            continue
        if token in tech.vias:
            orient = ""
            if index + 1 < len(tokens) and tokens[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                orient = tokens[index + 1]
            shapes.append(("via", kind, token, point[0], point[1], orient))
            layer = tech.other_layer(token, layer)
            index += 2 if orient else 1
            continue
        raise ValueError(f"unknown wiring token {token!r}")
    return shapes


def order_ends(first, second):
    if (second[0], second[1]) < (first[0], first[1]):
        first, second = second, first
    return (first[0], first[1], first[2], second[0], second[1], second[2])


def shape_layer(shape, tech):
    """The layer that a shape is drawn on, the cut layer for a via."""
    if shape[0] == "via":
        return tech.via_layers(shape[2])[1]
    return shape[2]


def format_wiring(shapes, tech):
    """Wiring tokens of shapes, one statement a shape."""
    lines = []
    kind = None
    for shape in shapes:
        if shape[1] != kind:
            kind = shape[1]
            lead = f"+ {kind} "
        else:
            lead = "NEW "
        if shape[0] == "seg":
            _, _, layer, x1, y1, e1, x2, y2, e2, rule = shape
            first = f"( {x1} {y1}{' ' + e1 if e1 else ''} )"
            second = f"( {x2} {y2}{' ' + e2 if e2 else ''} )"
            lines.append(f"{lead}{layer}{' ' + rule if rule else ''} {first} {second}")
        elif shape[0] == "via":
            _, _, name, x, y, orient = shape
            bottom = tech.via_layers(name)[0]
            lines.append(f"{lead}{bottom} ( {x} {y} ) {name}{' ' + orient if orient else ''}")
        else:
            _, _, layer, x1, y1, x2, y2 = shape
            lines.append(f"{lead}{layer} ( {x1} {y1} ) RECT ( 0 0 {x2 - x1} {y2 - y1} )")
    return lines


# ----------------------------------------------------------------------------
# Geometry of one net
# ----------------------------------------------------------------------------
def shape_boxes(shape, tech):
    """Metal boxes of a shape as (layer, x1, y1, x2, y2)."""
    if shape[0] == "seg":
        _, _, layer, x1, y1, e1, x2, y2, e2, _ = shape
        half = tech.width.get(layer, 0) // 2
        start = int(e1) if e1 else half
        end = int(e2) if e2 else half
        if y1 == y2:
            return [(layer, x1 - start, y1 - half, x2 + end, y2 + half)]
        return [(layer, x1 - half, y1 - start, x2 + half, y2 + end)]
    if shape[0] == "rect":
        return [shape[2:]]
    _, _, name, x, y, _ = shape
    boxes = []
    for layer, rects in tech.vias[name].items():
        if tech.kind.get(layer) != "ROUTING":
            continue
        for x1, y1, x2, y2 in rects:
            boxes.append((layer, x + x1, y + y1, x + x2, y + y2))
    return boxes


def touches(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


def trim(shapes, kept_pins, lost_pins, tech, removable):
    """Shapes left once the wire to each lost pin is taken back.

    Every shape on a lost pin goes. Then each shape next to one removed is
    taken too once it leads nowhere: a segment with one neighbour or none,
    a via with no wire left on one of its two layers, a patch with nothing.
    The walk stops at kept pins and at layers that may not change. Returns
    the shapes left, the count removed and the kept pins that no shape
    reaches any more, which must be joined again.
    """
    boxes = [shape_boxes(shape, tech) for shape in shapes]
    contacts = defaultdict(set)
    for first in range(len(shapes)):
        for second in range(first + 1, len(shapes)):
            for a in boxes[first]:
                for b in boxes[second]:
                    if touches(a, b):
                        contacts[first].add((second, a[0]))
                        contacts[second].add((first, a[0]))

    def on_pin(index, pin):
        return any(touches(box, pin[:5]) for box in boxes[index])

    anchored = {index for index in range(len(shapes)) if any(on_pin(index, pin) for pin in kept_pins)}
    removed = {index for index in range(len(shapes)) if any(on_pin(index, pin) for pin in lost_pins)}
    for index in removed:
        if shape_layer(shapes[index], tech) not in removable:
            raise ValueError(f"shape {shapes[index]} on a lost pin lies on a held layer")

    def leads_nowhere(index):
        left = {(other, layer) for other, layer in contacts[index] if other not in removed}
        kind = shapes[index][0]
        if kind == "via":
            wires = {(other, layer) for other, layer in left if shapes[other][0] != "rect"}
            return any(not any(layer == side for _, layer in wires) for side in {box[0] for box in boxes[index]})
        if kind == "rect":
            return not left
        return len({other for other, _ in left}) <= 1

    queue = [other for index in removed for other, _ in contacts[index]]
    while queue:
        index = queue.pop()
        if index in removed or index in anchored or shape_layer(shapes[index], tech) not in removable:
            continue
        if leads_nowhere(index):
            removed.add(index)
            queue.extend(other for other, _ in contacts[index])
    reached_before = {pin[5] for pin in kept_pins if any(on_pin(index, pin) for index in range(len(shapes)))}
    reached_after = {pin[5] for pin in kept_pins
                     if any(on_pin(index, pin) for index in range(len(shapes)) if index not in removed)}
    left = [shape for index, shape in enumerate(shapes) if index not in removed]
    return left, len(removed), sorted(reached_before - reached_after)


def axis_span(shape, box, horizontal):
    """The stretch along a segment's axis where another shape or pin meets it."""
    if shape is not None and shape[0] == "via":
        point = shape[3] if horizontal else shape[4]
        return point, point
    if shape is not None and shape[0] == "seg":
        if (shape[4] == shape[7]) != horizontal:
            point = shape[3] if horizontal else shape[4]
            return point, point
        return (shape[3], shape[6]) if horizontal else (shape[4], shape[7])
    return (box[1], box[3]) if horizontal else (box[2], box[4])


def prune_ends(shapes, pins, tech, removable):
    """Shapes without open ends: a segment is cut back to the last thing it
    meets, and a via or patch that meets nothing on a side goes."""
    shapes = list(shapes)
    pruned = 0
    while True:
        boxes = [shape_boxes(shape, tech) for shape in shapes]
        change = None
        for index, shape in enumerate(shapes):
            if shape_layer(shape, tech) not in removable:
                continue
            others = [(other, box) for other in range(len(shapes)) if other != index
                      for box in boxes[other] if any(touches(box, own) for own in boxes[index])]
            met = [(None, pin[:5]) for pin in pins if any(touches(pin[:5], own) for own in boxes[index])]
            if shape[0] == "rect":
                if not others and not met:
                    change = (index, None)
            elif shape[0] == "via":
                sides = {box[0] for box in boxes[index]}
                reached = {box[0] for other, box in others if shapes[other][0] != "rect"} | {box[0] for _, box in met}
                if sides - reached:
                    change = (index, None)
            else:
                _, kind, layer, x1, y1, e1, x2, y2, e2, rule = shape
                horizontal = y1 == y2
                spans = [axis_span(shapes[other] if other is not None else None, box, horizontal)
                         for other, box in others + met]
                if not spans:
                    change = (index, None)
                else:
                    start, end = (x1, x2) if horizontal else (y1, y2)
                    low = max(start, min(span[0] for span in spans))
                    high = min(end, max(span[1] for span in spans))
                    if low >= high:
                        change = (index, None)
                    elif low > start or high < end:
                        if horizontal:
                            trimmed = ("seg", kind, layer, low, y1, e1 if low == start else "",
                                       high, y2, e2 if high == end else "", rule)
                        else:
                            trimmed = ("seg", kind, layer, x1, low, e1 if low == start else "",
                                       x2, high, e2 if high == end else "", rule)
                        change = (index, trimmed)
            if change:
                break
        if not change:
            return shapes, pruned
        index, replacement = change
        pruned += 1
        if replacement is None:
            del shapes[index]
        else:
            shapes[index] = replacement


def read_pins(path):
    """Pin boxes of each changed net, kept and lost, from the ECO's list.

    A line is 'pin NET keep|drop LAYER X1 Y1 X2 Y2 INST/PIN'.
    """
    pins = defaultdict(lambda: {"keep": [], "drop": []})
    for line in open(path):
        words = line.split()
        if len(words) == 9 and words[0] == "pin":
            _, net, role, layer, x1, y1, x2, y2, name = words
            pins[net][role].append((layer, int(x1), int(y1), int(x2), int(y2), name))
    return pins


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def replace_nets(text, replacements):
    """The DEF text with the named net entries replaced."""
    start, end = section_span(text, "NETS")
    body = text[start:end]
    found = set()

    def swap(match):
        name = match.group(1)
        if name in replacements:
            found.add(name)
            return replacements[name]
        return match.group(0).strip("\n")

    body = re.sub(r"^\s*- (\S+)(.*?;)[ \t]*$", swap, body, flags=re.S | re.M)
    missing = set(replacements) - found
    if missing:
        raise ValueError(f"nets not in the DEF: {' '.join(sorted(missing))}")
    return text[:start] + body + text[end:]


def net_entry(head, wiring_lines):
    """A net entry in the writer's layout: connections, then one shape a line."""
    if not wiring_lines:
        return "    " + " ".join(head) + " ;"
    lines = ["    " + " ".join(head)] + ["      " + line for line in wiring_lines]
    return "\n".join(lines) + " ;"


def command_trim(args):
    tech = Tech(args.lef)
    text = open(args.def_file).read()
    tech.add_def_vias(text)
    pins = read_pins(args.pins)
    nets = entries(section(text, "NETS"))
    removable = set(args.layers.split(","))
    replacements = {}
    joins = []
    for name, roles in sorted(pins.items()):
        if name not in nets:
            raise ValueError(f"net {name} is not in {args.def_file}")
        if not roles["drop"]:
            continue
        head, wiring = split_net(nets[name])
        shapes = wiring_shapes(wiring, tech)
        left, count, orphans = trim(shapes, roles["keep"], roles["drop"], tech, removable)
        print(f"trim {name}: {count} of {len(shapes)} shapes removed"
              + (f", {' '.join(orphans)} to be joined again" if orphans else ""))
        replacements[name] = net_entry(head, format_wiring(left, tech))
        for pin in orphans:
            joins.append(f"{name} {pin.replace('/', ' ')}")
    open(args.out, "w").write(replace_nets(text, replacements))
    open(args.joins, "w").write("".join(line + "\n" for line in joins))


def command_splice(args):
    tech = Tech(args.lef)
    patched = open(args.def_file).read()
    tech.add_def_vias(patched)
    names = [line.split()[0] for line in open(args.nets) if line.strip()]
    patched_nets = entries(section(patched, "NETS"))
    kept_nets = entries(section(open(args.kept).read(), "NETS"))
    routed_nets = entries(section(open(args.routed).read(), "NETS"))
    free = {line.split()[0] for line in open(args.free) if line.strip()} if args.free else set()
    pins = read_pins(args.pins)
    removable = set(args.layers.split(","))
    replacements = {}
    for name in names:
        if name not in routed_nets or name not in patched_nets:
            raise ValueError(f"net {name} is missing from {args.routed} or {args.def_file}")
        head, _ = split_net(patched_nets[name])
        kept = [] if name in free else wiring_shapes(split_net(kept_nets.get(name, ""))[1], tech)
        new = [shape for shape in wiring_shapes(split_net(routed_nets[name])[1], tech) if shape not in kept]
        shapes, pruned = prune_ends(kept + new, pins[name]["keep"], tech, removable)
        if pruned:
            print(f"splice {name}: {pruned} open ends cut back")
        replacements[name] = net_entry(head, format_wiring(shapes, tech))
    open(args.out, "w").write(replace_nets(patched, replacements))
    print(f"splice: {len(replacements)} nets, kept wiring from {args.kept} and new wiring from {args.routed}")


def command_shapes(args):
    tech = Tech(args.lef)
    text = open(args.def_file).read()
    tech.add_def_vias(text)
    nets = entries(section(text, "NETS"))
    names = [line.split()[0] for line in open(args.nets) if line.strip()]
    with open(args.out, "w") as handle:
        for name in names:
            if name not in nets:
                raise ValueError(f"net {name} is not in {args.def_file}")
            _, wiring = split_net(nets[name])
            handle.write(f"net {name}\n")
            for shape in wiring_shapes(wiring, tech):
                if shape[1] != "ROUTED" or (shape[0] == "seg" and (shape[5] or shape[8] or shape[9])):
                    raise ValueError(f"net {name} has wiring that is not plain: {shape}")
                if shape[0] == "seg":
                    handle.write("seg {2} {3} {4} {6} {7}\n".format(*shape))
                elif shape[0] == "via":
                    if shape[5]:
                        raise ValueError(f"net {name} has a rotated via")
                    handle.write("via {2} {3} {4}\n".format(*shape))
                else:
                    handle.write("rect {2} {3} {4} {5} {6}\n".format(*shape))


def main():
    parser = argparse.ArgumentParser(description="net wiring of a DEF, trimmed and spliced")
    commands = parser.add_subparsers(dest="command", required=True)
    trim_parser = commands.add_parser(
        "trim", help="take back, from each net that PINS gives lost pins, the wire that led only to them")
    trim_parser.add_argument("--lef", action="append", required=True)
    trim_parser.add_argument("--def", dest="def_file", required=True)
    trim_parser.add_argument("--pins", required=True)
    trim_parser.add_argument("--layers", default="Metal1,Via1,Metal2,Via2")
    trim_parser.add_argument("--out", required=True)
    trim_parser.add_argument("--joins", required=True, help="file for the kept pins left without wire")
    splice_parser = commands.add_parser(
        "splice", help="give each named net its kept wiring and the new wiring, with open ends cut back")
    splice_parser.add_argument("--lef", action="append", required=True)
    splice_parser.add_argument("--def", dest="def_file", required=True)
    splice_parser.add_argument("--kept", required=True)
    splice_parser.add_argument("--free", help="nets that the router could move, whose wiring is all in ROUTED")
    splice_parser.add_argument("--pins", required=True)
    splice_parser.add_argument("--layers", default="Metal1,Via1,Metal2,Via2,Metal3")
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--out", required=True)
    shapes_parser = commands.add_parser("shapes", help="list the named nets' wiring, one shape a line")
    shapes_parser.add_argument("--lef", action="append", required=True)
    shapes_parser.add_argument("--def", dest="def_file", required=True)
    shapes_parser.add_argument("--nets", required=True)
    shapes_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        {"trim": command_trim, "splice": command_splice, "shapes": command_shapes}[args.command](args)
    except ValueError as error:
        print(f"def_wires: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
