#!/usr/bin/env python3
"""Reads the hand-off GDS and LEF back in KLayout's readers and checks outline, top cell and pins."""
import argparse
import re
import sys

import klayout.db as db


def netlist_ports(path, top):
    text = open(path).read()
    match = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        return None
    names = {name.strip().lstrip("\\") for name in match.group(1).split(",") if name.strip()}
    ports = set()
    for name in names:
        declared = re.search(r"^\s*(?:input|output|inout)\s*\[(\d+):(\d+)\]\s*" + re.escape(name) + r"\s*;",
                             text, re.M)
        if declared:
            high, low = sorted((int(declared.group(1)), int(declared.group(2))), reverse=True)
            ports.update(f"{name}[{index}]" for index in range(low, high + 1))
        else:
            ports.add(name)
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="padma_rrc")
    parser.add_argument("--die", type=float, required=True, help="die side in um")
    args = parser.parse_args()

    failures = []
    lines = []

    gds = db.Layout()
    gds.read(args.gds)
    tops = [cell.name for cell in gds.top_cells()]
    box = gds.top_cells()[0].dbbox() if tops else None
    lines.append(f"GDS {args.gds}: top cells {tops}, outline {box}, {gds.layers()} layers, "
                 f"{gds.cells()} cells")
    if tops != [args.top]:
        failures.append(f"GDS top cells are {tops}, not {args.top} alone")
    elif abs(box.width() - args.die) > 1.0 or abs(box.height() - args.die) > 1.0:
        failures.append(f"GDS outline {box.width():.1f} x {box.height():.1f} um, die {args.die} um")

    lef = db.Layout()
    lef.read(args.lef)
    cells = {cell.name: cell for cell in lef.each_cell()}
    if args.top not in cells:
        failures.append(f"LEF has no macro {args.top}")
    else:
        lef_box = cells[args.top].dbbox()
        lines.append(f"LEF {args.lef}: macro {args.top}, {lef_box.width():.1f} x {lef_box.height():.1f} um")
        if abs(lef_box.width() - args.die) > 1.0 or abs(lef_box.height() - args.die) > 1.0:
            failures.append(f"LEF macro {lef_box.width():.1f} x {lef_box.height():.1f} um, die {args.die} um")
    lef_pins = set(re.findall(r"^\s*PIN\s+(\S+)", open(args.lef).read(), re.M))
    ports = netlist_ports(args.netlist, args.top)
    if ports is None:
        failures.append(f"no module {args.top} in {args.netlist}")
    else:
        missing = sorted(ports - lef_pins)
        lines.append(f"LEF pins {len(lef_pins)}, netlist ports {len(ports)}, ports without a pin {len(missing)}")
        if missing:
            failures.append(f"ports without a LEF pin: {' '.join(missing[:10])}")

    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS: GDS and LEF read back")
    return 0


if __name__ == "__main__":
    sys.exit(main())
