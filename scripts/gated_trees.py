#!/usr/bin/env python3
"""Buffer trees behind the clock gates of a layout, read from its DEF."""
import argparse
import fnmatch
import re
import sys

TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")
OUTPUT_PINS = {"X", "Y", "GCLK", "Q", "Q_N"}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Returns the masters by instance and the pins by net, where a pin is an
    (instance, pin) pair."""
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    masters[unescape(statement[1])] = statement[2]
                else:
                    pins = []
                    index = 2
                    while index + 3 < len(statement) and statement[index] == "(":
                        pins.append((unescape(statement[index + 1]), statement[index + 2]))
                        index += 4
                    nets[unescape(statement[1])] = pins
            statement = []
    return masters, nets


def walk(net, nets, driven_by, masters, leaf_size, path):
    """Follows a gated net down through buffers and inverters. Returns the
    buffer count, the depth, the register sinks and a list of faults."""
    buffers = 0
    depth = 0
    sinks = []
    faults = []
    loads = [pin for pin in nets.get(net, []) if pin[1] not in OUTPUT_PINS and pin[0] != "PIN"]
    if len(loads) > leaf_size:
        faults.append(f"net {net} drives {len(loads)} pins, over {leaf_size}")
    for instance, pin in loads:
        master = masters.get(instance, "")
        if TREE_CELL.match(master):
            output = driven_by.get(instance)
            if output is None or output in path:
                faults.append(f"tree cell {instance} drives no net")
                continue
            below = walk(output, nets, driven_by, masters, leaf_size, path | {output})
            buffers += 1 + below[0]
            depth = max(depth, 1 + below[1])
            sinks.extend(below[2])
            faults.extend(below[3])
        else:
            sinks.append((instance, pin, net))
    return buffers, depth, sinks, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--cell", default="sg13g2_slgcp_1", help="master of the clock gates")
    parser.add_argument("--pattern", default="*.u_gate_*.u_cell", help="instance names of the gates")
    parser.add_argument("--leaf-size", type=int, default=8, help="most pins on any net of a gated tree")
    parser.add_argument("--report", help="table of every gate")
    parser.add_argument("--sinks", help="every sink pin behind a gate, with its gate")
    args = parser.parse_args()

    masters, nets = read_def(args.def_file)
    driven_by = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if pin in OUTPUT_PINS and instance != "PIN":
                driven_by[instance] = net

    gates = sorted(name for name, master in masters.items()
                   if master == args.cell and fnmatch.fnmatchcase(name, args.pattern))
    failures = []
    rows = []
    for gate in gates:
        net = driven_by.get(gate)
        if net is None:
            failures.append(f"{gate}: its gated clock drives no net")
            continue
        buffers, depth, sinks, faults = walk(net, nets, driven_by, masters, args.leaf_size, {net})
        direct = [sink for sink in sinks if sink[2] == net]
        if buffers == 0:
            faults.append("no buffer tree")
        if direct:
            faults.append(f"{len(direct)} sinks straight on the gate's net {net}")
        if not sinks:
            faults.append("no sinks")
        rows.append((gate, net, sinks, buffers, depth, faults))
        failures.extend(f"{gate}: {fault}" for fault in faults)

    table = [f"{'gate':70} {'sinks':>5} {'buffers':>7} {'depth':>5}  result"]
    for gate, net, sinks, buffers, depth, faults in rows:
        table.append(f"{gate:70} {len(sinks):5d} {buffers:7d} {depth:5d}  {'FAIL' if faults else 'pass'}")
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(table) + "\n")
    if args.sinks:
        with open(args.sinks, "w") as listing:
            for gate, net, sinks, buffers, depth, faults in rows:
                for instance, pin, leaf in sinks:
                    listing.write(f"{gate} {instance}/{pin}\n")

    sink_counts = [len(row[2]) for row in rows]
    buffer_counts = [row[3] for row in rows]
    print(f"gated trees: {len(gates)} gates matching {args.pattern} ({args.cell}) in {args.def_file}")
    if rows:
        print(f"gated trees: {sum(sink_counts)} sinks, {min(sink_counts)} to {max(sink_counts)} a gate; "
              f"{sum(buffer_counts)} tree cells, {min(buffer_counts)} to {max(buffer_counts)} a gate")
    if not gates:
        failures.append(f"no clock gates {args.pattern} of {args.cell} found")
    if failures:
        for failure in failures[:30]:
            print(f"FAIL: {failure}")
        if len(failures) > 30:
            print(f"FAIL: and {len(failures) - 30} more")
        return 1
    print(f"PASS: every gated clock has a tree, with at most {args.leaf_size} pins on each of its nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
