#!/usr/bin/env python3
"""Put the start layout's wiring back on every net outside an ECO's plan.

The router cures loops it finds anywhere in the design and moves neighbours
aside, so after an ECO's route some nets that the change never touched carry
new wires. This writes the routed DEF again with each such net's NETS entry
taken from the start DEF, and lists the nets it restored.
"""

import argparse
import sys


def net_entries(text):
    """Start and end of the NETS section, and each entry by net name."""
    start = text.index("\nNETS ")
    start = text.index("\n", start + 1) + 1
    end = text.index("\nEND NETS", start)
    entries = {}
    order = []
    for chunk in text[start:end].split("\n    - ")[0:]:
        chunk = chunk if chunk.startswith("    - ") else "    - " + chunk
        name = chunk.split()[1]
        entries[name] = chunk
        order.append(name)
    return start, end, entries, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("routed")
    parser.add_argument("output")
    parser.add_argument("--planned", required=True, help="file with the planned nets, one a line")
    parser.add_argument("--keep", default="", help="file of nets to leave as routed, one a line")
    args = parser.parse_args()

    planned = {line.strip() for line in open(args.planned) if line.strip()}
    kept = {line.strip() for line in open(args.keep) if line.strip()} if args.keep else set()
    start_text = open(args.start).read()
    routed_text = open(args.routed).read()
    _, _, start_entries, _ = net_entries(start_text)
    begin, end, routed_entries, order = net_entries(routed_text)

    missing = sorted(planned - set(routed_entries))
    if missing:
        sys.exit(f"keep_wires: planned nets not in the routed DEF: {' '.join(missing)}")
    gone = sorted(set(start_entries) - set(routed_entries))
    if gone:
        sys.exit(f"keep_wires: nets of the start DEF missing after the route: {' '.join(gone[:10])}")

    restored = []
    entries = []
    for name in order:
        entry = routed_entries[name]
        if name not in planned and name not in kept and start_entries.get(name, entry) != entry:
            entry = start_entries[name]
            restored.append(name)
        entries.append(entry)
    body = "\n".join(entries)
    with open(args.output, "w") as output:
        output.write(routed_text[:begin] + body + routed_text[end:])
    for name in restored:
        print(name)


if __name__ == "__main__":
    main()
