#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write their lengths as a package."""

import argparse
import re
import sys

CHAINS = 6
SCAN_FLOPS = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
BUFFERS = re.compile(r"^sg13g2_(buf|clkbuf|dlygate\w*)_\d+$")
INVERTERS = re.compile(r"^sg13g2_(inv|clkinv)_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w$]+(?:\[\d+\])?)\s*\)")


def read_netlist(path):
    drivers = {}
    instances = {}
    with open(path) as netlist:
        text = netlist.read()
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        instances[name] = (master, pins)
        for pin in ("Q", "X", "Y", "GCLK", "p2c"):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    return instances, drivers


def trace(chain, instances, drivers):
    """Walks from scan_out back to scan_in; returns the flop count and inversion."""
    head = f"u_pad_scan_in_{chain}"
    tail = f"u_pad_scan_out_{chain}"
    if tail not in instances:
        raise ValueError(f"chain {chain}: no pad {tail}")
    net = instances[tail][1]["c2p"]
    flops = []
    seen = set()
    inverted = False
    while True:
        if net not in drivers:
            raise ValueError(f"chain {chain}: net {net} has no driver after {len(flops)} flops")
        name, pin = drivers[net]
        master, pins = instances[name]
        if name in seen:
            raise ValueError(f"chain {chain}: loop at {name}")
        seen.add(name)
        if name == head:
            return flops[::-1], inverted
        if SCAN_FLOPS.match(master) and pin == "Q":
            flops.append(name)
            net = pins["SCD"]
        elif BUFFERS.match(master):
            net = pins["A"]
        elif INVERTERS.match(master):
            inverted = not inverted
            net = pins["A"]
        else:
            raise ValueError(f"chain {chain}: {master} {name} on the path after {len(flops)} flops")


def falling_edge(flop, instances, drivers):
    """True when an odd number of inverters lies between the flop and its clock gate or mux."""
    inverted = False
    net = instances[flop][1]["CLK"]
    while net in drivers:
        master, pins = instances[drivers[net][0]]
        if BUFFERS.match(master):
            net = pins["A"]
        elif INVERTERS.match(master):
            inverted = not inverted
            net = pins["A"]
        else:
            break
    return inverted


# scan_in changes after the rising edge, so a falling-edge flop behind it or
# behind a rising-edge flop takes the bit in the same cycle
def latency(flops, instances, drivers):
    cycles = 0
    previous_falling = False
    for flop in flops:
        falling = falling_edge(flop, instances, drivers)
        if previous_falling or not falling:
            cycles += 1
        previous_falling = falling
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("package")
    args = parser.parse_args()

    instances, drivers = read_netlist(args.netlist)
    scan_flops = sum(1 for master, _ in instances.values() if SCAN_FLOPS.match(master))

    lengths = []
    latencies = []
    inversions = []
    members = set()
    try:
        for chain in range(CHAINS):
            flops, inverted = trace(chain, instances, drivers)
            lengths.append(len(flops))
            latencies.append(latency(flops, instances, drivers))
            inversions.append(int(inverted))
            members.update(flops)
            print(f"chain {chain}: {len(flops)} flops, {latencies[-1]} shift cycles"
                  f"{', inverted' if inverted else ''}")
    except ValueError as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1

    # Every scan flop must sit on exactly one chain
    if len(members) != sum(lengths) or len(members) != scan_flops:
        print(f"scan chains: {sum(lengths)} flops on chains, {len(members)} distinct, "
              f"{scan_flops} scan flops in the netlist", file=sys.stderr)
        return 1

    with open(args.package, "w") as package:
        package.write("// Chain lengths traced from the netlist\n")
        package.write("package scan_chains_pkg;\n")
        package.write(f"  localparam int CHAINS = {CHAINS};\n")
        package.write(f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        package.write(f"  localparam int CHAIN_LATENCY [CHAINS] = '{{{', '.join(map(str, latencies))}}};\n")
        package.write(f"  localparam bit CHAIN_INVERTED [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")
        package.write("endpackage\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
