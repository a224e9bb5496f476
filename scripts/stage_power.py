#!/usr/bin/env python3
"""Standard-cell power of a placed or clock-tree stage by class, from the workload's activity on that stage's netlist."""

import argparse
import os
import re
import sys
from pathlib import Path

from idle_power import CheckError, file_digest, number, read_fields, read_figures, read_json, run_timer, split_vcd

WINDOWS = ("sustained", "idle")
CLASSES = ("Clock", "Sequential", "Combinational")
# Gates of the clock structure that release 2.1 already had
STRUCTURE_GATES = re.compile(r"u_idle_gate_|u_occ_")


def window_power(out_dir, name, gates):
    cells_path = out_dir / f"{name}.cells.json"
    groups_path = out_dir / f"{name}.groups.json"
    pins_path = out_dir / f"{name}.pins.txt"
    for path in (cells_path, groups_path, pins_path):
        if not path.is_file():
            raise CheckError(f"the power run wrote no {path}")
    cells = read_json(cells_path)
    groups = read_json(groups_path)
    if not cells:
        raise CheckError(f"{cells_path} lists no cell")
    try:
        classes = {group: float(groups[group]["total"]) * 1e3 for group in CLASSES}
        by_name = {cell["name"].replace("\\", ""): float(cell["total"]) * 1e3 for cell in cells}
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError(f"unparsed power report in {out_dir} ({name}): {error!r}") from None
    missing = [gate for gate in gates if gate not in by_name]
    if missing:
        raise CheckError(f"{len(missing)} clock gates are not in {cells_path}, the first {missing[0]}")
    structure = [gate for gate in gates if STRUCTURE_GATES.search(gate)]
    functional = [gate for gate in gates if not STRUCTURE_GATES.search(gate)]
    origins = {origin: int(number(count, pins_path)) for origin, count in read_fields(pins_path, 2)}
    pins = sum(origins.values())
    return {
        "classes": classes,
        "cells_mw": sum(by_name.values()),
        "total_mw": sum(classes.values()),
        "functional_gates": len(functional),
        "functional_gates_mw": sum(by_name[gate] for gate in functional),
        "structure_gates": len(structure),
        "structure_gates_mw": sum(by_name[gate] for gate in structure),
        "origins": origins,
        "pins": pins,
        "annotated": origins.get("vcd", 0) / pins if pins else 0.0,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the stage's DEF")
    parser.add_argument("--netlist", type=Path, required=True, help="the stage's netlist, as simulated")
    parser.add_argument("--log", type=Path, required=True, help="simulation log with the bench's FIGURE lines")
    parser.add_argument("--status", type=Path, required=True, help="file holding the simulator's exit status")
    parser.add_argument("--vcd", type=Path, required=True, help="activity dump of the stage's netlist")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in OpenROAD's timer")
    parser.add_argument("--clocks", choices=("ideal", "propagated"), required=True)
    parser.add_argument("--clock-slew", type=float, default=0.2,
                        help="slew in ns given to clock nets that have no tree yet")
    parser.add_argument("--tcl", type=Path, default=Path(__file__).with_name("stage_power.tcl"))
    parser.add_argument("--scope", default="idle_power_tb/bench/dut")
    parser.add_argument("--label", default="stage")
    parser.add_argument("--target-mw", type=float, default=35.0, help="the standard-cell bar, for comparison")
    parser.add_argument("--min-annotated", type=float, default=0.90,
                        help="least share of standard-cell pins with activity from the dump")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    try:
        for path in (args.def_file, args.netlist):
            if not path.is_file():
                raise CheckError(f"no {path}")
        figures = read_figures(args.log, args.status)
        windows = {name: (figures[f"{name}_start_ns"], figures[f"{name}_end_ns"]) for name in WINDOWS}
        windows = split_vcd(args.vcd, windows, args.out)

        environment = dict(os.environ, STAGE_DEF=str(args.def_file), STAGE_CLOCKS=args.clocks,
                           STAGE_CLOCK_SLEW=str(args.clock_slew),
                           POWER_DIR=str(args.out), POWER_SCOPE=args.scope, POWER_WINDOWS=" ".join(WINDOWS))
        run_timer(args.timer, args.tcl, environment, args.out / "power.log", args.timeout)
        gates_path = args.out / "gates.txt"
        if not gates_path.is_file():
            raise CheckError(f"the power run wrote no {gates_path}")
        gates = [line.strip().replace("\\", "") for line in gates_path.read_text().splitlines() if line.strip()]
        power = {name: window_power(args.out, name, gates) for name in WINDOWS}
    except CheckError as error:
        print(f"STAGE-POWER FAIL: {error}")
        return 1

    lines = [f"source: {args.label}, DEF {args.def_file} ({file_digest(args.def_file)}), "
             f"wires estimated from placement, {args.clocks} clocks"
             + ("" if args.clocks == "propagated" else f" with {args.clock_slew} ns on their nets")
             + f", log {args.log}"]
    failures = []
    for name in WINDOWS:
        result = power[name]
        start, end = windows[name]
        classes = result["classes"]
        total = result["total_mw"]
        gates_mw = result["functional_gates_mw"] + result["structure_gates_mw"]
        lines.append(f"{name}: {start:.1f} to {end:.1f} ns, clock network {classes['Clock']:.4f} mW, "
                     f"sequential {classes['Sequential']:.4f} mW, combinational {classes['Combinational']:.4f} mW, "
                     f"standard cells {total:.4f} mW (cell table {result['cells_mw']:.4f} mW)")
        lines.append(f"{name}: clock gates {result['functional_gates']} of the registers "
                     f"{result['functional_gates_mw']:.4f} mW, {result['structure_gates']} idle and OCC gates "
                     f"{result['structure_gates_mw']:.4f} mW; all gates {gates_mw / total:.2%} of the standard "
                     f"cells and {gates_mw / classes['Clock']:.2%} of the clock network")
        origins = ", ".join(f"{origin} {count}" for origin, count in sorted(result["origins"].items()))
        lines.append(f"{name}: {result['pins']} standard-cell signal pins: {origins}")
        if result["annotated"] < args.min_annotated:
            failures.append(f"only {result['annotated']:.1%} of the pins have activity from the dump in the "
                            f"{name} window (at least {args.min_annotated:.0%})")

    sustained = power["sustained"]
    lines += [
        f"FIGURE stage_clock_network_mw {sustained['classes']['Clock']:.4f}",
        f"FIGURE stage_sequential_mw {sustained['classes']['Sequential']:.4f}",
        f"FIGURE stage_combinational_mw {sustained['classes']['Combinational']:.4f}",
        f"FIGURE stage_standard_cell_mw {sustained['total_mw']:.4f}",
        f"FIGURE stage_clock_gates_mw {sustained['functional_gates_mw']:.4f}",
        f"FIGURE stage_idle_cell_mw {power['idle']['total_mw']:.4f}",
        f"FIGURE stage_idle_ratio {power['idle']['total_mw'] / sustained['total_mw']:.4f}",
        f"sustained standard-cell power {sustained['total_mw']:.2f} mW against the {args.target_mw:.1f} mW bar"
        + ("" if args.clocks == "propagated" else ", without a clock tree"),
    ]
    lines += [f"STAGE-POWER FAIL: {failure}" for failure in failures] or ["STAGE-POWER DONE"]

    report = "\n".join(lines) + "\n"
    (args.out / "stage_power.rpt").write_text(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
