#!/usr/bin/env python3
# ============================================================================
# eco_sources.py : patched copies of the RTL, model and bench
# ============================================================================
# The frozen sources stay as they are. Every file that design.json names is
# copied under OUT/src, the patches are applied there in name order, and
# OUT/design.json names the copies. Bench runs listed in runs.json beside the
# patches are added to those of design.json.
import argparse
import glob
import json
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--patches", required=True, action="append",
                    help="folder of *.patch files for patch -p1; folders apply in the order given")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

bench = design["bench"]
sources = design["files"] + bench["files"] + [design["model"]]
sources += design["inc"] + bench["inc"]

source_root = os.path.join(args.out, "src")
if os.path.isdir(source_root):
    shutil.rmtree(source_root)
for path in sources:
    if os.path.isdir(path):
        shutil.copytree(path, os.path.join(source_root, path))
    else:
        os.makedirs(os.path.dirname(os.path.join(source_root, path)), exist_ok=True)
        shutil.copy2(path, os.path.join(source_root, path))

# Patches
patches = []
for folder in args.patches:
    found = sorted(glob.glob(os.path.join(folder, "*.patch")))
    if not found:
        sys.exit(f"eco_sources.py: no patch in {folder}")
    patches += found
for patch in patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--batch",
                             "-d", source_root, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
        sys.stderr.write(result.stderr)
        sys.exit(f"eco_sources.py: {patch} does not apply exactly")


def moved(path):
    return os.path.join(source_root, path)


# Design of the patched sources
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]

# Files that a patch creates or leaves unused, listed in added.json beside
# it, and entries of the description that the patches change
for folder in args.patches:
    added_file = os.path.join(folder, "added.json")
    if not os.path.exists(added_file):
        continue
    with open(added_file) as handle:
        added = json.load(handle)
    if not isinstance(added, dict) or set(added) - {"files", "bench", "design", "dropped"}:
        sys.exit(f"eco_sources.py: {added_file} may hold only 'files', 'bench', 'design' and 'dropped'")
    for path in added.pop("dropped", []):
        if moved(path) not in design["files"]:
            sys.exit(f"eco_sources.py: {path} of {added_file} is not a design source")
        design["files"].remove(moved(path))
    for key, value in added.pop("design", {}).items():
        if key not in design or key in ("files", "inc", "bench", "model"):
            sys.exit(f"eco_sources.py: {added_file} can't replace '{key}' of the description")
        design[key] = value
    for key, paths in added.items():
        listed = design["files"] if key == "files" else bench["files"]
        for path in paths:
            if not os.path.isfile(moved(path)):
                sys.exit(f"eco_sources.py: {path} of {added_file} was not created by the patches")
            if moved(path) in listed:
                sys.exit(f"eco_sources.py: {path} of {added_file} is already a source")
            listed.append(moved(path))

# Added runs
for folder in args.patches:
    runs_file = os.path.join(folder, "runs.json")
    if not os.path.exists(runs_file):
        continue
    with open(runs_file) as handle:
        runs = json.load(handle)
    if not isinstance(runs, list) or not all(isinstance(run, str) and run.startswith("+") for run in runs):
        sys.exit(f"eco_sources.py: {runs_file} must be a list of plusarg strings")
    repeated = [run for run in runs if run in bench["plusargs"] or runs.count(run) > 1]
    if repeated:
        sys.exit(f"eco_sources.py: runs given twice: {', '.join(sorted(set(repeated)))}")
    bench["plusargs"] = bench["plusargs"] + runs
if len(bench["plusargs"]) > 12:
    sys.exit(f"eco_sources.py: {len(bench['plusargs'])} bench runs, the sign-off bench takes at most 12")

with open(os.path.join(args.out, "design.json"), "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
print(f"eco_sources.py: {len(patches)} patches applied to {len(sources)} files in {source_root}, "
      f"{len(bench['plusargs'])} bench runs")
