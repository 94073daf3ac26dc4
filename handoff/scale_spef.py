#!/usr/bin/env python3
# ============================================================================
# scale_spef.py : corner copy of a SPEF with scaled capacitance
# ============================================================================
import argparse
import sys


def scale_last(line, factor):
    """The line with its last field, a capacitance, multiplied."""
    head, _, value = line.rstrip("\n").rpartition(" ")
    return f"{head} {float(value) * factor:.6g}\n"


def main():
    parser = argparse.ArgumentParser(description="Scale every capacitance of a SPEF file.")
    parser.add_argument("factor", type=float)
    parser.add_argument("spef")
    parser.add_argument("out")
    args = parser.parse_args()

    nets = 0
    in_caps = False
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                sys.exit(f"scale_spef.py: {args.spef} has '{line.strip()}', 1 PF expected")
            if line.startswith("*D_NET"):
                line = scale_last(line, args.factor)
                nets += 1
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*"):
                in_caps = False
            elif in_caps and line.strip():
                line = scale_last(line, args.factor)
            target.write(line)
    if not nets:
        sys.exit(f"scale_spef.py: no nets in {args.spef}")
    print(f"scale_spef.py: {nets} nets of {args.spef} scaled by {args.factor} into {args.out}")


if __name__ == "__main__":
    main()
