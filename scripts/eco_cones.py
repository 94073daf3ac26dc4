#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : changed registers and the cones that a layout lacks
# ============================================================================
import argparse
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="synthesized netlist of the layout's RTL")
parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--layout", required=True, help="netlist of the layout that the cones join")
parser.add_argument("--lib", required=True, action="append", help="Liberty of the cells and macros")
parser.add_argument("--top", default="ccl")
parser.add_argument("--out", required=True, help="folder for the proofs, cones.tcl and cones.txt")
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
sys.setrecursionlimit(1000000)
CONSTANT = re.compile(r"1'[bh][01]")


def fail(message):
    sys.exit(f"eco_cones.py: {message}")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
directions = defaultdict(dict)
functions = defaultdict(dict)
sequential = set()
library_cells = defaultdict(set)
for lib in args.lib:
    cell = None
    pin = None
    depth = 0
    with open(lib) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
            if match and depth == 1:
                cell = match.group(1)
                library_cells[lib].add(cell)
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
            if match and cell and depth == 2:
                pin = match.group(2)
            if cell and depth >= 2 and re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", text):
                sequential.add(cell)
            match = re.match(r"direction\s*:\s*\"?(\w+)", text)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
            if match and cell and pin:
                functions[cell][pin] = match.group(1).replace(" ", "")
            depth += text.count("{") - text.count("}")
            if depth <= 2:
                pin = None
            if depth <= 1:
                cell = None
if not directions:
    fail("no cell read from the Liberty files")
for cell in directions:
    if cell.startswith("RM_"):
        sequential.add(cell)

# Buffers and delay cells pass their one input on, so a buffered net is the
# same signal as the net before it.
buffers = {cell for cell, pins in functions.items()
           if cell not in sequential and len(pins) == 1
           and directions[cell].get(list(pins.values())[0]) == "input"}


def pin_direction(master, pin):
    return directions[master].get(re.sub(r"\[\d+\]$", "", pin))


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            source = handle.read()
        found = re.search(rf"^module\s+{args.top}\s*\(", source, re.M)
        if not found:
            fail(f"no module {args.top} in {path}")
        body = source[found.start():source.index("endmodule", found.start())]
        if re.search(r"^\s*assign\b", body, re.M):
            fail(f"{path} has assign statements, which this reader does not take")
        self.ports = {}
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = (int(value) for value in re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
        self.cells = {}
        for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
            if master in ("module", "input", "output", "wire"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s*)|[^)]*?)\s*\)", pins):
                net = net.strip()
                if net.startswith("{"):
                    bits = [net_name(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    connections[pin] = net_name(net)
            if not connections:
                continue
            if master not in directions:
                fail(f"{path}: cell {master} of {net_name(name)} is in no Liberty file")
            self.cells[net_name(name)] = (master, connections)
        if not self.cells:
            fail(f"no instance read from {path}")
        self.drivers = {}
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if pin_direction(master, pin) == "output":
                    self.drivers[net] = (name, pin)
        self.hashes = {}
        self.signatures = {}

    # Cut points: register and macro outputs are inputs, their inputs are
    # the points whose next state is compared
    def points(self):
        found = {}
        for name, (master, connections) in self.cells.items():
            if master in sequential:
                for pin, net in connections.items():
                    if pin_direction(master, pin) == "input":
                        found[f"{name}/{pin}"] = net
        for name, kind in self.ports.items():
            if kind == "output":
                found[name] = name
        return found

    def source(self, net):
        if CONSTANT.fullmatch(net):
            return ("constant", net[-1])
        if self.ports.get(net) == "input":
            return ("input", net)
        if net not in self.drivers:
            return ("undriven", net)
        name, pin = self.drivers[net]
        if self.cells[name][0] in sequential:
            return ("input", f"{name}/{pin}")
        return ("cell", name, pin)

    # Structure of a net's cone, with buffers passed through and drive
    # strengths ignored
    def structure(self, net):
        if net in self.hashes:
            return self.hashes[net]
        kind = self.source(net)
        if kind[0] != "cell":
            text = " ".join(kind)
        else:
            name, pin = kind[1:]
            master, connections = self.cells[name]
            if master in buffers:
                self.hashes[net] = self.structure(connections[functions[master][pin]])
                return self.hashes[net]
            inputs = [f"{input_pin}={self.structure(source)}" for input_pin, source in sorted(connections.items())
                      if pin_direction(master, input_pin) == "input"]
            text = f"{re.sub(r'_[0-9]+$', '', master)}.{pin}(" + ",".join(inputs) + ")"
        self.hashes[net] = hashlib.sha1(text.encode()).hexdigest()
        return self.hashes[net]

    # Values of a net under 256 random patterns, the same patterns for an
    # input of the same name in every netlist
    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        kind = self.source(net)
        if kind[0] == "constant":
            value = MASK if kind[1] == "1" else 0
        elif kind[0] != "cell":
            value = int.from_bytes(hashlib.sha256(kind[1].encode()).digest(), "big")
        else:
            name, pin = kind[1:]
            master, connections = self.cells[name]
            values = {input_pin: self.signature(source) for input_pin, source in connections.items()
                      if pin_direction(master, input_pin) == "input"}
            value = evaluate(master, pin, values)
        self.signatures[net] = value
        return value


MASK = (1 << 256) - 1
compiled = {}


def evaluate(master, pin, values):
    key = (master, pin)
    if key not in compiled:
        expression = functions[master].get(pin)
        if expression is None:
            fail(f"no function for {master}/{pin}")
        python = re.sub(r"[A-Za-z_]\w*", lambda match: f"values['{match.group(0)}']", expression)
        python = python.replace("!", "~").replace("*", "&").replace("+", "|")
        python = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", python)
        compiled[key] = eval(f"lambda values: ({python}) & MASK", {"MASK": MASK})
    return compiled[key](values)


old = Netlist(args.old)
new = Netlist(args.new)
layout = Netlist(args.layout)


# ----------------------------------------------------------------------------
# Proof of net pairs
# ----------------------------------------------------------------------------
# Both netlists are cut at their registers and macros. A miter has one
# output for each pair, the XOR of the two nets. SAT sweeping merges every
# output that it proves constant 0, and each output left is then solved
# alone for a difference. An output that neither settles stops the script.
def escaped(name):
    return "\\" + name + " "


def cut_module(netlist, module, prefix, inputs, probes):
    def wire(net):
        kind = netlist.source(net)
        if kind[0] == "constant":
            return net
        if kind[0] == "input":
            return escaped(kind[1])
        return escaped(prefix + net)

    lines = []
    internal = set()
    for name, (master, connections) in netlist.cells.items():
        if master in sequential:
            continue
        pins = []
        for pin, net in connections.items():
            pins.append(f".{pin}({wire(net)})")
            if netlist.source(net)[0] in ("cell", "undriven"):
                internal.add(wire(net))
        lines.append(f"  {master} {escaped(prefix + name)} ({', '.join(pins)});")
    lines += [f"  assign probe_{index} = {wire(net)};" for index, net in enumerate(probes)]
    header = [f"module {module} ("]
    header.append(",\n".join([f"  input {escaped(name)}" for name in inputs] +
                             [f"  output probe_{index}" for index in range(len(probes))]))
    header.append(");")
    header += [f"  wire {net};" for net in sorted(internal)]
    return "\n".join(header + lines + ["endmodule", ""])


def prove(left, right, pairs, tag):
    if not pairs:
        return []
    folder = os.path.join(args.out, tag)
    os.makedirs(folder, exist_ok=True)
    inputs = set()
    for netlist, index in ((left, 0), (right, 1)):
        for net in [pair[index] for pair in pairs]:
            stack = [net]
            seen = set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                kind = netlist.source(current)
                if kind[0] == "input":
                    inputs.add(kind[1])
                elif kind[0] == "cell":
                    master, connections = netlist.cells[kind[1]]
                    stack += [source for pin, source in connections.items() if pin_direction(master, pin) == "input"]
    inputs = sorted(inputs)
    with open(os.path.join(folder, "left.v"), "w") as handle:
        handle.write(cut_module(left, "left", "left.", inputs, [pair[0] for pair in pairs]))
    with open(os.path.join(folder, "right.v"), "w") as handle:
        handle.write(cut_module(right, "right", "right.", inputs, [pair[1] for pair in pairs]))
    miter = [f"module miter({', '.join(f'in_{index}' for index in range(len(inputs)))}, diff);"]
    miter += [f"  input in_{index};" for index in range(len(inputs))]
    miter.append(f"  output [{len(pairs) - 1}:0] diff;")
    miter += [f"  wire left_{index}, right_{index};" for index in range(len(pairs))]
    joined = ", ".join(f".{escaped(name)}(in_{index})" for index, name in enumerate(inputs))
    for module in ("left", "right"):
        outputs = ", ".join(f".probe_{index}({module}_{index})" for index in range(len(pairs)))
        miter.append(f"  {module} {module}_design ({joined}, {outputs});")
    miter += [f"  assign diff[{index}] = left_{index} ^ right_{index};" for index in range(len(pairs))]
    miter.append("endmodule")
    with open(os.path.join(folder, "miter.v"), "w") as handle:
        handle.write("\n".join(miter) + "\n")

    script = os.path.join(folder, "miter.ys")
    with open(script, "w") as handle:
        for lib in args.lib:
            if not any(cell.startswith("RM_") for cell in library_cells[lib]):
                handle.write(f"read_liberty -ignore_miss_func {lib}\n")
        for name in ("left.v", "right.v", "miter.v"):
            handle.write(f"read_verilog {os.path.join(folder, name)}\n")
        handle.write("hierarchy -check -top miter\nflatten\ntechmap\nsetundef -undriven -zero\naigmap\nopt_clean\n")
        handle.write(f"write_aiger {os.path.join(folder, 'miter.aig')}\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, "miter.log"), "-s", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stderr[-3000:])
        fail(f"the miter in {folder} was not built")

    log = os.path.join(folder, "sweep.log")
    command = f"read {folder}/miter.aig; strash; print_stats; fraig -C 1000; print_stats; write_aiger {folder}/swept.aig"
    result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    swept = os.path.join(folder, "swept.aig")
    if result.returncode != 0 or not os.path.exists(swept):
        fail(f"SAT sweeping failed, see {log}")
    with open(swept, "rb") as handle:
        lines = handle.read().split(b"\n")
    header = lines[0].split()
    if header[0] not in (b"aig", b"aag") or int(header[4]) != len(pairs):
        fail(f"{swept} does not hold {len(pairs)} outputs")
    literals = [int(value) for value in lines[1:1 + len(pairs)]]

    equal = []
    for index, literal in enumerate(literals):
        if literal == 0:
            equal.append(True)
            continue
        command = f"read {swept}; cone -O {index}; strash; sat -C 10000000 -v"
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
        with open(log, "a") as handle:
            handle.write(f"\n# output {index}: {pairs[index]}\n" + result.stdout + result.stderr)
        if "UNSATISFIABLE" in result.stdout:
            equal.append(True)
        elif "SATISFIABLE" in result.stdout:
            equal.append(False)
        else:
            fail(f"no verdict for {pairs[index]}, see {log}")
    return equal


# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------
# Each register's next state and each output, old against new. A point whose
# cone has the same structure in both is equal without a proof, which spares
# the SAT proof the large multiplier cones.
old_points = old.points()
new_points = new.points()
compared = sorted(set(old_points) & set(new_points))
alike = [point for point in compared if old.structure(old_points[point]) == new.structure(new_points[point])]
left = sorted(set(compared) - set(alike))
verdicts = prove(old, new, [(old_points[point], new_points[point]) for point in left], "registers")
changed = [point for point, equal in zip(left, verdicts) if not equal]
added = sorted(set(new_points) - set(old_points))
dropped = sorted(set(old_points) - set(new_points))
if dropped:
    fail(f"the patched netlist drops {', '.join(dropped[:5])}")
for point in changed:
    instance, _, pin = point.rpartition("/")
    if instance and pin != "D":
        fail(f"{point} changes, and only a register's data input may")
new_registers = sorted({point.split("/")[0] for point in added if "/" in point})
new_ports = [point for point in added if "/" not in point]


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
# A cone of the patched netlist ends at a register or macro output, an
# input port, a constant, or a net whose function the layout already has.
# Candidates come from random simulation of both netlists and are proven.
# Spare cells are never joined, so the spare clusters stay as they are.
def cone_nets(stops):
    nets = []
    seen = set()
    stack = [new_points[point] for point in changed + added]
    while stack:
        net = stack.pop()
        if net in seen or net in stops or new.source(net)[0] != "cell":
            continue
        seen.add(net)
        nets.append(net)
        master, connections = new.cells[new.source(net)[1]]
        stack += [source for pin, source in connections.items() if pin_direction(master, pin) == "input"]
    return nets


layout_by_signature = defaultdict(list)
for net, (name, _) in layout.drivers.items():
    if name.startswith("spare_") or layout.cells[name][0] in sequential:
        continue
    rank = 1 if layout.cells[name][0] in buffers else 0
    layout_by_signature[layout.signature(net)].append((rank, net))
for name, kind in layout.ports.items():
    if kind == "input":
        layout_by_signature[layout.signature(name)].append((2, name))

full_cone = cone_nets(set())
candidates = []
for net in full_cone:
    found = sorted(layout_by_signature.get(new.signature(net), []))
    if found and net not in [new_points[point] for point in changed + added]:
        candidates.append((net, found[0][1]))
verdicts = prove(new, layout, candidates, "layout")
matches = {net: layout_net for (net, layout_net), equal in zip(candidates, verdicts) if equal}
cone = cone_nets(set(matches))


# Every signal that a cone cell or a sink reads is a layout net. A signal
# can be taken from any net of the same build, buffered copies included,
# and each new load goes to the copy with the most room under the fanout
# limit of 8, so that no driver of the layout is overloaded. A port's own
# net is taken only where every buffered copy is full.
FANOUT_LIMIT = 8
layout_loads = defaultdict(int)
for name, (master, connections) in layout.cells.items():
    for pin, net in connections.items():
        if pin_direction(master, pin) == "input":
            layout_loads[net] += 1
for name, kind in layout.ports.items():
    if kind == "output":
        layout_loads[name] += 1
layout_copies = defaultdict(list)
for net in list(layout.drivers) + [name for name, kind in layout.ports.items() if kind == "input"]:
    if net in layout.drivers and layout.drivers[net][0].startswith("spare_"):
        continue
    layout_copies[layout.structure(net)].append(net)
added_loads = defaultdict(int)


def signal_of(net):
    kind = new.source(net)
    if net in matches:
        return matches[net]
    if kind[0] == "input" and "/" not in kind[1]:
        return kind[1]
    if kind[0] == "input":
        instance, _, pin = kind[1].rpartition("/")
        if instance not in layout.cells:
            return None
        return layout.cells[instance][1][pin]
    return None


def reference(net):
    kind = new.source(net)
    if kind[0] == "constant":
        return f"constant:{kind[1]}"
    if kind[0] == "undriven":
        fail(f"net {net} of the patched netlist has no driver")
    signal = signal_of(net)
    if signal is None and kind[0] == "input":
        return f"register:{kind[1]}"
    if signal is None:
        return f"cone:irq_eco_net_{cone_names[net]}"
    copies = layout_copies[layout.structure(signal)]
    room = sorted(copies, key=lambda copy: (layout_loads[copy] + added_loads[copy] >= FANOUT_LIMIT,
                                            layout.ports.get(copy) == "input",
                                            layout_loads[copy] + added_loads[copy], copy != signal, copy))
    best = room[0]
    if layout_loads[best] + added_loads[best] >= FANOUT_LIMIT:
        fail(f"every copy of {signal} ({len(copies)}) has {FANOUT_LIMIT} loads already")
    added_loads[best] += 1
    return f"net:{best}"


cone_names = {net: index for index, net in enumerate(sorted(cone, key=lambda net: (len(net), net)))}
cone_cells = sorted({new.source(net)[1] for net in cone},
                    key=lambda name: min(cone_names[net] for pin, net in new.cells[name][1].items()
                                         if net in cone_names and pin_direction(new.cells[name][0], pin) == "output"))

lines = ["# Generated by scripts/eco_cones.py from the two synthesized netlists and the layout's", ""]
lines.append("set eco_changed {" + " ".join("{" + point + "}" for point in changed) + "}")
lines.append("set eco_ports {" + " ".join(new_ports) + "}")
lines.append("set eco_registers {")
for name in new_registers:
    master, connections = new.cells[name]
    pins = " ".join(f"{pin} {{{reference(net) if pin == 'D' else 'port:' + net}}}"
                    for pin, net in sorted(connections.items()) if pin_direction(master, pin) == "input")
    lines.append(f"    {{{name}}} {master} {{{pins}}}")
lines.append("}")
lines.append("set eco_cells {")
for index, name in enumerate(cone_cells):
    master, connections = new.cells[name]
    pins = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(connections.items()))
    lines.append(f"    irq_eco_cone_{index} {master} {{{pins}}}")
lines.append("}")
lines.append("set eco_sinks {")
for point in changed + added:
    if "/" in point and not point.endswith("/D"):
        continue
    lines.append(f"    {{{point if '/' in point else 'port:' + point}}} {{{reference(new_points[point])}}}")
lines.append("}")
with open(os.path.join(args.out, "cones.tcl"), "w") as handle:
    handle.write("\n".join(lines) + "\n")

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
counts = defaultdict(int)
for name in cone_cells:
    counts[new.cells[name][0]] += 1
summary = [
    f"points compared          {len(compared)}",
    f"points of equal build    {len(alike)}",
    f"points proven equal      {len(left) - len(changed)}",
    f"points changed           {len(changed)}",
    f"registers added          {len(new_registers)}",
    f"ports added              {len(new_ports)}",
    f"cone cells, to registers {len({new.source(net)[1] for net in full_cone})}",
    f"layout nets joined       {len(matches)} of {len(candidates)} candidates",
    f"cone cells copied        {len(cone_cells)}",
]
summary += [f"changed {point}" for point in changed]
summary += [f"added {name} {new.cells[name][0]}" for name in new_registers]
summary += [f"cone {master} {counts[master]}" for master in sorted(counts)]
with open(os.path.join(args.out, "cones.txt"), "w") as handle:
    handle.write("\n".join(summary) + "\n")
print("\n".join(summary))
