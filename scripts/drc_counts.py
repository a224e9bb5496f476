#!/usr/bin/env python3
"""Markers per rule in the KLayout result databases of DRC runs, side by side.

Usage: drc_counts.py NAME=DIR [NAME=DIR ...]

Each DIR is searched for *.lyrdb files. A run folder without one, or a file
that cannot be read, is an error, never an empty column.
"""

from __future__ import annotations

import pathlib
import sys
import xml.etree.ElementTree as ElementTree


def counts(folder: pathlib.Path) -> dict[str, int]:
    files = sorted(folder.rglob("*.lyrdb"))
    if not files:
        raise SystemExit(f"drc_counts: no result database in {folder}")
    found: dict[str, int] = {}
    for path in files:
        try:
            root = ElementTree.parse(path).getroot()
        except ElementTree.ParseError as error:
            raise SystemExit(f"drc_counts: cannot read {path}: {error}") from None
        items = root.find("items")
        if items is None:
            raise SystemExit(f"drc_counts: {path} has no items section")
        for item in items.findall("item"):
            category = item.findtext("category")
            if category is None:
                raise SystemExit(f"drc_counts: {path}: an item without a category")
            rule = category.strip().strip("'")
            found[rule] = found.get(rule, 0) + 1
    return found


def main() -> int:
    runs = []
    for argument in sys.argv[1:]:
        name, _, folder = argument.partition("=")
        if not folder:
            raise SystemExit(f"drc_counts: '{argument}' is not NAME=DIR")
        runs.append((name, counts(pathlib.Path(folder))))
    if not runs:
        raise SystemExit(__doc__)
    rules = sorted({rule for _, found in runs for rule in found})
    width = max([len("rule")] + [len(rule) for rule in rules])
    print(f"{'rule':{width}s}  " + "  ".join(f"{name:>16s}" for name, _ in runs))
    for rule in rules:
        print(f"{rule:{width}s}  " + "  ".join(f"{found.get(rule, 0):16d}" for _, found in runs))
    print(f"{'total':{width}s}  " + "  ".join(f"{sum(found.values()):16d}" for _, found in runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
