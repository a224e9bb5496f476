#!/usr/bin/env python3
"""Sign-off's power over the sustained window, by part, by unit and for the clock tree."""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

PARTS = ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad")
CELL_RE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+|bondpad_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN_RE = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "pad"}


class CheckError(Exception):
    pass


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise CheckError(f"no sign-off report {path}")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        raise CheckError(f"{path}: the power check did not pass")
    figures = report.get("figures", {})
    values = {}
    for name in ["power_mw", "workload_ns"] + [f"{part}_power_mw" for part in PARTS]:
        if name not in figures:
            raise CheckError(f"{path}: no figure {name}")
        value = figures[name]
        values[name] = value["value"] if isinstance(value, dict) else value
    window = [note for note in check.get("notes", []) if "activity is counted from" in note]
    if not window:
        raise CheckError(f"{path}: the power check names no activity window")
    return values, window[0]


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        raise CheckError(f"no instance table {path}")
    instances = {}
    with path.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                instances[row["instance"]] = (row["cell"], float(row["total_w"]))
            except (KeyError, TypeError, ValueError):
                raise CheckError(f"{path}: unparsed row {row}")
    if not instances:
        raise CheckError(f"{path} is empty")
    return instances


def read_clock_cells(folder):
    path = folder / "power" / "clocks.log"
    if not path.is_file():
        raise CheckError(f"no clock network list {path}")
    cells = set()
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP" and fields[1] == "clock":
            cells.add(fields[2].replace("\\", ""))
    if not cells:
        raise CheckError(f"{path} lists no clock network cell")
    return cells


def read_own(report):
    if not report.is_file():
        raise CheckError(f"no idle-power report {report}")
    for line in report.read_text().splitlines():
        match = re.match(r"sustained: ([\d.]+) to ([\d.]+) ns, .* internal ([\d.]+) mW, switching ([\d.]+) mW, "
                         r"leakage ([\d.]+) mW, total ([\d.]+) mW", line)
        if match:
            start, end, internal, switching, leakage, total = map(float, match.groups())
            return {"start": start, "end": end, "internal": internal, "switching": switching,
                    "leakage": leakage, "total": total}
    raise CheckError(f"{report} has no sustained line")


def unit_of_name(name):
    if name.startswith("u_core."):
        parts = name.split(".")
        unit = parts[1]
        return re.sub(r"\[\d+\]$", "", unit)
    if name.startswith("u_pad_") or name.startswith("IO_"):
        return "pads"
    if name.startswith("reset_tree_"):
        return "reset trees"
    if name.startswith("spare_"):
        return "spare cells"
    if re.match(r"(ANTENNA|FILLER|TAP|PHY|fill)", name):
        return "fill, taps and antenna cells"
    return None


def netlist_units(netlist):
    """Unit of each unnamed cell: that of the first named cell that its output reaches."""
    text = netlist.read_text()
    drives = {}
    loads = collections.defaultdict(list)
    for match in CELL_RE.finditer(text):
        name = match.group(2).replace("\\", "")
        for pin, net in PIN_RE.findall(match.group(3)):
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drives.setdefault(name, []).append(net)
            else:
                loads[net].append(name)
    if not drives:
        raise CheckError(f"{netlist}: no cell read")
    units = {}
    for name, nets in drives.items():
        if unit_of_name(name) is not None:
            continue
        seen = {name}
        frontier = list(nets)
        found = None
        for _ in range(12):
            reached = []
            for net in frontier:
                for load in loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    unit = unit_of_name(load)
                    if unit is not None and found is None:
                        found = unit
                    reached.append(load)
            if found is not None:
                break
            frontier = [net for load in reached for net in drives.get(load, [])]
            if not frontier:
                break
        units[name] = found
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="sign-off output folder of the power run")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--own", type=Path, required=True, help="the project's idle-power report")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        figures, window = read_report(args.signoff)
        instances = read_instances(args.signoff)
        clock_cells = read_clock_cells(args.signoff)
        own = read_own(args.own)
        inferred = netlist_units(args.netlist)
    except CheckError as error:
        print(f"POWER-BASELINE FAIL: {error}")
        return 1

    lines = [f"# Power baseline {args.label}".rstrip(), f"window: {window}",
             f"own window: {own['start']:.1f} to {own['end']:.1f} ns", ""]
    lines.append(f"{'part':16s} {'sign-off mW':>12s}")
    lines.append(f"{'total':16s} {figures['power_mw']:12.3f}")
    for part in PARTS:
        lines.append(f"{part:16s} {figures[part + '_power_mw']:12.3f}")
    cell_total = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    lines.append(f"{'standard cells':16s} {cell_total:12.3f}   own sustained figure {own['total']:.3f} "
                 f"(internal {own['internal']:.3f}, switching {own['switching']:.3f}, leakage {own['leakage']:.3f})")
    lines.append("")

    by_unit = collections.defaultdict(lambda: [0, 0.0])
    clock = [0, 0.0]
    cells_sum = 0.0
    unattributed = 0
    for name, (cell, watts) in instances.items():
        if cell.startswith(("RM_", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
            continue
        cells_sum += watts
        if name in clock_cells:
            clock[0] += 1
            clock[1] += watts
            continue
        unit = unit_of_name(name) or inferred.get(name)
        if unit is None:
            unit = "not attributed"
            unattributed += 1
        by_unit[unit][0] += 1
        by_unit[unit][1] += watts
    lines.append(f"{'unit':30s} {'cells':>7s} {'mW':>9s} {'share':>7s}")
    for unit, (count, watts) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        lines.append(f"{unit:30s} {count:7d} {watts * 1e3:9.3f} {watts / cells_sum * 100:6.1f}%")
    lines.append(f"{'clock tree':30s} {clock[0]:7d} {clock[1] * 1e3:9.3f} {clock[1] / cells_sum * 100:6.1f}%")
    lines.append(f"{'standard cells':30s} {sum(c for c, _ in by_unit.values()) + clock[0]:7d} {cells_sum * 1e3:9.3f}")
    lines.append(f"clock tree: {clock[0]} cells, {clock[1] * 1e3:.3f} mW, {clock[1] / cells_sum * 100:.1f}% of the "
                 f"standard cells and {clock[1] * 1e3 / figures['power_mw'] * 100:.1f}% of the chip")
    if abs(cells_sum * 1e3 - cell_total) > 0.01 * cell_total:
        lines.append(f"POWER-BASELINE FAIL: the instance table sums to {cells_sum * 1e3:.3f} mW of standard cells, "
                     f"the figures to {cell_total:.3f}")
        print("\n".join(lines))
        return 1
    lines.append(f"cells not attributed to a unit: {unattributed}")
    lines.append("POWER-BASELINE PASS")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
