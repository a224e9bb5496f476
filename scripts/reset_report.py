#!/usr/bin/env python3
"""Reset trees at both corners, from the tables of scripts/reset_report.tcl."""
import argparse
import csv
import pathlib
import sys

CORNERS = ("slow", "fast")
MAX_FANOUT = 8


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", type=pathlib.Path, help="report folder of the build")
    parser.add_argument("--stage", default="6_final")
    args = parser.parse_args()

    failures = []
    rows = []
    for corner in CORNERS:
        path = args.reports / f"{args.stage}.resets.{corner}.csv"
        if not path.is_file():
            failures.append(f"table {path.name} is missing")
            continue
        with path.open() as table:
            corner_rows = list(csv.DictReader(table))
        if not corner_rows:
            failures.append(f"table {path.name} has no nets")
        rows.extend(corner_rows)

    print(f"{'corner':6} {'net':34} {'sinks':>5} {'resets':>6} {'tree':>4} {'other':>5} {'depth':>5} "
          f"{'arrival':>13} {'recovery':>8} {'removal':>8}  result")
    for row in rows:
        misses = []
        sinks = int(row["sinks"])
        tree = int(row["tree_buffers"])
        other = int(row["other_buffers"])
        synchronized = "stage2" in row["net"]
        if sinks > MAX_FANOUT and tree == 0:
            misses.append(f"{sinks} sinks and no reset tree")
        if other:
            misses.append(f"{other} buffers outside the reset tree")
        if row["depth_min"] != row["depth_max"]:
            misses.append(f"depth {row['depth_min']} to {row['depth_max']}")
        for kind in ("recovery", "removal"):
            value = row[f"{kind}_slack"]
            if value == "":
                if synchronized and int(row["reset_pins"]):
                    misses.append(f"no {kind} slack")
        arrival = (f"{float(row['arrival_min']):6.3f}-{float(row['arrival_max']):6.3f}"
                   if row["arrival_min"] else f"{'-':>13}")
        recovery = f"{float(row['recovery_slack']):8.3f}" if row["recovery_slack"] else f"{'-':>8}"
        removal = f"{float(row['removal_slack']):8.3f}" if row["removal_slack"] else f"{'-':>8}"
        print(f"{row['corner']:6} {row['net']:34} {sinks:5d} {int(row['reset_pins']):6d} {tree:4d} {other:5d} "
              f"{row['depth_max']:>5} {arrival} {recovery} {removal}  {'FAIL' if misses else 'pass'}")
        failures.extend(f"{row['corner']} {row['net']}: {miss}" for miss in misses)

    if failures:
        for failure in failures[:40]:
            print(f"FAIL: {failure}")
        return 1
    print(f"PASS: every reset net with more than {MAX_FANOUT} sinks is driven by its own balanced tree "
          "and nothing else, at both corners (the slacks are sign-off's to judge)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
