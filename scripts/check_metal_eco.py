#!/usr/bin/env python3
# ============================================================================
# check_metal_eco.py : metal-only ECO against its base DEF
# ============================================================================
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_wires import Tech, entries, section, shape_layer, split_net, wiring_shapes  # noqa: E402

HEADER_SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "BLOCKAGES", "GROUPS")
ROUTED_LAYERS = "Metal1,Via1,Metal2,Via2,Metal3"
MOST_NETS = 100


def words(text):
    return text.split()


def header(text):
    """Lines ahead of the first section: units, outline, rows, tracks, grid."""
    first = re.search(r"^(VIAS|NONDEFAULTRULES|REGIONS|COMPONENTS) \d+ ;", text, re.M)
    return [line.split() for line in text[:first.start() if first else len(text)].splitlines()
            if line.strip() and not line.startswith("#")]


def is_clock(entry):
    tokens = entry.split()
    return any(tokens[index] == "+" and tokens[index + 1] == "USE" and tokens[index + 2] == "CLOCK"
               for index in range(len(tokens) - 2))


def main():
    parser = argparse.ArgumentParser(description="metal-only ECO against its base DEF; exits 1 on any fault")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, for the via layers")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--changed", required=True, help="the ECO's changed nets, one a line")
    parser.add_argument("--spliced", help="DEF whose changed nets the ECO must carry as they are")
    parser.add_argument("--layers", default=ROUTED_LAYERS, help="layers that changed nets may change")
    parser.add_argument("--clock-list", help="file for the names of the clock nets compared")
    args = parser.parse_args()

    base = open(args.base).read()
    eco = open(args.eco).read()
    tech = Tech(args.lef)
    tech.add_def_vias(base)
    changed = {line.split()[0] for line in open(args.changed) if line.strip()}
    free_layers = set(args.layers.split(","))
    faults = []

    # Outline, rows, tracks and the sections that no metal ECO touches
    if header(base) != header(eco):
        faults.append("outline, rows, tracks or units differ")
    for name in HEADER_SECTIONS:
        base_entries = {key: words(value) for key, value in entries(section(base, name)).items()}
        eco_entries = {key: words(value) for key, value in entries(section(eco, name)).items()}
        differing = sorted(key for key in base_entries.keys() | eco_entries.keys()
                           if base_entries.get(key) != eco_entries.get(key))
        if differing:
            faults.append(f"{name}: {len(differing)} entries differ, first {' '.join(differing[:5])}")

    # Cells
    base_cells = {key: words(value) for key, value in entries(section(base, "COMPONENTS")).items()}
    eco_cells = {key: words(value) for key, value in entries(section(eco, "COMPONENTS")).items()}
    if not base_cells or not section(base, "NETS"):
        faults.append(f"{args.base} holds no cells or no nets")
    added = sorted(eco_cells.keys() - base_cells.keys())
    removed = sorted(base_cells.keys() - eco_cells.keys())
    altered = sorted(key for key in base_cells.keys() & eco_cells.keys() if base_cells[key] != eco_cells[key])
    for kind, names in (("added", added), ("removed", removed), ("moved or resized", altered)):
        if names:
            faults.append(f"cells {kind}: {len(names)}, first {' '.join(names[:5])}")
    print(f"cells: {len(base_cells)} in the base, {len(added)} added, {len(removed)} removed, "
          f"{len(altered)} moved or resized")

    # Special nets
    base_special = {key: words(value) for key, value in entries(section(base, "SPECIALNETS")).items()}
    eco_special = {key: words(value) for key, value in entries(section(eco, "SPECIALNETS")).items()}
    differing = sorted(key for key in base_special.keys() | eco_special.keys()
                       if base_special.get(key) != eco_special.get(key))
    if differing:
        faults.append(f"special nets differ: {' '.join(differing)}")
    print(f"special nets: {len(base_special)} compared ({' '.join(sorted(base_special))}), "
          f"{len(differing)} differ")

    # Nets
    base_nets = entries(section(base, "NETS"))
    eco_nets = entries(section(eco, "NETS"))
    gone = sorted(base_nets.keys() - eco_nets.keys())
    if gone:
        faults.append(f"nets removed: {' '.join(gone[:5])}")
    new = sorted(eco_nets.keys() - base_nets.keys())
    undeclared = [name for name in new if name not in changed]
    if undeclared:
        faults.append(f"new nets outside the changed set: {' '.join(undeclared[:5])}")

    clocks = sorted(name for name, entry in base_nets.items() if is_clock(entry))
    clock_faults = [name for name in clocks if words(base_nets[name]) != words(eco_nets.get(name, ""))]
    declared_clocks = sorted(changed & set(clocks))
    if clock_faults:
        faults.append(f"clock nets differ: {len(clock_faults)}, first {' '.join(clock_faults[:5])}")
    if declared_clocks:
        faults.append(f"clock nets in the changed set: {' '.join(declared_clocks)}")
    print(f"clock nets: {len(clocks)} compared, {len(clock_faults)} differ "
          f"({' '.join(clocks[:4])} ... {clocks[-1] if clocks else ''})")
    if args.clock_list:
        Path(args.clock_list).write_text("\n".join(clocks) + "\n")

    held = sorted((base_nets.keys() & eco_nets.keys()) - changed)
    held_faults = [name for name in held if words(base_nets[name]) != words(eco_nets[name])]
    rerouted = []
    added_shapes = Counter()
    removed_shapes = Counter()
    for name in sorted(changed):
        if name not in eco_nets:
            faults.append(f"changed net {name} is not in the ECO")
            continue
        before = Counter(wiring_shapes(split_net(base_nets[name])[1], tech)) if name in base_nets else Counter()
        after = Counter(wiring_shapes(split_net(eco_nets[name])[1], tech))
        if before != after:
            rerouted.append(name)
        for shape, count in (after - before).items():
            added_shapes[shape_layer(shape, tech)] += count
        for shape, count in (before - after).items():
            removed_shapes[shape_layer(shape, tech)] += count
        moved = sorted({shape_layer(shape, tech) for shape in (after - before) + (before - after)} - free_layers)
        if moved:
            faults.append(f"net {name} changed on {' '.join(moved)}")
    if held_faults:
        faults.append(f"nets outside the changed set differ: {len(held_faults)}, first {' '.join(held_faults[:5])}")
    print(f"other nets: {len(held)} compared, {len(held_faults)} differ")
    print(f"changed set: {len(changed)} nets, {len(new)} of them new")
    print(f"nets rerouted: {len(rerouted)}")
    if len(rerouted) > MOST_NETS:
        faults.append(f"{len(rerouted)} nets rerouted, over {MOST_NETS}")
    layers = sorted(added_shapes.keys() | removed_shapes.keys(), key=tech.order.index)
    print("shapes by layer, added and removed: "
          + ", ".join(f"{layer} +{added_shapes[layer]} -{removed_shapes[layer]}" for layer in layers))

    # The ECO's DEF against the spliced one it was made from
    if args.spliced:
        spliced = entries(section(open(args.spliced).read(), "NETS"))
        differing = [name for name in sorted(changed)
                     if Counter(wiring_shapes(split_net(spliced.get(name, ""))[1], tech))
                     != Counter(wiring_shapes(split_net(eco_nets.get(name, ""))[1], tech))]
        if differing:
            faults.append(f"wiring differs from the spliced DEF: {' '.join(differing[:5])}")

    for fault in faults:
        print(f"FAIL {fault}")
    print("check_metal_eco: " + ("FAIL" if faults else "PASS"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
