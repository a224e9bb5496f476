#!/usr/bin/env python3
"""Free standard-cell area of a routed DEF by region: the sites that only fill cells hold."""

import argparse
import re
import sys
from pathlib import Path

FILL_WIDTHS_UM = {"sg13g2_fill_1": 0.48, "sg13g2_fill_2": 0.96, "sg13g2_fill_4": 1.92, "sg13g2_fill_8": 3.84}
ROW_HEIGHT_UM = 3.78
BANDS = ("lower", "middle", "upper")
COLUMNS = ("west", "centre", "east")


def read_def(path: Path):
    units = None
    rows = []
    fills = []
    in_components = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in path.open():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("ROW "):
            fields = line.split()
            rows.append((int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])))
        elif line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = component.match(line)
            if match and match.group(2) in FILL_WIDTHS_UM:
                fills.append((match.group(2), int(match.group(3)), int(match.group(4))))
    if units is None or not rows:
        raise ValueError(f"{path}: no UNITS or no ROW lines")
    return units, rows, fills


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--label", default="", help="run or level named in the table's title")
    args = parser.parse_args()

    units, rows, fills = read_def(args.def_file)
    if not fills:
        print(f"{args.def_file}: no fill cells found", file=sys.stderr)
        return 1

    # Core box from the rows: origin x, origin y, site count, site step
    x_min = min(row[0] for row in rows) / units
    y_min = min(row[1] for row in rows) / units
    x_max = max(row[0] + row[2] * row[3] for row in rows) / units
    y_max = max(row[1] for row in rows) / units + ROW_HEIGHT_UM
    width = (x_max - x_min) / 3
    height = (y_max - y_min) / 3

    area = {(band, column): 0.0 for band in BANDS for column in COLUMNS}
    large = {(band, column): 0 for band in BANDS for column in COLUMNS}
    for cell, x, y in fills:
        x_um = x / units + FILL_WIDTHS_UM[cell] / 2
        y_um = y / units + ROW_HEIGHT_UM / 2
        band = BANDS[min(2, int((y_um - y_min) / height))]
        column = COLUMNS[min(2, int((x_um - x_min) / width))]
        area[band, column] += FILL_WIDTHS_UM[cell] * ROW_HEIGHT_UM
        if cell == "sg13g2_fill_8":
            large[band, column] += 1

    region_um2 = width * height
    print(f"Free standard-cell area{' of ' + args.label if args.label else ''}, from {args.def_file.name}")
    print(f"core {x_min:.1f} {y_min:.1f} to {x_max:.1f} {y_max:.1f} um, regions of {width:.0f} x {height:.0f} um")
    print()
    header = f"{'band':<7} {'column':<7} {'free um2':>10} {'of region':>9} {'fill_8 sites':>12}"
    print(header)
    for band in reversed(BANDS):
        for column in COLUMNS:
            share = area[band, column] / region_um2 * 100
            print(f"{band:<7} {column:<7} {area[band, column]:>10.0f} {share:>8.1f}% {large[band, column]:>12}")
    total = sum(area.values())
    print(f"{'total':<15} {total:>10.0f} {total / (region_um2 * 9) * 100:>8.1f}% {sum(large.values()):>12}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
