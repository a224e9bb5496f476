#!/usr/bin/env python3
"""Copy of a DEF with one tree cell behind a clock gate taken out and its
loads joined onto the net that drove it, for the trial of the gated-tree check."""
import argparse
import fnmatch
import re
import sys

from gated_trees import OUTPUT_PINS, TREE_CELL, read_def, unescape


def pick(masters, nets, cell, pattern, leaf_size):
    """A tree cell behind a gate whose removal the check must see: a leaf
    buffer on the gate's own net, or else one whose loads would put its
    parent net over the leaf size. Returns the parent net, the cell and the
    cell's output net."""
    driven_by = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if pin in OUTPUT_PINS:
                driven_by[instance] = net

    def loads(net):
        return [pin for pin in nets.get(net, []) if pin[1] not in OUTPUT_PINS]

    fallback = None
    for gate in sorted(name for name, master in masters.items()
                       if master == cell and fnmatch.fnmatchcase(name, pattern)):
        gate_net = driven_by.get(gate)
        queue = [gate_net]
        while queue:
            net = queue.pop(0)
            for instance, pin in loads(net):
                if not TREE_CELL.match(masters.get(instance, "")) or instance not in driven_by:
                    continue
                output = driven_by[instance]
                below = loads(output)
                sinks = [load for load in below if not TREE_CELL.match(masters.get(load[0], ""))]
                if net == gate_net and sinks:
                    return net, instance, output
                if fallback is None and len(loads(net)) - 1 + len(below) > leaf_size:
                    fallback = (net, instance, output)
                queue.append(output)
    return fallback


def statements(lines):
    """Groups a section's lines into statements that end with ';'."""
    statement = []
    for line in lines:
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield statement
            statement = []
    if statement:
        yield statement


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--cell", default="sg13g2_slgcp_1")
    parser.add_argument("--pattern", default="*.u_gate_*.u_cell")
    parser.add_argument("--leaf-size", type=int, default=8)
    args = parser.parse_args()

    masters, nets = read_def(args.def_file)
    picked = pick(masters, nets, args.cell, args.pattern, args.leaf_size)
    if picked is None:
        sys.exit(f"drop_tree_buffer: no tree cell behind a gate of {args.pattern} whose removal shows in {args.def_file}")
    parent_net, buffer, buffer_net = picked

    lines = open(args.def_file).read().splitlines(keepends=True)
    output = []
    section = None
    body = []
    loads = None
    for line in lines:
        words = line.split()
        if section is None:
            output.append(line)
            if words and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                body = []
            continue
        if words[:2] != ["END", section]:
            body.append(line)
            continue
        kept = []
        for statement in statements(body):
            text = "".join(statement)
            name = unescape(text.split()[1]) if text.split()[:1] == ["-"] else None
            if section == "COMPONENTS" and name == buffer:
                continue
            if section == "NETS" and name == buffer_net:
                loads = [group for group in re.findall(r"\( \S+ \S+ \)", text)
                         if unescape(group.split()[1]) != buffer]
                continue
            kept.append(text)
        if section == "NETS":
            for index, text in enumerate(kept):
                if unescape(text.split()[1]) == parent_net:
                    groups = [group for group in re.findall(r"\( \S+ \S+ \)", text)
                              if unescape(group.split()[1]) != buffer]
                    rest = text[text.rfind(")") + 1:]
                    kept[index] = f"    - {text.split()[1]} {' '.join(groups + loads)}{rest}"
        output[-1] = re.sub(r"\d+", str(len(kept)), output[-1], count=1)
        output.extend(kept)
        output.append(line)
        section = None
    with open(args.output, "w") as result:
        result.writelines(output)
    print(f"drop_tree_buffer: {buffer} taken out of net {parent_net}, "
          f"its {len(loads or [])} loads of {buffer_net} joined onto it")


if __name__ == "__main__":
    main()
