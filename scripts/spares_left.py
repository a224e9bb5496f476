#!/usr/bin/env python3
"""Spare gates and flops left by region after an ECO.

Reads the spare groups from the flow's spares report and the gates that the
ECO used from its change report, and prints the count left in each region.
"""

import argparse
import re
import sys
from collections import Counter

GATES_PER_GROUP = 10
REGIONS = [f"{band}-{column}" for band in ("north", "middle", "south") for column in ("west", "centre", "east")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spares", help="the flow's 2_2_spares.rpt")
    parser.add_argument("changes", help="the ECO's 6_eco.changes.rpt")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    groups = {}
    for line in open(args.spares):
        match = re.match(r"^(spare_\d+_\d+)\s+[0-9.]+\s+[0-9.]+\s+(\S+)$", line.strip())
        if match:
            groups[match.group(1)] = match.group(2)
    if not groups:
        sys.exit(f"spares_left: no spare groups in {args.spares}")

    used = []
    for line in open(args.changes):
        match = re.match(r"^\s+(spare_\d+_\d+)_(\w+) (sg13g2_\w+) at ", line)
        if match:
            used.append((match.group(1), match.group(2), match.group(3)))
    if not used:
        sys.exit(f"spares_left: no spare cells used in {args.changes}")
    unknown = [group for group, _, _ in used if group not in groups]
    if unknown:
        sys.exit(f"spares_left: groups not in the spares report: {' '.join(unknown)}")

    group_count = Counter(groups.values())
    used_count = Counter(groups[group] for group, _, _ in used)
    print(f"# Spare gates and flops by region{' after ' + args.label if args.label else ''}")
    print(f"{'region':<14} {'groups':>6} {'gates':>6} {'used':>5} {'left':>5} {'flops left':>10}")
    total = Counter()
    for region in REGIONS:
        gates = GATES_PER_GROUP * group_count[region]
        row = (group_count[region], gates, used_count[region], gates - used_count[region], group_count[region])
        total.update(dict(zip(("groups", "gates", "used", "left", "flops"), row)))
        print(f"{region:<14} {row[0]:>6} {row[1]:>6} {row[2]:>5} {row[3]:>5} {row[4]:>10}")
    print(f"{'total':<14} {total['groups']:>6} {total['gates']:>6} {total['used']:>5} {total['left']:>5} {total['flops']:>10}")
    print("used: " + " ".join(f"{group}_{kind} ({master})" for group, kind, master in used))


if __name__ == "__main__":
    main()
