#!/usr/bin/env python3
"""Insertion delay and skew of each clock domain, by mode and corner, from the clock sink tables."""
import argparse
import collections
import csv
import pathlib
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
INSERTION_LIMIT_NS = 3.5
SKEW_LIMIT_NS = 0.6
LIMITED_CLOCKS = ("core_clk", "req_clk")
CORE_MACRO_PINS = 12


def read_tables(stage_dir, stage):
    rows = []
    missing = []
    for mode in MODES:
        for corner in CORNERS:
            path = stage_dir / f"{stage}.clock_sinks.{mode}.{corner}.csv"
            if not path.is_file():
                missing.append(path.name)
                continue
            with path.open() as table:
                for mode_name, corner_name, clock, kind, latency, pin in csv.reader(table):
                    rows.append(
                        {
                            "mode": mode_name,
                            "corner": corner_name,
                            "clock": clock,
                            "kind": kind,
                            "latency": float(latency) if latency else None,
                            "pin": pin,
                        }
                    )
    return rows, missing


def report_gated(path, groups):
    """Prints the sinks behind clock gates beside the others of their domain.
    Their arrivals are already in the domain's insertion and skew above."""
    gate_of = {}
    with path.open() as listing:
        for line in listing:
            gate, pin = line.split()
            gate_of[pin] = gate
    print()
    print(f"{'mode':8} {'corner':6} {'domain':13} {'gates':>5} {'gated':>5} {'first':>7} {'last':>7} "
          f"{'ungated':>7} {'first':>7} {'last':>7}")
    found = set()
    for key in sorted(groups):
        mode, corner, domain_name, clock = key
        gated = [row for row in groups[key] if row["pin"] in gate_of]
        if not gated:
            continue
        found.update(row["pin"] for row in gated)
        ungated = [row["latency"] for row in groups[key] if row["pin"] not in gate_of]
        latencies = [row["latency"] for row in gated]
        gates = len({gate_of[row["pin"]] for row in gated})
        print(f"{mode:8} {corner:6} {domain_name:13} {gates:5d} {len(gated):5d} {min(latencies):7.3f} "
              f"{max(latencies):7.3f} {len(ungated):7d} {min(ungated, default=0):7.3f} {max(ungated, default=0):7.3f}")
    missing = sorted(set(gate_of) - found)
    failures = [f"gated sink {pin} is in no clock table" for pin in missing]
    if not gate_of:
        failures.append(f"{path} lists no gated sinks")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", type=pathlib.Path, help="report folder of the build")
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--gated", type=pathlib.Path,
                        help="sink pins behind clock gates, one 'gate pin' pair a line")
    args = parser.parse_args()

    rows, missing = read_tables(args.reports, args.stage)
    failures = [f"table {name} is missing" for name in missing]

    # A pin's domain is its clock in functional mode. The clock controllers'
    # own registers take the pad's clock ahead of their gates and clock
    # nothing but the controller, so they form a group of their own, held to
    # the insertion and skew limits like every other group.
    domain = {}
    for row in rows:
        if row["mode"] == "func" and row["corner"] == "slow":
            controller = "/occ" if ".u_occ_" in row["pin"] else ""
            domain[row["pin"]] = row["clock"] + controller

    groups = collections.defaultdict(list)
    for row in rows:
        if "+" in row["clock"]:
            failures.append(f"{row['mode']} {row['corner']}: {row['pin']} is reached by {row['clock']}")
            continue
        if row["clock"] == "":
            if row["kind"] == "macro":
                failures.append(f"{row['mode']} {row['corner']}: macro clock pin {row['pin']} has no clock")
            continue
        if row["latency"] is None:
            failures.append(f"{row['mode']} {row['corner']}: {row['pin']} has no arrival")
            continue
        key = (row["mode"], row["corner"], domain.get(row["pin"], "none"), row["clock"])
        groups[key].append(row)

    print(f"{'mode':8} {'corner':6} {'domain':13} {'clock':9} {'sinks':>5} {'macros':>6} "
          f"{'first':>7} {'last':>7} {'skew':>6}  result")
    for key in sorted(groups):
        mode, corner, domain_name, clock = key
        members = groups[key]
        latencies = [row["latency"] for row in members]
        first = min(latencies)
        last = max(latencies)
        skew = last - first
        macros = sum(row["kind"] == "macro" for row in members)
        misses = []
        if clock in LIMITED_CLOCKS and last > INSERTION_LIMIT_NS:
            latest = max(members, key=lambda row: row["latency"])["pin"]
            misses.append(f"insertion {last:.3f} ns at {latest}")
        if skew > SKEW_LIMIT_NS:
            misses.append(f"skew {skew:.3f} ns")
        if mode == "func" and domain_name == "core_clk" and macros != CORE_MACRO_PINS:
            misses.append(f"{macros} macro clock pins, not {CORE_MACRO_PINS}")
        print(f"{mode:8} {corner:6} {domain_name:13} {clock:9} {len(members):5d} {macros:6d} "
              f"{first:7.3f} {last:7.3f} {skew:6.3f}  {'FAIL' if misses else 'pass'}")
        failures.extend(f"{mode} {corner} {domain_name} on {clock}: {miss}" for miss in misses)

    if args.gated:
        failures.extend(report_gated(args.gated, groups))

    for mode in MODES:
        for clock in LIMITED_CLOCKS:
            if not any(key[0] == mode and key[2] == clock for key in groups):
                failures.append(f"{mode}: no sinks of the {clock} domain")

    if failures:
        for failure in failures[:40]:
            print(f"FAIL: {failure}")
        if len(failures) > 40:
            print(f"FAIL: and {len(failures) - 40} more")
        return 1
    print(f"PASS: insertion within {INSERTION_LIMIT_NS} ns on {' and '.join(LIMITED_CLOCKS)}, "
          f"skew within {SKEW_LIMIT_NS} ns in every group, the clock controllers' registers included")
    return 0


if __name__ == "__main__":
    sys.exit(main())
