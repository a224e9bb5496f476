#!/usr/bin/env python3
"""Writes a SPEF of another RC corner by scaling every capacitance of a nominal one."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nominal")
    parser.add_argument("output")
    parser.add_argument("--capacitance", type=float, required=True)
    parser.add_argument("--note", required=True)
    args = parser.parse_args()

    factor = args.capacitance
    section = None
    nets = 0
    totals = [0.0, 0.0]
    with open(args.nominal) as source, open(args.output, "w") as output:
        for line in source:
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                sys.exit(f"scale_spef: {args.nominal} has {line.strip()}, not 1 PF")
            if line.startswith("*L_UNIT"):
                output.write(line)
                output.write(f"// {args.note}: capacitance of the nominal extraction times {factor}, resistance as it is\n")
                continue

            fields = line.split()
            if line.startswith("*R_NET"):
                sys.exit(f"scale_spef: {args.nominal} holds reduced nets, which this does not scale")
            if line.startswith("*D_NET"):
                nets += 1
                totals[0] += float(fields[2])
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                totals[1] += float(fields[2])
                line = " ".join(fields) + "\n"
                section = None
            elif line.startswith("*"):
                section = fields[0]
            elif section == "*CAP" and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            output.write(line)

    if nets == 0 or abs(totals[1] - factor * totals[0]) > 1e-5 * totals[0]:
        sys.exit(f"scale_spef: {nets} nets, {totals[0]:.3f} pF scaled to {totals[1]:.3f} pF")
    print(f"scale_spef: {args.output}, {nets} nets, {totals[0]:.2f} pF times {factor} = {totals[1]:.2f} pF")


if __name__ == "__main__":
    main()
