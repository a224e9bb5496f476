#!/usr/bin/env python3
"""Compare a level's testbench entry with the one of the release it repeats."""
import argparse
import filecmp
import json
import os
import sys


def bench_of(path, folder):
    with open(path) as handle:
        design = json.load(handle)
    bench = design.get("bench")
    if not bench:
        sys.exit(f"BENCH-ENTRY FAIL: {path} has no bench entry")
    prefix = folder.rstrip("/") + "/"

    def local(name):
        if not name.startswith(prefix):
            sys.exit(f"BENCH-ENTRY FAIL: {path}: {name} is not in {prefix}")
        return name[len(prefix):]

    return {
        "top": bench.get("top"),
        "files": [local(name) for name in bench.get("files", [])],
        "inc": [local(name) for name in bench.get("inc", [])],
        "data": [local(name) for name in bench.get("data", [])],
        "plusargs": bench.get("plusargs"),
        "seconds": bench.get("seconds"),
        "model": local(design["model"]) if design.get("model") else None,
    }


parser = argparse.ArgumentParser()
parser.add_argument("--release", required=True, help="design.json of the released level")
parser.add_argument("--release-folder", required=True)
parser.add_argument("--level", required=True, help="design.json of the new level")
parser.add_argument("--level-folder", required=True)
args = parser.parse_args()

released = bench_of(args.release, args.release_folder)
level = bench_of(args.level, args.level_folder)
differences = [key for key in released if released[key] != level[key]]
for key in differences:
    print(f"  {key}: release {released[key]!r}, level {level[key]!r}")

# Content of every file the bench reads, folder against folder
compared = 0
names = level["files"] + level["inc"] + ([level["model"]] if level["model"] else [])
for folder in level["data"]:
    for root, _, files in os.walk(os.path.join(args.level_folder, folder)):
        names += [os.path.relpath(os.path.join(root, name), args.level_folder) for name in files]
for name in sorted(set(names)):
    ours = os.path.join(args.level_folder, name)
    theirs = os.path.join(args.release_folder, name)
    if not os.path.isfile(theirs) or not filecmp.cmp(ours, theirs, shallow=False):
        differences.append(name)
        print(f"  {name}: differs from release 2.1's or is missing there")
    compared += 1
if compared == 0:
    differences.append("no files")
if differences:
    sys.exit(f"BENCH-ENTRY FAIL: {len(differences)} fields differ")
print(f"BENCH-ENTRY PASS: top {level['top']}, {len(level['files'])} files, {len(level['data'])} data folders, "
      f"{len(level['plusargs'])} runs, {level['seconds']} s, model {level['model']}, each from its own folder; {compared} files equal release 2.1's")
