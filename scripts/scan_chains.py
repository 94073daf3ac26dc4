#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : traces the scan chains of a gate netlist
# ============================================================================
import argparse
import re
import sys

CHAINS = 8
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
REPORT = re.compile(r"^scan: chain (\d+) has (\d+) flops, from (\S+) to (\S+)")


# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self):
        self.outputs = set()
        self.kind = "logic"


def read_models(paths):
    cells = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            cell = Cell()
            body = match.group(2)
            for declaration in re.finditer(r"\boutput\b(?:\s+(?:wire|reg))?\s*(?:\[[^\]]*\])?([^;]*);", body):
                cell.outputs.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
            if re.search(r"\bihp_dff\w*\s*\(", body):
                cell.kind = "flop"
            elif re.search(r"\bihp_latch\w*\s*\(", body):
                cell.kind = "latch"
            cells[match.group(1)] = cell
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


def net_names(tokens):
    names = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
            continue
        name = token
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            close = tokens.index("]", position)
            name += "[" + "".join(tokens[position + 2:close]) + "]"
            position = close
        names.append(name)
        position += 1
    return names


def read_netlist(path, top, cells):
    with open(path, errors="replace") as handle:
        text = handle.read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"scan_chains.py: no module {top} in {path}")
    end = text.find("endmodule", start.end())
    tokens = [token for token in TOKEN.findall(text[start.end():end]) if not token.startswith(("//", "/*"))]

    instances = []
    ports = {"input": set(), "output": set()}
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        words, statement = statement, []
        if not words:
            continue
        if words[0] in ("input", "output"):
            ports[words[0]].update(expand_ports(words[1:]))
            continue
        if words[0] not in cells or len(words) < 3 or words[2] != "(":
            continue
        instance = Instance(words[1], words[0])
        position = 3
        while position < len(words):
            if words[position] == ".":
                pin = words[position + 1]
                depth = 0
                close = position + 2
                while True:
                    if words[close] == "(":
                        depth += 1
                    elif words[close] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    close += 1
                instance.pins[pin] = net_names(words[position + 3:close])
                position = close
            position += 1
        instances.append(instance)
    return instances, ports


def expand_ports(words):
    if words[0] == "[":
        close = words.index("]")
        high, low = int(words[1]), int(words[3])
        names = [word for word in words[close + 1:] if word != ","]
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for name in names for bit in range(low, high + step, step)]
    return [word for word in words if word != ","]


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
# Each chain is walked back from its scan_out port: through buffers and
# inverters, from a flop's Q to its SCD, until a scan_in port is reached.
def trace(instances, ports, cells):
    driver = {}
    for instance in instances:
        cell = cells[instance.master]
        for pin, nets in instance.pins.items():
            if pin in cell.outputs:
                for net in nets:
                    driver.setdefault(net, []).append((instance, pin))
    for port in ports["input"]:
        driver.setdefault(port, []).append((None, port))

    chains = []
    for chain in range(CHAINS):
        flops = []
        inversions = 0
        net = f"scan_out[{chain}]"
        seen = set()
        end = None
        while end is None:
            sources = driver.get(net, [])
            if len(sources) != 1:
                end = f"net {net} has {len(sources)} drivers"
                break
            instance, pin = sources[0]
            if instance is None:
                end = pin
                break
            cell = cells[instance.master]
            if instance.name in seen:
                end = f"loop at {instance.name}"
                break
            seen.add(instance.name)
            if cell.kind == "flop":
                if pin == "Q_N":
                    inversions += 1
                if "SCD" not in instance.pins:
                    end = f"flop {instance.name} ({instance.master}) has no scan input"
                    break
                flops.append(instance)
                net = instance.pins["SCD"][0]
            elif re.match(r"sg13g2_(buf|dlygate)", instance.master):
                net = instance.pins["A"][0]
            elif re.match(r"sg13g2_inv", instance.master):
                inversions += 1
                net = instance.pins["A"][0]
            else:
                end = f"{instance.master} {instance.name}"
        flops.reverse()
        chains.append({"flops": flops, "start": end, "inversions": inversions})
    return chains


def read_report(path):
    report = {}
    with open(path) as handle:
        for line in handle:
            match = REPORT.match(line)
            if match:
                chain, length, first, last = match.groups()
                report[int(chain)] = (int(length), first.replace("\\", ""), last.replace("\\", ""))
    return report


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a gate netlist")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="kit Verilog models of the cells and macros")
    parser.add_argument("--top", default="ccl")
    parser.add_argument("--report", help="layout log with the stitched chain lengths")
    parser.add_argument("--chains", help="file to receive the flops of every chain in shift order")
    parser.add_argument("--plusargs", help="file to receive the traced lengths for the testbench")
    arguments = parser.parse_args()

    cells = read_models(arguments.models)
    instances, ports = read_netlist(arguments.netlist, arguments.top, cells)
    chains = trace(instances, ports, cells)
    errors = []

    # chains
    print(f"{'chain':>5}  {'length':>6}  {'starts at':<12}  {'inverted':>8}  first and last flop")
    on_chain = {}
    for chain, record in enumerate(chains):
        flops = record["flops"]
        ends = f"{plain(flops[0].name)} .. {plain(flops[-1].name)}" if flops else "-"
        print(f"{chain:>5}  {len(flops):>6}  {record['start']:<12}  {record['inversions']:>8}  {ends}")
        if record["start"] != f"scan_in[{chain}]":
            errors.append(f"chain {chain} does not start at scan_in[{chain}]: traced back to {record['start']}")
        if record["inversions"] % 2:
            errors.append(f"chain {chain} inverts its data ({record['inversions']} inversions)")
        for position, flop in enumerate(flops):
            if flop.name in on_chain:
                errors.append(f"flop {plain(flop.name)} lies on chains {on_chain[flop.name][0]} and {chain}")
            on_chain[flop.name] = (chain, position)

    # flops off every chain
    all_flops = [instance for instance in instances if cells[instance.master].kind == "flop"]
    latches = [instance for instance in instances if cells[instance.master].kind == "latch"]
    missing = [flop for flop in all_flops if flop.name not in on_chain]
    total = sum(len(record["flops"]) for record in chains)
    print(f"flops in netlist {len(all_flops)}, on chains {total}, off chains {len(missing)}")
    for flop in missing[:50]:
        print(f"  off chain: {plain(flop.name)} ({flop.master})")
    if len(missing) > 50:
        print(f"  ... and {len(missing) - 50} more")
    if missing:
        errors.append(f"{len(missing)} of {len(all_flops)} flops lie on no chain")
    gates = sorted({latch.master for latch in latches})
    print(f"latches in netlist {len(latches)} ({', '.join(gates) or 'none'}), not scanned")
    for latch in latches:
        if not re.match(r"sg13g2_slgcp", latch.master):
            errors.append(f"latch {plain(latch.name)} ({latch.master}) is neither a clock gate nor scanned")

    # flow report
    if arguments.report:
        before = len(errors)
        report = read_report(arguments.report)
        if sorted(report) != list(range(CHAINS)):
            errors.append(f"{arguments.report} reports chains {sorted(report)}, not 0 to {CHAINS - 1}")
        for chain, (length, first, last) in sorted(report.items()):
            traced_flops = chains[chain]["flops"] if chain < CHAINS else []
            traced = (len(traced_flops), plain(traced_flops[0].name) if traced_flops else "",
                      plain(traced_flops[-1].name) if traced_flops else "")
            if traced != (length, first, last):
                errors.append(f"chain {chain} traced as {traced[0]} flops ({traced[1]} .. {traced[2]}), "
                              f"layout reports {length} ({first} .. {last})")
        if len(errors) == before:
            print(f"layout report {arguments.report}: every chain agrees in length and end flops")

    if arguments.chains:
        with open(arguments.chains, "w") as handle:
            for chain, record in enumerate(chains):
                for position, flop in enumerate(record["flops"]):
                    handle.write(f"{chain} {position} {plain(flop.name)}\n")
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            for chain, record in enumerate(chains):
                handle.write(f"+length{chain}={len(record['flops'])}\n")

    for error in errors:
        print(f"ERROR: {error}")
    print(f"TRACE {'FAIL' if errors else 'PASS'}: {len(chains)} chains, {total} of {len(all_flops)} flops")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
