#!/usr/bin/env python3
"""Standard-cell power of release 3.0 estimated from release 2.1's load rates and the clock gate's Liberty power."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from idle_power import BARE_BACKSLASH

CORE_CLOCK = "u_core.core_clk_gated"
SMALLEST_GATE = 8
LINKS = 64
LINK_COUNTERS = ("used", "owed", "drain_timer", "expire", "waiting")
LIST_ENTRIES = 128
LIST_BITS = 6
BUFFER_ENTRIES = 4
BUFFER_BITS = 64
SEEN_BITS = 256

# Registers that keep their own free-running clocks
UNGATED = re.compile(r"u_sync_|u_reset_sync|\.u_reset\.|u_occ_|u_obj_receiver|rst_n_")


class CheckError(Exception):
    pass


def read_json(path, what):
    if not path.is_file():
        raise CheckError(f"no {what} {path}")
    try:
        return json.loads(BARE_BACKSLASH.sub(r"\\\\", path.read_text()))
    except json.JSONDecodeError as error:
        raise CheckError(f"unparsed {what} {path}: {error}") from None


# Liberty

def liberty_group(text, head, start=0):
    begin = text.find(head, start)
    if begin < 0:
        return None
    depth = 0
    for position in range(text.index("{", begin), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[begin:position + 1]
    raise CheckError(f"unbalanced Liberty group {head}")


def liberty_groups(text, head):
    groups = []
    start = 0
    while True:
        group = liberty_group(text, head, start)
        if group is None:
            return groups
        groups.append(group)
        start = text.index(group, start) + len(group)


def interpolate(points, values, x):
    if x <= points[0]:
        return values[0]
    for index in range(1, len(points)):
        if x <= points[index]:
            share = (x - points[index - 1]) / (points[index] - points[index - 1])
            return values[index - 1] + share * (values[index] - values[index - 1])
    return values[-1]


def table_energy(power, kind, slew, load):
    match = re.search(kind + r"\s*\(\w+\)\s*\{(.*?)\}", power, re.S)
    if not match:
        raise CheckError(f"no {kind} table in a Liberty power group")
    body = match.group(1)
    index_1 = [float(value) for value in re.search(r'index_1\s*\("([^"]+)"\)', body).group(1).split(",")]
    rows = [[float(value) for value in row.split(",")]
            for row in re.findall(r'"([^"]+)"', body.split("values")[1])]
    index_2 = re.search(r'index_2\s*\("([^"]+)"\)', body)
    if index_2 is None:
        return interpolate(index_1, rows[0], slew)
    loads = [float(value) for value in index_2.group(1).split(",")]
    column = [interpolate(loads, row, load) for row in rows]
    return interpolate(index_1, column, slew)


def pin_energy(cell, pin, slew, load, related=None):
    group = liberty_group(cell, f"pin ({pin})")
    if group is None:
        raise CheckError(f"no pin {pin} in the Liberty cell")
    for power in liberty_groups(group, "internal_power ()"):
        has_when = "when :" in power
        relation = re.search(r'related_pin : "(\w+)"', power)
        if has_when or (relation.group(1) if relation else None) != related:
            continue
        return table_energy(power, "rise_power", slew, load) + table_energy(power, "fall_power", slew, load)
    raise CheckError(f"no unconditional internal power on pin {pin}")


def gate_energies(liberty, gate_cell, flop_cell, slew, load):
    if not liberty.is_file():
        raise CheckError(f"no Liberty file {liberty}")
    text = liberty.read_text()
    cells = {}
    for name in (gate_cell, flop_cell):
        cells[name] = liberty_group(text, f"cell ({name})")
        if cells[name] is None:
            raise CheckError(f"no cell {name} in {liberty}")
    flop_clock = pin_energy(cells[flop_cell], "CLK", slew, load)
    capacitance = {}
    for name in (gate_cell, flop_cell):
        pin = liberty_group(cells[name], "pin (CLK)")
        match = re.search(r"\n\s*capacitance : ([\d.]+);", pin)
        if match is None:
            raise CheckError(f"no CLK capacitance of {name} in {liberty}")
        capacitance[name] = float(match.group(1))
    return {
        "gate_pin_share": capacitance[gate_cell] / capacitance[flop_cell],
        "flop_clock_pj": flop_clock,
        "gate_clock_pj": pin_energy(cells[gate_cell], "CLK", slew, load),
        "gate_output_pj": pin_energy(cells[gate_cell], "GCLK", slew, load, related="CLK"),
        "gate_enable_pj": pin_energy(cells[gate_cell], "GATE", slew, load),
    }


# Release 2.1's activity

def read_window(text, path):
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", text, re.MULTILINE))
    try:
        return float(figures["sustained_start_ns"]) - 0.05, float(figures["sustained_end_ns"]) - 0.05
    except KeyError as missing:
        raise CheckError(f"{path} lacks FIGURE {missing.args[0]}") from None


def read_probe(path):
    if not path.is_file():
        raise CheckError(f"no probe log {path}")
    text = path.read_text(errors="replace")
    if not re.search(r"^BENCH PASS", text, re.MULTILINE):
        raise CheckError(f"the workload did not pass in {path}")
    start, end = read_window(text, path)
    lines = []
    for line in text.splitlines():
        if not line.startswith("PROBE"):
            continue
        fields = line.split()
        if len(fields) != 20 or any(re.search(r"[xz]", field) for field in fields[2:]):
            raise CheckError(f"unparsed probe line in {path}: {line[:80]}")
        lines.append(fields)
    inside = [index for index, fields in enumerate(lines) if start <= float(fields[1]) < end]
    if not inside or inside[-1] + 1 >= len(lines):
        raise CheckError(f"{path} does not cover the sustained window {start:.1f} to {end:.1f} ns")

    edges = len(inside)
    counters = [[0] * LINKS for _ in LINK_COUNTERS]
    link_gate = [0] * LINKS
    uncovered = 0
    list_writes = [0] * LIST_ENTRIES
    buffer_writes = [0] * BUFFER_ENTRIES
    seen_edges = defaultdict(int)
    for index in inside:
        fields = lines[index]
        following = lines[index + 1]
        loads = [int(fields[2 + kind], 16) for kind in range(5)]
        combined = 0
        for kind, value in enumerate(loads):
            combined |= value
            changes = int(following[7 + kind], 16)
            uncovered += bin(changes & ~value).count("1")
            for link in range(LINKS):
                counters[kind][link] += value >> link & 1
        for link in range(LINKS):
            link_gate[link] += combined >> link & 1
        if fields[12] == "1":
            list_writes[int(fields[13], 16)] += 1
        if fields[14] == "1":
            buffer_writes[int(fields[15], 16)] += 1
        # A clear empties the map that is active before the edge
        issue = fields[16] == "1"
        seen_edges[(int(fields[17]), int(fields[18], 16) if issue else None, fields[19] == "1")] += 1
    if uncovered:
        raise CheckError(f"{uncovered} counter changes in {path} happen outside their load condition")
    return {
        "edges": edges,
        "counter_loads": {name: sum(counters[kind]) / (edges * LINKS) for kind, name in enumerate(LINK_COUNTERS)},
        "link_gate": [count / edges for count in link_gate],
        "list_writes": list_writes,
        "buffer_writes": buffer_writes,
        "seen_edges": seen_edges,
    }


def unit_of(word):
    parts = word.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    return "core"


# Gate plan

class Gate:
    def __init__(self, family, unit, clock, bits, rate, groups=1):
        self.family = family
        self.unit = unit
        self.clock = clock
        self.bits = bits
        self.rate = min(rate, 1.0)
        self.groups = groups


def best_split(entries, bits_per_entry, rate_of, cost):
    """Entries per gate that costs least, over the powers of two that give a gate of at least 8 bits."""
    best = None
    size = 1
    while size <= entries:
        if size * bits_per_entry >= SMALLEST_GATE:
            rates = [rate_of(first, size) for first in range(0, entries, size)]
            total = sum(cost(size * bits_per_entry, rate) for rate in rates)
            if best is None or total < best[0]:
                best = (total, size, rates)
        size *= 2
    return best[1], best[2]


def plan_gates(groups, loads, probe, clock_uw, gate_cost):
    gates = []
    ungated = []
    small = defaultdict(list)
    taken_words = set()
    edges = probe["edges"]

    # Per-link counters, one gate per link
    for link in range(LINKS):
        gates.append(Gate("per-link counters", "u_scoreboard", CORE_CLOCK, 20, probe["link_gate"][link]))
        for name in LINK_COUNTERS:
            taken_words.add(f"u_core.u_scoreboard.link[{link}].served.{name}")

    # Queued links, by write select over blocks of entries
    flop_uw = clock_uw[CORE_CLOCK]

    def cost(bits, rate):
        return bits * flop_uw * rate + gate_cost(CORE_CLOCK, rate)

    writes = probe["list_writes"]
    size, rates = best_split(LIST_ENTRIES, LIST_BITS,
                             lambda first, size: sum(writes[first:first + size]) / edges, cost)
    for rate in rates:
        gates.append(Gate(f"list_link, {size} entries a gate", "u_scoreboard", CORE_CLOCK, size * LIST_BITS, rate))
    taken_words.update(f"u_core.u_scoreboard.list_link[{entry}]" for entry in range(LIST_ENTRIES))

    for entry, count in enumerate(probe["buffer_writes"]):
        gates.append(Gate("packet buffer entries", "u_scoreboard", CORE_CLOCK, BUFFER_BITS, count / edges))
    taken_words.update(f"u_core.u_scoreboard.buffer[{entry}]" for entry in range(BUFFER_ENTRIES))

    # Seen maps: a block of regions loads when the walk marks one of them,
    # and every block of a map loads when that map is cleared
    for seen_map in range(2):
        def seen_rate(first, size, seen_map=seen_map):
            count = 0
            for (active, region, clear), number in probe["seen_edges"].items():
                marked = active == seen_map and region is not None and first <= region < first + size
                cleared = clear and active == seen_map
                if marked or cleared:
                    count += number
            return count / edges
        size, rates = best_split(SEEN_BITS, 1, seen_rate, cost)
        for rate in rates:
            gates.append(Gate(f"seen_map_{seen_map}, {size} bits a gate", "u_cone_expander", CORE_CLOCK, size, rate))
        taken_words.add(f"u_core.u_cone_expander.seen_map_{seen_map}")

    # Groups with an enable in release 2.1, and what stays on its clock
    spi_blocks = defaultdict(lambda: [0, 0.0])
    for group, load in zip(groups, loads):
        bits = group.get("bits")
        if bits is None:
            raise CheckError("groups.json has no bit counts, run make load-enables again")
        rate = load["loads"] / load["edges"] if load["edges"] else 0.0
        clock = group["clock_name"] + ("" if group["clock_rising"] else " (fall)")
        free = {word: count for word, count in bits.items() if word not in taken_words}
        if not free:
            continue
        count = sum(free.values())
        word = next(iter(free))
        unit = unit_of(word)
        if group["expression"] is None or UNGATED.search(word) or clock not in clock_uw:
            for word, bits_of_word in free.items():
                ungated.append((unit_of(word), clock, bits_of_word, rate if group["expression"] else 1.0, word))
            continue
        if unit == "u_cfg_regs" and "register_write" in group["expression"]:
            block = word.split(".")[-1]
            spi_blocks[(block, clock)][0] += count
            spi_blocks[(block, clock)][1] += rate
            continue
        if count >= SMALLEST_GATE:
            gates.append(Gate("groups of 8 bits or more", unit, clock, count, rate))
        else:
            small[(unit, clock)].append((rate, count))

    for (block, clock), (count, rate) in sorted(spi_blocks.items()):
        gates.append(Gate(f"SPI writes into {block}", "u_cfg_regs", clock, count, rate))

    # Small groups share gates within their unit and clock, lowest rates
    # together. The OR of their conditions is taken as the sum of their
    # rates, which can only overstate it.
    shared = []
    for (unit, clock), members in sorted(small.items()):
        members.sort()
        bins = []
        current = [0, 0.0, 0]
        for rate, count in members:
            current[0] += count
            current[1] += rate
            current[2] += 1
            if current[0] >= SMALLEST_GATE:
                bins.append(current)
                current = [0, 0.0, 0]
        if current[0]:
            if bins:
                bins[-1] = [bins[-1][0] + current[0], bins[-1][1] + current[1], bins[-1][2] + current[2]]
            else:
                partners = [gate for gate in gates if gate.unit == unit and gate.clock == clock]
                if partners:
                    partner = min(partners, key=lambda gate: gate.rate)
                    partner.bits += current[0]
                    partner.rate = min(1.0, partner.rate + current[1])
                    partner.groups += current[2]
                else:
                    for rate, count in members:
                        ungated.append((unit, clock, count, rate, "too few bits to share a gate"))
                continue
        for count, rate, number in bins:
            shared.append(Gate("small groups sharing a gate", unit, clock, count, rate, number))
    return gates + shared, ungated


def clock_split(baseline):
    cells_path = baseline / "sustained.cells.json"
    groups_path = baseline / "sustained.groups.json"
    cells = read_json(cells_path, "power table of release 2.1")
    groups = read_json(groups_path, "power groups of release 2.1")
    try:
        leaf = sum(float(cell["total"]) for cell in cells if cell["name"].startswith("clkbuf_leaf_")) * 1e3
        tree = sum(float(cell["total"]) for cell in cells if cell["name"].startswith("clkbuf_")) * 1e3
        figures = {name: float(groups[key]["total"]) * 1e3
                   for name, key in (("clock", "Clock"), ("sequential", "Sequential"),
                                     ("combinational", "Combinational"))}
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError(f"unparsed power report in {baseline}: {error!r}") from None
    idle_groups = read_json(baseline / "idle.groups.json", "idle power groups of release 2.1")
    try:
        figures["idle"] = sum(float(idle_groups[key]["total"]) for key in ("Clock", "Sequential", "Combinational")) * 1e3
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError(f"unparsed idle power report in {baseline}: {error!r}") from None
    if leaf <= 0 or tree <= leaf:
        raise CheckError(f"no clock tree inverters (clkbuf_leaf_ and clkbuf_) in {cells_path}")
    figures["leaf"] = leaf
    figures["upper"] = tree - leaf
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--groups", type=Path, required=True, help="groups.json of make load-enables")
    parser.add_argument("--loads", type=Path, required=True, help="loads.json of make load-enables")
    parser.add_argument("--probe", type=Path, required=True, help="log of the probe testbench")
    parser.add_argument("--baseline", type=Path, required=True,
                        help="idle-power folder of release 2.1, read in OpenROAD's timer")
    parser.add_argument("--liberty", type=Path, required=True, help="typical-corner Liberty of the cells")
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
    parser.add_argument("--flop-cell", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--flop-clock-uw", type=float, default=5.19,
                        help="an idle scan flop's power at the gated core clock, as sign-off reads it")
    parser.add_argument("--slew-ns", type=float, default=0.1)
    parser.add_argument("--load-pf", type=float, default=0.02, help="load on a gate's output")
    parser.add_argument("--target-mw", type=float, default=35.0)
    parser.add_argument("--idle-limit", type=float, default=0.15, help="largest idle to sustained ratio")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        groups = read_json(args.groups, "group list")
        loads = read_json(args.loads, "load counts")
        if len(groups) != len(loads):
            raise CheckError(f"{args.groups} and {args.loads} differ in length, run make load-enables again")
        probe = read_probe(args.probe)
        energy = gate_energies(args.liberty, args.gate_cell, args.flop_cell, args.slew_ns, args.load_pf)
        baseline = clock_split(args.baseline)
    except CheckError as error:
        print(f"GATING-ESTIMATE FAIL: {error}")
        return 1

    # An idle flop's clock-pin power at each clock, in proportion to its edges
    core_edges = next(load["edges"] for group, load in zip(groups, loads) if group["clock_name"] == CORE_CLOCK)
    clock_uw = {}
    for group, load in zip(groups, loads):
        clock = group["clock_name"] + ("" if group["clock_rising"] else " (fall)")
        clock_uw[clock] = args.flop_clock_uw * load["edges"] / core_edges
    gate_clock_ratio = energy["gate_clock_pj"] / energy["flop_clock_pj"]
    gate_output_ratio = energy["gate_output_pj"] / energy["flop_clock_pj"]
    enable_ratio = energy["gate_enable_pj"] / energy["flop_clock_pj"]

    def gate_cost(clock, rate):
        flop = clock_uw[clock]
        return flop * (gate_clock_ratio + gate_output_ratio * rate + enable_ratio * rate * (1 - rate))

    gates, ungated = plan_gates(groups, loads, probe, clock_uw, gate_cost)

    # Families
    rows = defaultdict(lambda: {"bits": 0, "gates": 0, "groups": 0, "loaded": 0.0, "before": 0.0, "after": 0.0,
                                "gate": 0.0})
    for gate in gates:
        row = rows[(gate.unit, gate.family, gate.clock)]
        flop = clock_uw[gate.clock]
        row["bits"] += gate.bits
        row["gates"] += 1
        row["groups"] += gate.groups
        row["loaded"] += gate.bits * gate.rate
        row["before"] += gate.bits * flop / 1e3
        row["after"] += gate.bits * flop * gate.rate / 1e3
        row["gate"] += gate_cost(gate.clock, gate.rate) / 1e3
    # What stays on its clock is listed by unit, over all its clocks
    ungated_clocks = defaultdict(set)
    for unit, clock, count, rate, word in ungated:
        ungated_clocks[unit].add(clock)
    for unit, clock, count, rate, word in ungated:
        family = "ungated" if not word.startswith("too few") else "ungated, too few bits"
        shown = clock if len(ungated_clocks[unit]) == 1 else "several"
        row = rows[(unit, family, shown)]
        flop = clock_uw.get(clock, 0.0)
        row["bits"] += count
        row["groups"] += 1
        row["loaded"] += count
        row["before"] += count * flop / 1e3
        row["after"] += count * flop / 1e3

    register_bits = sum(row["bits"] for row in rows.values())
    clock_pins_before = sum(row["before"] for row in rows.values())
    clock_pins_after = sum(row["after"] for row in rows.values())
    gate_power = sum(row["gate"] for row in rows.values())
    gate_count = len(gates)

    # The leaf level of the clock tree (leaf inverters and the nets to the
    # clock pins) is scaled by its sinks, each weighted by its clock's edge
    # rate. A gated flop counts with its gate's open rate, and a gate as one
    # full-rate sink of its pin capacitance. The tree above the leaves still
    # has to reach every gate and ungated flop across the core, so it is kept
    # as it is. The rest of the clock network (pad buffers, idle gates, OCCs
    # and clock muxes) stays too.
    sinks_before = clock_pins_before * 1e3 / args.flop_clock_uw
    gate_sinks = sum(clock_uw[gate.clock] for gate in gates) * energy["gate_pin_share"] / args.flop_clock_uw
    sinks_after = clock_pins_after * 1e3 / args.flop_clock_uw + gate_sinks
    leaf_after = baseline["leaf"] * sinks_after / sinks_before
    upper_scaled = baseline["upper"] * sinks_after / sinks_before
    tree_before = baseline["leaf"] + baseline["upper"]
    network_fixed = baseline["clock"] - tree_before
    data_part = baseline["sequential"] - clock_pins_before
    tree_after = leaf_after + baseline["upper"]

    clock_after = network_fixed + tree_after + gate_power
    sequential_after = clock_pins_after + data_part
    total_before = baseline["clock"] + baseline["sequential"] + baseline["combinational"]
    total_after = clock_after + sequential_after + baseline["combinational"]

    lines = [
        f"Release 2.1 in OpenROAD's timer, sustained window: clock network {baseline['clock']:.3f} mW "
        f"(leaf inverters {baseline['leaf']:.3f}, inverters above them {baseline['upper']:.3f}), "
        f"sequential {baseline['sequential']:.3f} mW, "
        f"combinational {baseline['combinational']:.3f} mW",
        f"Idle flop at the gated core clock {args.flop_clock_uw:.2f} uW ({core_edges} edges in the window); "
        f"{args.gate_cell} against {args.flop_cell} clock-pin energy: CLK {gate_clock_ratio:.3f}, "
        f"GCLK when open {gate_output_ratio:.3f}, GATE per change {enable_ratio:.3f} "
        f"(slew {args.slew_ns} ns, load {args.load_pf} pF)",
        "Per-link counter load rates: " + ", ".join(f"{name} {rate:.4f}"
                                                    for name, rate in probe["counter_loads"].items()),
        "",
        f"{'unit':17} {'group':36} {'clock':22} {'bits':>5} {'open':>6} {'before mW':>9} {'after mW':>8} "
        f"{'gates':>5} {'gate mW':>7}",
    ]
    for (unit, family, clock), row in sorted(rows.items(), key=lambda item: -(item[1]["before"] - item[1]["after"])):
        rate = row["loaded"] / row["bits"] if row["bits"] else 0.0
        clock = clock.removeprefix("u_core.")
        lines.append(f"{unit:17} {family:36} {clock:22} {row['bits']:5d} {rate:6.3f} {row['before']:9.3f} "
                     f"{row['after']:8.3f} {row['gates']:5d} {row['gate']:7.3f}")
    lines += [
        f"{'all registers':17} {'':36} {'':22} {register_bits:5d} {'':6} {clock_pins_before:9.3f} "
        f"{clock_pins_after:8.3f} {gate_count:5d} {gate_power:7.3f}",
        "",
        f"{'part':48} {'release 2.1':>11} {'estimate':>9}",
        f"{'flop clock pins':48} {clock_pins_before:11.3f} {clock_pins_after:9.3f}",
        f"{'flop data, reset and leakage (unchanged)':48} {data_part:11.3f} {data_part:9.3f}",
        f"{'clock gates':48} {0.0:11.3f} {gate_power:9.3f}",
        f"{'clock tree leaves, by sinks ' + f'{sinks_before:.0f} -> {sinks_after:.0f}':48} "
        f"{baseline['leaf']:11.3f} {leaf_after:9.3f}",
        f"{'clock tree above the leaves (kept)':48} {baseline['upper']:11.3f} {baseline['upper']:9.3f}",
        f"{'rest of the clock network (unchanged)':48} {network_fixed:11.3f} {network_fixed:9.3f}",
        f"{'combinational (unchanged)':48} {baseline['combinational']:11.3f} {baseline['combinational']:9.3f}",
        f"{'clock network class':48} {baseline['clock']:11.3f} {clock_after:9.3f}",
        f"{'sequential class':48} {baseline['sequential']:11.3f} {sequential_after:9.3f}",
        f"{'standard cells':48} {total_before:11.3f} {total_after:9.3f}",
        "",
        f"If the tree above the leaves shrank with the sinks too, it would take {upper_scaled:.3f} mW "
        f"and the standard cells {total_after - baseline['upper'] + upper_scaled:.3f} mW.",
        f"Gates: {gate_count}, over {sum(gate.groups for gate in gates)} load conditions of release 2.1 "
        f"and the probed registers; {sum(gate.groups for gate in gates if gate.groups > 1)} small groups share "
        f"{sum(1 for gate in gates if gate.groups > 1)} of them.",
        f"Idle power, which gating leaves as it is, is {baseline['idle']:.3f} mW, "
        f"{baseline['idle'] / total_after:.1%} of the estimate (limit {args.idle_limit:.0%}).",
        "",
        f"FIGURE estimate_gates {gate_count}",
        f"FIGURE estimate_gated_bits {sum(gate.bits for gate in gates)}",
        f"FIGURE estimate_standard_cell_mw {total_after:.3f}",
        f"FIGURE estimate_margin_mw {args.target_mw - total_after:.3f}",
    ]
    if total_after > args.target_mw:
        lines.append(f"GATING-ESTIMATE FAIL: {total_after:.2f} mW is above the {args.target_mw:.1f} mW bar")
    else:
        lines.append(f"GATING-ESTIMATE PASS: {total_after:.2f} mW against the {args.target_mw:.1f} mW bar")

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "gates.tsv", "w") as table:
        table.write("unit\tgroup\tclock\tbits\trate\tgroups\n")
        for gate in gates:
            table.write(f"{gate.unit}\t{gate.family}\t{gate.clock}\t{gate.bits}\t{gate.rate:.5f}\t{gate.groups}\n")
    report = "\n".join(lines) + "\n"
    (args.out / "gating_estimate.rpt").write_text(report)
    print(report, end="")
    return 1 if total_after > args.target_mw else 0


if __name__ == "__main__":
    sys.exit(main())
