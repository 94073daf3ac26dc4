#!/usr/bin/env python3
# ============================================================================
# stamp.py : content stamp of a flow stage's inputs
# ============================================================================
# Writes the SHA-256 of the named files and values to the stamp file, and
# leaves the file alone when nothing changed, so that make redoes a stage
# only when the content of its inputs changes.
import hashlib
import sys

if len(sys.argv) < 3:
    sys.exit("usage: stamp.py STAMP INPUT... [value=TEXT...]")

stamp, inputs = sys.argv[1], sys.argv[2:]
lines = []
for item in inputs:
    if item.startswith("value="):
        lines.append(f"{hashlib.sha256(item.encode()).hexdigest()}  {item}")
        continue
    digest = hashlib.sha256()
    try:
        with open(item, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        sys.exit(f"stamp.py: {error}")
    lines.append(f"{digest.hexdigest()}  {item}")
text = "\n".join(lines) + "\n"

try:
    with open(stamp) as handle:
        if handle.read() == text:
            sys.exit(0)
except OSError:
    pass
with open(stamp, "w") as handle:
    handle.write(text)
