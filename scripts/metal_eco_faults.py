#!/usr/bin/env python3
# ============================================================================
# metal_eco_faults.py : spare gates at the faults of a failed metal ECO
# ============================================================================
# After a metal ECO whose merged wiring held routing or antenna faults,
# names the spare gate that each fault lies at, one per line, for the next
# attempt to leave out. A routing fault belongs to the used gate whose
# place is nearest to it, within 10 um; an antenna fault to the used gate
# that the faulty net joins. Exits 1, naming nothing, where a fault matches
# no used gate or the ECO failed for another reason.
import argparse
import os
import re
import sys

REACH_UM = 10.0


def used_gates(report):
    """{gate: [nets it joins]} from the ECO report's table of spare gates."""
    gates = {}
    with open(report) as handle:
        for line in handle:
            match = re.match(r"(spare_\d+_\w+)\s+sg13g2_\w+\s+(\S+)\s+(.*)$", line.strip())
            if match:
                gates[match[1]] = [match[2]] + re.findall(r"\w=(\S+)", match[3])
    return gates


def places(def_file, names):
    """{gate: (x, y)} in um for the named components."""
    found = {}
    units = 1000.0
    pattern = re.compile(r"^\s*- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)")
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match and match[1] in names:
                found[match[1]] = (int(match[2]) / units, int(match[3]) / units)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="the metal ECO's build folder")
    arguments = parser.parse_args()
    reports = os.path.join(arguments.build, "reports")
    report = os.path.join(reports, "metal_eco.txt")
    if not os.path.isfile(report):
        sys.exit("metal_eco_faults.py: no ECO report, so the ECO failed before its gates were taken")
    gates = used_gates(report)
    if not gates:
        sys.exit("metal_eco_faults.py: the ECO report lists no spare gate")
    where = places(os.path.join(arguments.build, "patched.def"), set(gates))

    faulty = {}
    drc = os.path.join(reports, "metal_eco_drc.rpt")
    if os.path.isfile(drc):
        text = open(drc).read()
        for match in re.finditer(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text):
            x = (float(match[1]) + float(match[3])) / 2
            y = (float(match[2]) + float(match[4])) / 2
            nearest = min(((abs(x - gx) + abs(y - gy), gate) for gate, (gx, gy) in where.items()), default=None)
            if nearest is None or nearest[0] > REACH_UM:
                sys.exit(f"metal_eco_faults.py: the routing fault at ({x:.2f}, {y:.2f}) um lies by no used gate")
            faulty.setdefault(nearest[1], f"routing fault at ({x:.2f}, {y:.2f}) um")
    antennas = os.path.join(reports, "metal_eco_antennas.txt")
    if os.path.isfile(antennas):
        for net in re.findall(r"^Net: (\S+)", open(antennas).read(), re.M):
            joined = [gate for gate, nets in gates.items() if net in nets[1:]]
            if not joined:
                sys.exit(f"metal_eco_faults.py: the antenna fault on {net} joins no used gate's input")
            for gate in joined:
                faulty.setdefault(gate, f"antenna fault on {net}")
    if not faulty:
        sys.exit("metal_eco_faults.py: no routing or antenna fault found, so the ECO failed for another reason")
    for gate, reason in sorted(faulty.items()):
        print(f"{gate}  # {reason}")


if __name__ == "__main__":
    main()
