#!/usr/bin/env python3
"""Registers grouped by load enable, and how often each group loads in the workload's sustained window."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

FLIP_FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
              "$aldff", "$aldffe"}
AUTO_NAME = re.compile(r"^n\d+$")
TOP_SCOPE = "load_enables_tb.bench.dut"
TIME_UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}

# The window's edges come from FIGURE lines printed to 0.1 ns, so both ends
# move back by half that step. An edge at the start then counts and an edge
# at the end does not, which gives obj_clk exactly its 700 edges.
ROUNDING_NS = 0.05


class CheckError(Exception):
    pass


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name)
    return default if value is None else int(value, 2)


class Netlist:
    def __init__(self, path):
        if not path.is_file():
            raise CheckError(f"no flat design {path}")
        module = json.loads(path.read_text())["modules"]["padma_rrc"]
        self.cells = module["cells"]
        self.names = {}
        self.rtl_names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                entry = (name, position, len(net["bits"]))
                if not AUTO_NAME.match(name):
                    self.rtl_names.setdefault(bit, entry)
                self.names.setdefault(bit, entry)
        self.aliases = defaultdict(list)
        for name, net in module["netnames"].items():
            if not net.get("hide_name"):
                for position, bit in enumerate(net["bits"]):
                    if not isinstance(bit, str):
                        self.aliases[bit].append((name, position, len(net["bits"])))
        self.drivers = {}
        for cell in self.cells.values():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for position, bit in enumerate(cell["connections"][port]):
                        self.drivers[bit] = (cell, port, position)

    def signal(self, bit):
        entry = self.rtl_names.get(bit) or self.names.get(bit)
        if entry is None:
            raise CheckError(f"net {bit} has no name in the flat design")
        return entry

    def label(self, bit):
        if isinstance(bit, str):
            return bit
        name, position, width = self.signal(bit)
        return name if width == 1 else f"{name}[{position}]"

    def word(self, bits, depth):
        if len(bits) == 1:
            return self.expression(bits[0], depth)
        if all(isinstance(bit, str) for bit in bits):
            return f"{len(bits)}'b" + "".join(reversed(bits))
        entries = [None if isinstance(bit, str) else self.rtl_names.get(bit) for bit in bits]
        if entries[0] and all(entry and entry[0] == entries[0][0] and entry[1] == entries[0][1] + index
                              for index, entry in enumerate(entries)):
            name, low, width = entries[0]
            if len(bits) == width:
                return name
            return f"{name}[{low + len(bits) - 1}:{low}]"
        return "{" + ", ".join(self.expression(bit, depth) for bit in reversed(bits)) + "}"

    # Enables without an RTL name are written out from their driving cells,
    # a few levels deep, and fall back to the flat design's own net name.
    def expression(self, bit, depth=3):
        if isinstance(bit, str) or bit in self.rtl_names:
            return self.label(bit)
        driver = self.drivers.get(bit)
        if depth == 0 or driver is None or len(driver[0]["connections"].get("Y", [])) != 1:
            return self.label(bit)
        cell = driver[0]
        kind = cell["type"]
        pins = cell["connections"]
        if kind in ("$not", "$logic_not"):
            return "!" + self.word(pins["A"], depth - 1)
        if kind in ("$reduce_or", "$reduce_bool"):
            return "|" + self.word(pins["A"], depth - 1)
        if kind == "$reduce_and":
            return "&" + self.word(pins["A"], depth - 1)
        operators = {"$and": "&", "$logic_and": "&&", "$or": "|", "$logic_or": "||", "$eq": "==", "$ne": "!=",
                     "$xor": "^", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">="}
        if kind in operators:
            return f"({self.word(pins['A'], depth - 1)} {operators[kind]} {self.word(pins['B'], depth - 1)})"
        if kind == "$mux":
            return (f"({self.word(pins['S'], depth - 1)} ? {self.word(pins['B'], depth - 1)} : "
                    f"{self.word(pins['A'], depth - 1)})")
        return self.label(bit)


def read_groups(netlist):
    groups = {}
    for cell_name, cell in netlist.cells.items():
        if cell["type"] not in FLIP_FLOPS:
            continue
        pins = cell["connections"]
        clock = pins["CLK"][0]
        clock_rising = parameter(cell, "CLK_POLARITY", 1) == 1
        enable = pins["EN"][0] if "EN" in pins else None
        enable_high = parameter(cell, "EN_POLARITY", 1) == 1
        if isinstance(enable, str):
            raise CheckError(f"{cell_name} has a constant enable {enable}")
        key = (clock, clock_rising, enable, enable_high)
        group = groups.setdefault(key, {"clock": clock, "clock_rising": clock_rising, "enable": enable,
                                        "enable_high": enable_high, "registers": 0, "words": [], "bits": {}})
        group["registers"] += len(pins["Q"])
        for bit in pins["Q"]:
            name = netlist.signal(bit)[0]
            if name not in group["words"]:
                group["words"].append(name)
            group["bits"][name] = group["bits"].get(name, 0) + 1
    return list(groups.values())


def map_design(arguments):
    netlist = Netlist(arguments.design)
    groups = read_groups(netlist)
    signals = {}
    records = []
    for group in groups:
        for role in ("clock", "enable"):
            bit = group[role]
            if bit is None:
                continue
            name, position, width = netlist.signal(bit)
            signals[name] = width
            group[role + "_signal"] = [name, position]
        group["clock_name"] = netlist.label(group["clock"])
        group["expression"] = None if group["enable"] is None else netlist.expression(group["enable"])
        records.append({key: group[key] for key in ("clock_name", "clock_rising", "clock_signal", "enable_signal",
                                                    "enable_high", "expression", "registers", "words", "bits")
                        if key in group})

    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    (out / "groups.json").write_text(json.dumps(records, indent=1) + "\n")
    lines = ["// Written by scripts/load_enables.py from the flat design", "module load_enables_signals;", "",
             "  task automatic dump();"]
    lines += [f"    $dumpvars(0, {TOP_SCOPE}.{verilog_name(name)});" for name in sorted(signals)]
    lines += ["  endtask", ""]

    # A reset that is already asserted at time zero shows the flat design's
    # flip-flops no edge, so the first SPI frame ran on unknown state. Each
    # reset net is held inactive for a picosecond and then released.
    lines += ["  initial begin"]
    resets = reset_nets(netlist)
    lines += [f"    force {TOP_SCOPE}.{net} = 1'b{level};" for net, level in resets]
    lines += ["    #1ps;"]
    lines += [f"    release {TOP_SCOPE}.{net};" for net, _ in resets]
    lines += ["  end", "", "endmodule", ""]
    (out / "load_enables_signals.sv").write_text("\n".join(lines))
    with_enable = sum(group["registers"] for group in groups if group["enable"] is not None)
    print(f"{len(groups)} groups, {with_enable} register bits with an enable, "
          f"{sum(group['registers'] for group in groups) - with_enable} without, {len(signals)} signals to dump")


def reset_nets(netlist):
    nets = {}
    for cell in netlist.cells.values():
        if cell["type"] not in FLIP_FLOPS or "ARST" not in cell["connections"]:
            continue
        bit = cell["connections"]["ARST"][0]
        if isinstance(bit, str):
            continue
        # The flat Verilog names a net by any one of its aliases
        for name, position, width in netlist.aliases[bit]:
            net = verilog_name(name) + ("" if width == 1 else f"[{position}]")
            nets[net] = 0 if parameter(cell, "ARST_POLARITY", 1) else 1
    return sorted(nets.items())


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def read_window(log_path):
    if not log_path.is_file():
        raise CheckError(f"no simulation log {log_path}")
    text = log_path.read_text(errors="replace")
    if not re.search(r"^BENCH PASS", text, re.MULTILINE):
        raise CheckError(f"the workload did not pass in {log_path}")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", text, re.MULTILINE))
    try:
        start = float(figures["sustained_start_ns"])
        end = float(figures["sustained_end_ns"])
    except KeyError as missing:
        raise CheckError(f"{log_path} lacks FIGURE {missing.args[0]}") from None
    dump_start = float(figures.get("dump_start_ns", "nan"))
    if not end > start:
        raise CheckError(f"empty sustained window: {start} to {end} ns")
    if not dump_start < start:
        raise CheckError(f"the dump starts at {dump_start} ns, not before the window at {start} ns")
    return start - ROUNDING_NS, end - ROUNDING_NS


def bit_value(value, width, position):
    if len(value) < width:
        fill = value[0] if value[0] in "xz" else "0"
        value = fill * (width - len(value)) + value
    return value[width - 1 - position]


# Counts, for every clock edge inside the window, the enables as they were
# before that time step, which is what the flip-flops sample in a zero-delay
# simulation.
def count_loads(vcd_path, groups, window):
    if not vcd_path.is_file():
        raise CheckError(f"no activity dump {vcd_path}")
    wanted = {}
    for group in groups:
        for role in ("clock_signal", "enable_signal"):
            if role in group:
                wanted[group[role][0]] = None
    codes = {}
    widths = {}
    ns_per_step = None
    scope = []
    stream = open(vcd_path, errors="replace")
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:])
            while "$end" not in text:
                text += " " + next(stream).strip()
            match = re.match(r"(\d+)\s*(fs|ps|ns|us)", text.replace("$end", "").strip())
            if not match:
                raise CheckError(f"unparsed timescale in {vcd_path}: {text}")
            ns_per_step = int(match.group(1)) * TIME_UNITS[match.group(2)]
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            name = words[4].lstrip("\\")
            if name in wanted and ".".join(scope).endswith("dut"):
                codes.setdefault(words[3], []).append(name)
                widths[name] = int(words[2])
                wanted[name] = words[3]
        elif words[0] == "$enddefinitions":
            break
    if ns_per_step is None:
        raise CheckError(f"no timescale in {vcd_path}")
    missing = sorted(name for name, code in wanted.items() if code is None)
    if missing:
        raise CheckError(f"{len(missing)} signals are not in {vcd_path}: {', '.join(missing[:5])}")

    by_clock = defaultdict(list)
    for index, group in enumerate(groups):
        by_clock[(group["clock_signal"][0], group["clock_signal"][1], group["clock_rising"])].append(index)
    values = {name: "x" * widths[name] for name in widths}
    loads = [0] * len(groups)
    unknown = [0] * len(groups)
    edges = defaultdict(int)
    start, end = window
    time = None
    pending = {}

    def settle(time):
        inside = time is not None and start <= time * ns_per_step < end
        for name, value in pending.items():
            for (clock_name, position, rising), members in by_clock.items():
                if clock_name != name or not inside:
                    continue
                before = bit_value(values[name], widths[name], position)
                after = bit_value(value, widths[name], position)
                active = "1" if rising else "0"
                if after != active or before == active:
                    continue
                edges[(clock_name, position, rising)] += 1
                for index in members:
                    group = groups[index]
                    if "enable_signal" not in group:
                        loads[index] += 1
                        continue
                    enable_name, enable_position = group["enable_signal"]
                    level = bit_value(values[enable_name], widths[enable_name], enable_position)
                    if level in "xz":
                        unknown[index] += 1
                    elif (level == "1") == group["enable_high"]:
                        loads[index] += 1
        for name, value in pending.items():
            values[name] = value
        pending.clear()

    parsed = 0
    for line in stream:
        if not line.strip():
            continue
        head = line[0]
        if head == "#":
            settle(time)
            time = int(line[1:])
            parsed += 1
        elif head in "01xzXZ":
            for name in codes.get(line[1:].strip(), ()):
                pending[name] = head.lower()
        elif head in "bB":
            value, code = line[1:].split()
            for name in codes.get(code, ()):
                pending[name] = value.lower()
        elif line.startswith("$"):
            continue
        else:
            raise CheckError(f"unparsed line in {vcd_path}: {line.strip()[:60]}")
    settle(time)
    stream.close()
    if parsed == 0 or time is None or time * ns_per_step < end:
        raise CheckError(f"{vcd_path} ends before the window does ({end} ns)")
    return loads, unknown, edges


def report(arguments):
    groups_path = arguments.groups
    if not groups_path.is_file():
        raise CheckError(f"no group list {groups_path}")
    groups = json.loads(groups_path.read_text())
    window = read_window(arguments.log)
    loads, unknown, edges = count_loads(arguments.vcd, groups, window)

    rows = []
    for index, group in enumerate(groups):
        clock_key = (group["clock_signal"][0], group["clock_signal"][1], group["clock_rising"])
        count = edges.get(clock_key, 0)
        rate = loads[index] / count if count else 0.0
        rows.append({"group": group, "edges": count, "loads": loads[index], "unknown": unknown[index],
                     "rate": rate})
    rows.sort(key=lambda row: (-row["group"]["registers"] * row["rate"], -row["group"]["registers"]))

    start, end = window
    lines = [f"Sustained window {start + ROUNDING_NS:.1f} to {end + ROUNDING_NS:.1f} ns", "",
             "Active edges in the window:", ""]
    clocks = {}
    for row in rows:
        group = row["group"]
        edge = "rising" if group["clock_rising"] else "falling"
        clocks[(group["clock_name"], edge)] = row["edges"]
    for (name, edge), count in sorted(clocks.items()):
        lines.append(f"  {name:40} {edge:8} {count:7d}")
    lines += ["", f"{'rank':>4}  {'regs':>5}  {'load rate':>9}  {'regs x rate':>11}  {'clock':28}  enable / registers",
              ""]
    for rank, row in enumerate(rows, 1):
        group = row["group"]
        enable = group["expression"] if group.get("expression") else "(none, every edge)"
        if group.get("expression") and not group["enable_high"]:
            enable = f"!({enable})"
        if len(enable) > 110:
            enable = enable[:107] + "..."
        words = ", ".join(group["words"][:3]) + (f" and {len(group['words']) - 3} more" if len(group["words"]) > 3
                                                   else "")
        clock = group["clock_name"] + ("" if group["clock_rising"] else " (fall)")
        note = f"  ({row['unknown']} edges with x)" if row["unknown"] else ""
        lines.append(f"{rank:4d}  {group['registers']:5d}  {row['rate']:9.4f}  "
                     f"{group['registers'] * row['rate']:11.1f}  {clock:28}  {enable}{note}")
        lines.append(f"{'':4}  {'':5}  {'':9}  {'':11}  {'':28}    {words}")
    enabled = [row for row in rows if row["group"].get("expression")]
    plain = [row for row in rows if not row["group"].get("expression")]
    total = sum(row["group"]["registers"] for row in rows)
    weighted = sum(row["group"]["registers"] * row["rate"] for row in rows)
    enabled_registers = sum(row["group"]["registers"] for row in enabled)
    enabled_weighted = sum(row["group"]["registers"] * row["rate"] for row in enabled)
    lines += ["", "Totals:", "",
              f"  groups                              {len(rows):7d}",
              f"  registers with an enable            {enabled_registers:7d}  in {len(enabled)} groups",
              f"  registers without an enable         {total - enabled_registers:7d}  in {len(plain)} groups",
              f"  mean load rate, enabled registers   {enabled_weighted / max(enabled_registers, 1):9.4f}",
              f"  mean load rate, all registers       {weighted / max(total, 1):9.4f}"]
    idle_clocks = sorted({row["group"]["clock_name"] for row in rows if row["edges"] == 0})
    if idle_clocks:
        lines.append(f"  clocks without an edge in the window: {', '.join(idle_clocks)}")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.write_text(text)
        loads_path = arguments.out.with_name("loads.json")
        loads_path.write_text(json.dumps([{"edges": edges.get((group["clock_signal"][0], group["clock_signal"][1],
                                                                 group["clock_rising"]), 0),
                                           "loads": loads[index], "unknown": unknown[index]}
                                          for index, group in enumerate(groups)], indent=1) + "\n")
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    mapping = commands.add_parser("map", help="group the flat design's registers and list the signals to dump")
    mapping.add_argument("--design", type=Path, required=True, help="flat design as JSON")
    mapping.add_argument("--out", type=Path, required=True)
    reporting = commands.add_parser("report", help="load rates in the sustained window")
    reporting.add_argument("--groups", type=Path, required=True)
    reporting.add_argument("--log", type=Path, required=True)
    reporting.add_argument("--vcd", type=Path, required=True)
    reporting.add_argument("--out", type=Path)
    arguments = parser.parse_args()
    try:
        if arguments.command == "map":
            map_design(arguments)
        else:
            report(arguments)
    except CheckError as error:
        print(f"load_enables: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
