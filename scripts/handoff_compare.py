#!/usr/bin/env python3
"""Compare two hand-off folders view by view.

Usage: handoff_compare.py OLD_DIR NEW_DIR --design NAME [--only VIEW ...]

Every view but the GDS must be equal byte for byte: LEF, Liberty, netlists,
SPEF and the pinout. An SDC file is compared after its leading comment
lines, since the timer writes its version and the libraries there. A LEF
that differs only in the order of its PIN blocks counts as equal, since the
order carries no meaning and a new layout may create the supply pins later.
The GDS
is left to the layer-by-layer comparison of its digest. With --only, just
the named views are compared, and each must be in both folders (a new
layout on the same die and pads keeps its LEF and pinout). MANIFEST and the
read-back reports name their own release and folder, and are not compared.
"""

from __future__ import annotations

import argparse
import pathlib
import re
import sys

NOT_COMPARED = ("MANIFEST", "pinout.rst", "pinout.release_1.0.body")


def lef_pins(path: pathlib.Path) -> tuple[dict[str, str], str]:
    text = path.read_text()
    pattern = re.compile(r"  PIN (\S+)\n.*?  END \1\n", re.S)
    pins = {match.group(1): match.group(0) for match in pattern.finditer(text)}
    return pins, pattern.sub("", text)


def sdc_body(path: pathlib.Path) -> list[str]:
    lines = path.read_text().splitlines()
    start = 0
    while start < len(lines) and lines[start].startswith("#"):
        start += 1
    return lines[start:]


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--design", required=True)
    parser.add_argument("--only", nargs="+", help="compare these views alone")
    args = parser.parse_args()
    old, new = pathlib.Path(args.old), pathlib.Path(args.new)

    views = sorted(path.relative_to(old) for path in old.rglob("*") if path.is_file())
    views = [view for view in views
             if view.name not in NOT_COMPARED and not view.name.startswith("readback.") and view.suffix != ".gds"]
    if args.only:
        missing = [name for name in args.only if pathlib.Path(name) not in views]
        if missing:
            print(f"handoff_compare: FAIL: {', '.join(missing)} not in {old}")
            return 1
        views = [pathlib.Path(name) for name in args.only]
    if not views:
        print(f"handoff_compare: FAIL: no views in {old}")
        return 1
    for folder in (old, new):
        if not (folder / f"{args.design}.gds").is_file():
            print(f"handoff_compare: FAIL: {folder} has no {args.design}.gds")
            return 1

    failed = 0
    extra = sorted(path.relative_to(new) for path in new.rglob("*") if path.is_file()
                   and path.relative_to(new) not in views and path.name not in NOT_COMPARED
                   and not path.name.startswith("readback.") and path.suffix != ".gds")
    if args.only:
        extra = []
    for view in extra:
        failed += 1
        print(f"{str(view):34s} only in {new}")
    for view in views:
        target = new / view
        if not target.is_file():
            failed += 1
            print(f"{str(view):34s} MISSING in {new}")
            continue
        same = (old / view).read_bytes() == target.read_bytes()
        how = "equal byte for byte"
        if not same and view.suffix == ".sdc":
            same = sdc_body(old / view) == sdc_body(target)
            how = "equal after the header comment"
        if not same and view.suffix == ".lef":
            same = lef_pins(old / view) == lef_pins(target)
            how = "equal pin by pin, in another pin order"
        if not same:
            failed += 1
            how = "DIFFERS"
        print(f"{str(view):34s} {how}")
    if failed:
        print(f"handoff_compare: FAIL: {failed} of {len(views)} views differ or are missing")
        return 1
    rest = "the other views are the new layout's own" if args.only else "the GDS is compared by its digest"
    print(f"handoff_compare: PASS: {len(views)} views of {new} equal {old}'s; {rest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
