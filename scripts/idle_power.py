#!/usr/bin/env python3
"""Standard-cell power of the routed chip while busy and while idle, from the workload's activity."""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

WINDOWS = ("sustained", "idle")
FIGURE_NAMES = (
    "dump_start_ns",
    "sustained_start_ns",
    "sustained_end_ns",
    "idle_start_ns",
    "idle_end_ns",
)
TIME_UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


class CheckError(Exception):
    pass


def read_figures(log_path, status_path):
    if not log_path.is_file():
        raise CheckError(f"no simulation log {log_path}")
    if status_path is not None:
        status = status_path.read_text().strip() if status_path.is_file() else "unknown"
        if status != "0":
            raise CheckError(f"the simulation exited with status {status} (124 is a time-out), see {log_path}")
    text = log_path.read_text(errors="replace")
    if not re.search(r"^BENCH PASS", text, re.MULTILINE):
        raise CheckError(f"the workload did not pass in {log_path}, so its activity is not the design's")
    figures = {}
    for name, value in re.findall(r"^FIGURE (\S+) (\S+)", text, re.MULTILINE):
        figures[name] = float(value)
    missing = [name for name in FIGURE_NAMES if name not in figures]
    if missing:
        raise CheckError(f"{log_path} lacks FIGURE {', '.join(missing)}")
    if not figures["dump_start_ns"] < figures["sustained_start_ns"] < figures["sustained_end_ns"] \
            <= figures["idle_start_ns"] < figures["idle_end_ns"]:
        raise CheckError("the dump start and the two windows are out of order: " +
                         ", ".join(f"{name} {figures[name]}" for name in FIGURE_NAMES))
    return figures


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


# Each window file holds the header, every value at the window's start under
# $dumpvars, the changes inside the window and a last timestamp at its end, so
# the reader's time span is exactly the window.
def split_vcd(vcd_path, windows, out_dir):
    if not vcd_path.is_file():
        raise CheckError(f"no activity dump {vcd_path}")
    header = []
    ns_per_step = None
    values = {}
    outputs = {}
    pending = sorted(windows.items(), key=lambda item: item[1][0])
    active = None
    time = 0

    def open_window(name, start):
        stream = open(out_dir / f"{name}.vcd", "w")
        stream.writelines(header)
        stream.write(f"#{start}\n$dumpvars\n")
        stream.writelines(line + "\n" for line in values.values())
        stream.write("$end\n")
        outputs[name] = stream

    # Real variables (the SRAM models' timing stamps) carry no switching, and
    # OpenROAD's read_vcd stops on their values, so the windows leave them out
    with open(vcd_path) as dump:
        for line in dump:
            if line.startswith("$var real"):
                continue
            header.append(line)
            if line.startswith("$timescale"):
                while "$end" not in line:
                    line = next(dump)
                    header.append(line)
                scale = re.search(r"(\d+)\s*(fs|ps|ns|us)", "".join(header[-3:]))
                ns_per_step = int(scale.group(1)) * TIME_UNITS[scale.group(2)]
            if line.startswith("$enddefinitions"):
                break
        if ns_per_step is None:
            raise CheckError(f"{vcd_path} has no timescale")
        steps = {name: (round(start / ns_per_step), round(end / ns_per_step))
                 for name, (start, end) in pending}
        pending = [(name, steps[name]) for name, _ in pending]

        for line in dump:
            if not line.strip():
                continue
            if line[0] == "#":
                time = int(line[1:])
                if active and time > active[1][1]:
                    outputs[active[0]].write(f"#{active[1][1]}\n")
                    outputs[active[0]].close()
                    active = None
                if active is None and pending and time > pending[0][1][0]:
                    name, span = pending.pop(0)
                    open_window(name, span[0])
                    active = (name, span)
                    if time > span[1]:
                        outputs[name].write(f"#{span[1]}\n")
                        outputs[name].close()
                        active = None
                if active:
                    outputs[active[0]].write(line)
                continue
            first = line[0]
            if first in "01xzXZuU":
                values[line[1:].rstrip()] = line.rstrip()
            elif first in "bB":
                values[line.split()[1]] = line.rstrip()
            else:
                continue
            if active:
                outputs[active[0]].write(line)

    if active and time >= active[1][1]:
        outputs[active[0]].write(f"#{active[1][1]}\n")
        active = None
    if active or pending:
        for stream in outputs.values():
            stream.close()
        raise CheckError(f"{vcd_path} ends at {time * ns_per_step:.1f} ns, before the windows end")
    for stream in outputs.values():
        stream.close()
    return {name: (span[0] * ns_per_step, span[1] * ns_per_step) for name, span in steps.items()}


def run_timer(command, tcl, environment, log_path, timeout):
    arguments = shlex.split(command) + [str(tcl)]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"no timer command {arguments[0]}")
        except subprocess.TimeoutExpired:
            raise CheckError(f"the power run took over {timeout} s, see {log_path}")
    if result.returncode != 0:
        raise CheckError(f"the power run exited with {result.returncode}, see {log_path}")
    errors = [line for line in log_path.read_text(errors="replace").splitlines() if line.startswith(("Error", "[ERROR"))]
    if errors:
        raise CheckError(f"the power run reported {errors[0]!r}, see {log_path}")


# OpenROAD's timer writes instance names with their bus brackets escaped
# (bank\[3\]) and leaves the backslash bare in its JSON, so such a backslash
# is doubled before the report is read.
BARE_BACKSLASH = re.compile(r'\\(?![\\"/bfnrt]|u[0-9a-fA-F]{4})')


def read_json(path):
    try:
        return json.loads(BARE_BACKSLASH.sub(r"\\\\", path.read_text()))
    except json.JSONDecodeError as error:
        raise CheckError(f"unparsed power report {path}: {error}") from None


def read_fields(path, count):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != count:
            raise CheckError(f"unparsed line {number} of {path}: {line.strip()[:80]!r}")
        rows.append(fields)
    return rows


def number(text, path):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"unparsed value {text!r} in {path}") from None


def window_power(out_dir, name):
    cells_path = out_dir / f"{name}.cells.json"
    groups_path = out_dir / f"{name}.groups.json"
    pins_path = out_dir / f"{name}.pins.txt"
    for path in (cells_path, groups_path, pins_path):
        if not path.is_file():
            raise CheckError(f"the power run wrote no {path}")
    cells = read_json(cells_path)
    if not cells:
        raise CheckError(f"{cells_path} lists no cell")
    try:
        total = {kind: sum(float(cell[kind]) for cell in cells) for kind in ("internal", "switching", "leakage")}
        groups = read_json(groups_path)
        group_totals = {group: float(groups[group]["total"])
                        for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad")}
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError(f"unparsed power report in {out_dir} ({name}): {error!r}") from None
    origins = {origin: int(number(count, pins_path)) for origin, count in read_fields(pins_path, 2)}
    pins = sum(origins.values())
    gates = {}
    gates_path = out_dir / f"{name}.gates.txt"
    if gates_path.is_file():
        for pin, density, duty, origin in read_fields(gates_path, 4):
            gates[pin] = (number(density, gates_path), origin)
    return {
        "cells": len(cells),
        "internal_mw": total["internal"] * 1e3,
        "switching_mw": total["switching"] * 1e3,
        "leakage_mw": total["leakage"] * 1e3,
        "total_mw": sum(total.values()) * 1e3,
        "macro_mw": group_totals["Macro"] * 1e3,
        "pad_mw": group_totals["Pad"] * 1e3,
        "groups_mw": sum(group_totals[group] for group in ("Sequential", "Combinational", "Clock")) * 1e3,
        "pins": pins,
        "origins": origins,
        "annotated": origins.get("vcd", 0) / pins if pins else 0.0,
        "gates": gates,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", type=Path, required=True, help="simulation log with the bench's FIGURE lines")
    parser.add_argument("--status", type=Path, help="file holding the simulator's exit status")
    parser.add_argument("--vcd", type=Path, required=True, help="activity dump of the final netlist")
    parser.add_argument("--final", type=Path, required=True, help="folder with 6_final.v and 6_final.spef")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in OpenROAD's timer")
    parser.add_argument("--tcl", type=Path, default=Path(__file__).with_name("idle_power.tcl"))
    parser.add_argument("--scope", default="idle_power_tb/bench/dut")
    parser.add_argument("--limit", type=float, default=0.15, help="largest idle to sustained ratio")
    parser.add_argument("--min-annotated", type=float, default=0.90,
                        help="least share of standard-cell pins with activity from the dump")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    netlist = args.final / "6_final.v"
    parasitics = args.final / "6_final.spef"
    try:
        for path in (netlist, parasitics):
            if not path.is_file():
                raise CheckError(f"no {path}")
        figures = read_figures(args.log, args.status)
        windows = {name: (figures[f"{name}_start_ns"], figures[f"{name}_end_ns"]) for name in WINDOWS}
        windows = split_vcd(args.vcd, windows, args.out)

        environment = dict(os.environ, POWER_NETLIST=str(netlist), POWER_SPEF=str(parasitics),
                           POWER_DIR=str(args.out), POWER_SCOPE=args.scope, POWER_WINDOWS=" ".join(WINDOWS))
        run_timer(args.timer, args.tcl, environment, args.out / "power.log", args.timeout)
        power = {name: window_power(args.out, name) for name in WINDOWS}
    except CheckError as error:
        print(f"IDLE-POWER FAIL: {error}")
        return 1

    source = f"netlist {netlist} ({file_digest(netlist)}), parasitics {file_digest(parasitics)}, log {args.log}"
    lines = [f"source: {source}"]
    failures = []
    for name in WINDOWS:
        result = power[name]
        start, end = windows[name]
        lines.append(f"{name}: {start:.1f} to {end:.1f} ns, {result['cells']} standard cells, "
                     f"internal {result['internal_mw']:.4f} mW, switching {result['switching_mw']:.4f} mW, "
                     f"leakage {result['leakage_mw']:.4f} mW, total {result['total_mw']:.4f} mW "
                     f"(groups {result['groups_mw']:.4f} mW; left out: macros {result['macro_mw']:.4f} mW, "
                     f"pads {result['pad_mw']:.4f} mW)")
        origins = ", ".join(f"{origin} {count}" for origin, count in sorted(result["origins"].items()))
        lines.append(f"{name}: {result['pins']} standard-cell signal pins: {origins}")
        for pin, (density, origin) in result["gates"].items():
            lines.append(f"{name}: {pin} {density / 1e6:.2f} transitions per us ({origin})")
        if result["annotated"] < args.min_annotated:
            failures.append(f"only {result['annotated']:.1%} of the pins have activity from the dump in the "
                            f"{name} window (at least {args.min_annotated:.0%})")

    sustained = power["sustained"]["total_mw"]
    idle = power["idle"]["total_mw"]
    ratio = idle / sustained if sustained > 0 else float("inf")
    annotated = min(power[name]["annotated"] for name in WINDOWS)
    lines += [
        f"FIGURE sustained_cell_power_mw {sustained:.4f}",
        f"FIGURE idle_cell_power_mw {idle:.4f}",
        f"FIGURE idle_power_ratio {ratio:.4f}",
        f"FIGURE idle_power_annotated_share {annotated:.4f}",
    ]
    if ratio > args.limit:
        failures.append(f"idle power is {ratio:.1%} of sustained power, above {args.limit:.0%}")
    lines += [f"IDLE-POWER FAIL: {failure}" for failure in failures] or ["IDLE-POWER PASS"]

    report = "\n".join(lines) + "\n"
    (args.out / "idle_power.rpt").write_text(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
