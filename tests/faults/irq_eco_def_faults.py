#!/usr/bin/env python3
# ============================================================================
# irq_eco_def_faults.py : faulty interrupt ECO layouts for the frozen table
# ============================================================================
import argparse
import re
import sys

IRQ_FLOP = "u_bus.u_ahb_regs.irq$_DFF_PN0_"
NEW_PREFIX = "irq_eco_"
BUFFER_SIZES = ["sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]


def fail(message):
    sys.exit(f"irq_eco_def_faults.py: {message}")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match.start(1), match.end(1)


def statements(text, span):
    """(start, end, words) of each '- ...;' statement in a section."""
    for match in re.finditer(r"-\s[^;]*;", text[span[0]:span[1]]):
        yield span[0] + match.start(), span[0] + match.end(), match.group(0).split()


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Clock leaf buffer
# ----------------------------------------------------------------------------
def resize_leaf(text):
    """Swaps the size of the first original buffer above the irq flop."""
    nets = {}
    drivers = {}
    for _, _, words in statements(text, section(text, "NETS")):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
        for instance, pin in pins:
            nets[(unescape(instance), pin)] = words[1]
            if pin == "X":
                drivers[words[1]] = unescape(instance)

    net = nets.get((IRQ_FLOP, "CLK"))
    if net is None:
        fail(f"{IRQ_FLOP} has no clock net")
    buffer = drivers.get(net)
    while buffer is not None and buffer.startswith(NEW_PREFIX):
        buffer = drivers.get(nets.get((buffer, "A")))
    if buffer is None:
        fail(f"no original buffer drives the clock of {IRQ_FLOP}")

    for start, end, words in statements(text, section(text, "COMPONENTS")):
        if unescape(words[1]) != buffer:
            continue
        master = words[2]
        if master not in BUFFER_SIZES:
            fail(f"{buffer} is a {master}, not a buffer that can be resized")
        index = BUFFER_SIZES.index(master)
        other = BUFFER_SIZES[index + 1] if index + 1 < len(BUFFER_SIZES) else BUFFER_SIZES[index - 1]
        statement = text[start:end].replace(f" {master} ", f" {other} ", 1)
        print(f"{buffer}: {master} to {other}")
        return text[:start] + statement + text[end:]
    fail(f"no component {buffer}")


# ----------------------------------------------------------------------------
# Bus pin
# ----------------------------------------------------------------------------
def move_pin(text, name, step):
    """Moves a pin along its edge by step DEF units."""
    for start, end, words in statements(text, section(text, "PINS")):
        if words[1] != name:
            continue
        statement = text[start:end]
        match = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not match:
            fail(f"pin {name} is not placed")
        x, y = int(match.group(2)), int(match.group(3))
        moved = f"+ {match.group(1)} ( {x + step} {y} )"
        print(f"{name}: x {x} to {x + step}")
        statement = statement[:match.start()] + moved + statement[match.end():]
        return text[:start] + statement + text[end:]
    fail(f"no pin {name}")


def main():
    parser = argparse.ArgumentParser(description="Plant a fault in an interrupt ECO DEF, in place.")
    parser.add_argument("fault", choices=["resize-leaf", "move-pin"])
    parser.add_argument("def_file")
    parser.add_argument("--pin", default="scan_out[7]", help="pin that move-pin moves")
    parser.add_argument("--step", type=int, default=-1920, help="move-pin's step in x, DEF units, for a pin on the south or north edge")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    if args.fault == "resize-leaf":
        text = resize_leaf(text)
    else:
        text = move_pin(text, args.pin, args.step)
    with open(args.def_file, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
