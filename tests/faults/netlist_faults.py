#!/usr/bin/env python3
# ============================================================================
# netlist_faults.py : faulty netlist copies for the scan and reset checks
# ============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402

PIN = r"\.{pin}\(\s*(\\\S+\s|[^()\s]+)\s*\)"


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
def statement_span(text, name):
    match = re.search(r"\n\s*sg13g2_\w+\s+" + re.escape(name) + r"\s*\(", text)
    if not match:
        sys.exit(f"netlist_faults.py: no instance {name}")
    return match.start(), text.index(";", match.end())


def pin_net(text, name, pin):
    start, end = statement_span(text, name)
    match = re.search(PIN.format(pin=pin), text[start:end])
    return match.group(1).strip() + (" " if match.group(1).startswith("\\") else "")


def connect(text, name, pin, net):
    start, end = statement_span(text, name)
    body = re.sub(PIN.format(pin=pin), lambda _: f".{pin}({net})", text[start:end], count=1)
    return text[:start] + body + text[end:]


# Wires go in ahead of every instance, cells at the end of the module
def add_cells(text, lines):
    wires = "".join(f" {line}\n" for line in lines if line.startswith("wire "))
    cells = "".join(f" {line}\n" for line in lines if not line.startswith("wire "))
    end = text.rindex("endmodule")
    text = text[:end] + cells + text[end:]
    header = text.index(");", text.index("module ")) + 3
    return text[:header] + wires + text[header:]


TIE_LOW = ["wire fault_low;", "sg13g2_tielo fault_low_cell (.L_LO(fault_low));"]
TIE_HIGH = ["wire fault_high;", "sg13g2_tiehi fault_high_cell (.L_HI(fault_high));"]


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
def faults(text, chains, instances):
    def flop(chain, position):
        return chains[chain]["flops"][position].name

    def named(prefix):
        for instance in instances:
            if scan_chains.plain(instance.name).startswith(prefix):
                return instance.name
        sys.exit(f"netlist_faults.py: no flop named {prefix}*")

    # scan input of one chain 3 flop tied low
    cut = flop(3, 170)
    yield "scan_cut", f"SCD of {cut} (chain 3, flop 170) tied low", \
        add_cells(connect(text, cut, "SCD", "fault_low"), TIE_LOW)

    # scan inputs of chain 5 flops 100 and 200 exchanged
    first, second = flop(5, 100), flop(5, 200)
    swapped = connect(text, first, "SCD", pin_net(text, second, "SCD"))
    swapped = connect(swapped, second, "SCD", pin_net(text, first, "SCD"))
    yield "scan_swap", f"SCD of {first} and {second} (chain 5, flops 100 and 200) exchanged", swapped

    # scan enable of one chain 2 flop tied low
    held = flop(2, 170)
    yield "scan_enable", f"SCE of {held} (chain 2, flop 170) tied low", \
        add_cells(connect(text, held, "SCE", "fault_low"), TIE_LOW)

    # inverter in front of one chain 6 flop
    inverted = flop(6, 170)
    source = pin_net(text, inverted, "SCD")
    yield "scan_invert", f"inverter in front of SCD of {inverted} (chain 6, flop 170)", \
        add_cells(connect(text, inverted, "SCD", "fault_inverted"),
                  ["wire fault_inverted;", f"sg13g2_inv_1 fault_inverter (.A({source}), .Y(fault_inverted));"])

    # output flops without reset
    for label, prefix in (("reset_valid", "u_pass_two.lbl_valid$"),
                          ("reset_frame_start", "u_pass_two.lbl_frame_start$"),
                          ("reset_hrdata", "u_bus.u_ahb_regs.hrdata[5]$")):
        name = named(prefix)
        yield label, f"RESET_B of {name} tied high", \
            add_cells(connect(text, name, "RESET_B", "fault_high"), TIE_HIGH)

    # the interrupt ECO's output flop without reset, where the netlist has one
    irq = [instance.name for instance in instances
           if scan_chains.plain(instance.name).startswith("u_bus.u_ahb_regs.irq$")]
    if irq:
        yield "reset_irq", f"RESET_B of {irq[0]} tied high", \
            add_cells(connect(text, irq[0], "RESET_B", "fault_high"), TIE_HIGH)


def main():
    parser = argparse.ArgumentParser(description="write faulty copies of a routed netlist")
    parser.add_argument("netlist")
    parser.add_argument("folder")
    parser.add_argument("--models", nargs="+", required=True, help="kit Verilog models of the cells and macros")
    arguments = parser.parse_args()

    cells = scan_chains.read_models(arguments.models)
    instances, ports = scan_chains.read_netlist(arguments.netlist, "ccl", cells)
    chains = scan_chains.trace(instances, ports, cells)
    with open(arguments.netlist) as handle:
        text = handle.read()

    os.makedirs(arguments.folder, exist_ok=True)
    stem = os.path.splitext(os.path.basename(arguments.netlist))[0]
    for label, description, faulty in faults(text, chains, instances):
        path = os.path.join(arguments.folder, f"{stem}_{label}.v")
        with open(path, "w") as handle:
            handle.write(faulty)
        print(f"{path}: {description}")


if __name__ == "__main__":
    main()
