#!/usr/bin/env python3
# ============================================================================
# flatten_sdc.py : one self-contained copy of a level's constraints
# ============================================================================
import argparse
import os
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
BANNER = re.compile(r"^#\s*=+\s*$")


def commands(lines):
    """Groups the lines into commands, each with its continuation lines."""
    group = []
    for line in lines:
        group.append(line)
        if not line.rstrip("\n").endswith("\\"):
            yield group
            group = []
    if group:
        yield group


def strip_banner(lines):
    """Drops a file's ruled banner, which the copy keeps only once."""
    if len(lines) >= 3 and BANNER.match(lines[0]) and BANNER.match(lines[2]):
        lines = lines[3:]
        while lines and not lines[0].strip():
            lines = lines[1:]
    return lines


def flatten(path, drop, depth=0):
    """The file's lines, with every project file that it sources read in."""
    if depth > 8:
        sys.exit(f"flatten_sdc.py: sources nest too deep at {path}")
    with open(path) as handle:
        lines = handle.readlines()
    if depth:
        lines = strip_banner(lines)
    result = []
    for group in commands(lines):
        first = group[0].split()
        if first and first[0] in drop:
            continue
        match = SOURCE.match(group[0])
        if match and len(group) == 1 and not os.path.isabs(match.group(1)):
            if not os.path.isfile(match.group(1)):
                sys.exit(f"flatten_sdc.py: {path} sources {match.group(1)}, which does not exist")
            if result and result[-1].strip():
                result.append("\n")
            result.append(f"# {match.group(1)}, read in here\n")
            result.extend(flatten(match.group(1), drop, depth + 1))
            result.append(f"# end of {match.group(1)}\n")
            continue
        result.extend(group)
    return result


def main():
    parser = argparse.ArgumentParser(description="Copy an SDC with the project files it sources read in.")
    parser.add_argument("sdc", nargs="+", help="a mode's files, in the order that they are read")
    parser.add_argument("out")
    parser.add_argument("--drop", action="append", default=[], help="leave out every command of this name")
    args = parser.parse_args()

    # Files after the first are read in as if the first sourced them
    lines = flatten(args.sdc[0], set(args.drop))
    for path in args.sdc[1:]:
        if lines and lines[-1].strip():
            lines.append("\n")
        lines.append(f"# {path}, read after the files above\n")
        lines.extend(flatten(path, set(args.drop), 1))
        lines.append(f"# end of {path}\n")
    for name in args.drop:
        if any(line.split()[:1] == [name] for line in lines):
            sys.exit(f"flatten_sdc.py: {name} is still in the copy of {' '.join(args.sdc)}")
    with open(args.out, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
