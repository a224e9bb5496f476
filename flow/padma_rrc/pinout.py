#!/usr/bin/env python3
"""Pinout of the pad ring from the routed DEF, checked against the design plan's pad order."""
import argparse
import csv
import re
import sys

EDGES = ("west", "east", "south", "north")
SUPPLIES = {"IOVDD": "IO supply", "IOVSS": "IO ground", "VDD": "core supply", "VSS": "core ground"}

# Function of each signal port, first match wins
FUNCTIONS = [
    (r"core_clk|req_clk|obj_clk|sclk", "clock input"),
    (r"scan_clk", "test clock input"),
    (r"req_clk_out", "forwarded clock output"),
    (r"rst_n", "reset input"),
    (r"test_mode|scan_en", "test mode input"),
    (r"scan_in\[\d+\]", "scan data input"),
    (r"scan_out\[\d+\]", "scan data output"),
    (r"obj_data\[\d+\]|obj_valid", "object bus input"),
    (r"req_data\[\d+\]|req_valid|req_throttle", "request bus output"),
    (r"spi_cs_n|spi_mosi", "SPI input"),
    (r"spi_miso", "SPI output"),
]

SECTION = "Pad ring and die"
EDGE_TABLE = ["edge", "signal pads", "supply pads"]
ORDER_TABLE = ["edge", "position", "pads", "pad cell"]


# LEF: pad classes and sizes
def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            kind = re.search(r"CLASS\s+([^;]+);", body).group(1).split()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            masters[name] = (kind, float(size.group(1)), float(size.group(2)))
    return masters


# DEF: placed components, port directions and the nets on the bond pads
def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1).split(";") if found else []

    components = {}
    for statement in section("COMPONENTS"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient)

    directions = {}
    for statement in section("PINS"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+DIRECTION\s+(\S+)", statement, re.S)
        if found:
            directions[found.group(2)] = found.group(3).lower()

    connections = {}
    for statement in section("SPECIALNETS") + section("NETS"):
        found = re.search(r"-\s+(\S+)", statement)
        if not found:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            connections[(inst, pin)] = found.group(1)
    return die, components, directions, connections


def placed_box(master, x, y, orient, masters):
    width, height = masters[master][1:]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def edge_of(box, die):
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = {"west": centre_x - die[0], "east": die[2] - centre_x,
                 "south": centre_y - die[1], "north": die[3] - centre_y}
    return min(distances, key=distances.get)


def function_of(port):
    for pattern, function in FUNCTIONS:
        if re.fullmatch(pattern, port):
            return function
    return None


# Pads of the ring with their bond pads, by edge
def read_pads(def_path, lef_paths, failures):
    masters = read_lef(lef_paths)
    die, components, directions, connections = read_def(def_path)
    bond_pads = {}
    for name, (master, x, y, orient) in components.items():
        if master in masters and masters[master][0][0] == "COVER":
            box = placed_box(master, x, y, orient, masters)
            bond_pads[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    pads = []
    for name, (master, x, y, orient) in sorted(components.items()):
        kind = masters.get(master, (["CORE"],))[0]
        if kind[0] != "PAD" or kind[1:] == ["SPACER"]:
            continue
        box = placed_box(master, x, y, orient, masters)
        edge = edge_of(box, die)
        along = 0 if edge in ("north", "south") else 1
        centre = (box[along] + box[along + 2]) / 2

        # The bond pad sits outside the pad, centred on it
        outside = {"west": lambda b: b[0] < box[0], "east": lambda b: b[0] > box[2],
                   "south": lambda b: b[1] < box[1], "north": lambda b: b[1] > box[3]}[edge]
        facing = [bond for bond, point in bond_pads.items() if outside(point) and abs(point[along] - centre) < 1.0]
        facing.sort(key=lambda bond: abs(bond_pads[bond][1 - along] - (box[1 - along] + box[3 - along]) / 2))
        if not facing:
            failures.append(f"pad {name} has no bond pad in front of it")
            continue
        bond = facing[0]
        if bond != f"IO_BOND_{name}":
            failures.append(f"pad {name} faces bond pad {bond}, which is named for another pad")

        net = connections.get((bond, "pad"))
        if net is None:
            failures.append(f"bond pad {bond} of {name} is on no net")
            continue
        if net in SUPPLIES:
            direction, function = "supply", SUPPLIES[net]
        else:
            direction, function = directions.get(net), function_of(net)
            if connections.get((name, "pad")) != net:
                failures.append(f"pad {name} and its bond pad {bond} are on different nets")
            if function is None:
                failures.append(f"port {net} has no function in the pinout's table")
            elif direction is None or direction not in function:
                failures.append(f"port {net} is {direction} but its function is {function}")
        pads.append({"pad": name, "edge": edge, "along": centre, "port": net, "direction": direction,
                     "function": function, "pad_cell": master, "bond_x_um": bond_pads[bond][0],
                     "bond_y_um": bond_pads[bond][1]})

    # Positions count from the west end of north and south, the south end of east and west
    for edge in EDGES:
        on_edge = sorted((pad for pad in pads if pad["edge"] == edge), key=lambda pad: pad["along"])
        for position, pad in enumerate(on_edge, 1):
            pad["position"] = position
    pads.sort(key=lambda pad: (EDGES.index(pad["edge"]), pad["position"]))
    return pads


# IO supply group: the IOVDD/IOVSS pair nearest along the same edge. The
# pairs are taken in order along the edge, and a pair stands at the middle
# of its two bond pads. A tie goes to the pair towards the west or south end.
def assign_supply_groups(pads, failures):
    for edge in EDGES:
        on_edge = [pad for pad in pads if pad["edge"] == edge]
        powers = [pad for pad in on_edge if pad["port"] == "IOVDD"]
        grounds = [pad for pad in on_edge if pad["port"] == "IOVSS"]
        if not powers or len(powers) != len(grounds):
            failures.append(f"the {edge} edge has {len(powers)} IOVDD and {len(grounds)} IOVSS pads, not pairs")
            continue
        pairs = [((power["along"] + ground["along"]) / 2, f"{power['pad'][6:]}/{ground['pad'][6:]}")
                 for power, ground in zip(powers, grounds)]
        for pad in on_edge:
            pad["io_supply_group"] = min(pairs, key=lambda pair: (abs(pair[0] - pad["along"]), pair[0]))[1]


# Design plan: the pad table by edge and the pad order table
def read_section(path, failures):
    lines = open(path).read().splitlines()
    start = None
    for number, line in enumerate(lines[:-1]):
        if line.strip() == SECTION and re.fullmatch(r"=+", lines[number + 1].strip()):
            start = number + 2
            break
    if start is None:
        failures.append(f"the design plan has no section '{SECTION}'")
        return []
    end = len(lines)
    for number in range(start, len(lines) - 1):
        if lines[number].strip() and re.fullmatch(r"=+", lines[number + 1].strip()) \
                and not re.fullmatch(r"[= ]+", lines[number]):
            end = number
            break
    return lines[start:end]


def simple_tables(lines):
    """Yields (header, rows) of each simple table, rows as lists of cells with continuation lines joined."""
    number = 0
    while number < len(lines):
        border = lines[number]
        if not re.fullmatch(r"=+( +=+)+ *", border):
            number += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", border)]

        def cells(line):
            bounds = [start for start, _ in spans] + [max(len(line), spans[-1][1])]
            return [line[bounds[column]:bounds[column + 1]].strip() for column in range(len(spans))]

        header = cells(lines[number + 1])
        number += 3
        rows = []
        while number < len(lines) and lines[number].strip() != border.strip():
            row = cells(lines[number])
            if not row[0] and rows:
                rows[-1] = [" ".join(filter(None, pair)) for pair in zip(rows[-1], row)]
            else:
                rows.append(row)
            number += 1
        number += 1
        yield header, rows


def expand_names(text):
    """obj_data[15:0] and obj_data[0] to obj_data[7] into single port names, in order; None if unparsed."""
    names = []
    for item in [part.strip() for part in text.split(",")]:
        bus = re.fullmatch(r"([a-z][a-z0-9_]*)\[(\d+):(\d+)\]", item)
        run = re.fullmatch(r"([a-z][a-z0-9_]*)\[(\d+)\] to ([a-z][a-z0-9_]*)\[(\d+)\]", item)
        if bus:
            first, last = int(bus.group(2)), int(bus.group(3))
            step = 1 if last >= first else -1
            names += [f"{bus.group(1)}[{index}]" for index in range(first, last + step, step)]
        elif run and run.group(1) == run.group(3):
            first, last = int(run.group(2)), int(run.group(4))
            if last < first:
                return None
            names += [f"{run.group(1)}[{index}]" for index in range(first, last + 1)]
        elif re.fullmatch(r"[a-z][a-z0-9_]*|IOVDD|IOVSS|VDD|VSS", item):
            names.append(item)
        else:
            return None
    return names


def read_plan(path, failures):
    signals, supplies, order = {}, {}, {}
    tables = {}
    for header, rows in simple_tables(read_section(path, failures)):
        if header[0] != "edge":
            continue
        if header in (EDGE_TABLE, ORDER_TABLE) and tuple(header) not in tables:
            tables[tuple(header)] = rows
        else:
            failures.append(f"design plan: unknown pad table with columns {header}")

    if tuple(EDGE_TABLE) not in tables:
        failures.append("design plan: no table of signal and supply pads by edge")
    for row in tables.get(tuple(EDGE_TABLE), []):
        edge, signal_text, supply_text = row
        names = expand_names(signal_text)
        counts = {}
        for item in [part.strip() for part in supply_text.split(",")]:
            found = re.fullmatch(r"(?:(\d+) )?(IOVDD|IOVSS|VDD|VSS)", item)
            if not found:
                counts = None
                break
            counts[found.group(2)] = counts.get(found.group(2), 0) + int(found.group(1) or 1)
        if edge not in EDGES or edge in signals or names is None or counts is None:
            failures.append(f"design plan: unparsed pad table row {' | '.join(row)}")
            continue
        signals[edge], supplies[edge] = names, counts

    if tuple(ORDER_TABLE) not in tables:
        failures.append("design plan: no pad order table")
    # An edge whose order breaks off is left out of the comparison, which
    # then fails on that edge for want of an order
    broken = set()
    for row in tables.get(tuple(ORDER_TABLE), []):
        edge, position_text, pads_text, cell = row
        if edge in broken:
            continue
        positions = re.fullmatch(r"(\d+)(?:\.\.(\d+))?", position_text)
        names = expand_names(pads_text)
        if edge not in EDGES or not positions or names is None or not re.fullmatch(r"IOPad\w+", cell):
            failures.append(f"design plan: unparsed pad order row {' | '.join(row)}")
            broken.add(edge)
            continue
        first = int(positions.group(1))
        last = int(positions.group(2) or first)
        listed = order.setdefault(edge, [])
        if first != len(listed) + 1 or last - first + 1 != len(names):
            failures.append(f"design plan: pad order row {' | '.join(row)} does not follow on position {len(listed)} "
                            f"with one position a pad")
            broken.add(edge)
            continue
        listed += [(name, f"sg13g2_{cell}") for name in names]
    for edge in broken:
        order.pop(edge, None)
    return signals, supplies, order


def compare(pads, plan, failures):
    signals, supplies, order = plan
    for edge in EDGES:
        on_edge = [pad for pad in pads if pad["edge"] == edge]
        laid = [(pad["port"], pad["pad_cell"]) for pad in on_edge]
        if edge not in order:
            failures.append(f"design plan: no pad order for the {edge} edge")
        elif laid != order[edge]:
            for position in range(max(len(laid), len(order[edge]))):
                planned = order[edge][position] if position < len(order[edge]) else ("nothing", "")
                placed = laid[position] if position < len(laid) else ("nothing", "")
                if planned != placed:
                    failures.append(f"{edge} edge position {position + 1}: the plan has {' '.join(planned).strip()}, "
                                    f"the layout {' '.join(placed).strip()}")
        if edge not in signals:
            failures.append(f"design plan: no signal and supply pads for the {edge} edge")
            continue
        laid_signals = sorted(pad["port"] for pad in on_edge if pad["direction"] != "supply")
        if laid_signals != sorted(signals[edge]):
            failures.append(f"{edge} edge: the plan has signal pads {sorted(signals[edge])}, the layout {laid_signals}")
        laid_supplies = {}
        for pad in on_edge:
            if pad["direction"] == "supply":
                laid_supplies[pad["port"]] = laid_supplies.get(pad["port"], 0) + 1
        if laid_supplies != supplies[edge]:
            failures.append(f"{edge} edge: the plan has supply pads {supplies[edge]}, the layout {laid_supplies}")


COLUMNS = ["edge", "position", "port", "direction", "function", "pad_cell", "pad", "bond_x_um", "bond_y_um",
           "io_supply_group"]


def write_csv(path, pads):
    with open(path, "w", newline="") as channel:
        writer = csv.writer(channel, lineterminator="\n")
        writer.writerow(COLUMNS)
        for pad in pads:
            writer.writerow([f"{pad[column]:.3f}" if column.startswith("bond") else pad[column] for column in COLUMNS])


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [border]


def write_rst(path, pads, source):
    lines = [f".. Generated by flow/padma_rrc/pinout.py (make pinout or make handoff) from {source}, the routed database's DEF. Do not edit.", "",
             "================", "Padma-RRC pinout", "================", "",
             "These are the pads of the routed chip, as the layout database places them,",
             "checked against the pad order of *Padma-RRC design plan*, section *Pad ring",
             "and die*. Positions count from the west end of the north and south edges and",
             "from the south end of the east and west edges. Bond-pad centres are in um from",
             "the die's lower left corner.", "",
             "The IO supply group of a pad is the IOVDD/IOVSS pair nearest to it along its",
             "edge. The IOVDD and IOVSS pads of an edge are paired in their order along it,",
             "a pair stands at the middle of its two bond pads, and a tie goes to the pair",
             "towards the west or south end. The group names the supply pads that carry",
             "most of an output's switching current, and the last table counts the outputs",
             "of each group against the design plan's rule of one IO supply pair for about",
             "every six outputs.", ""]
    for edge in EDGES:
        title = f"{edge.capitalize()} edge"
        lines += [title, "=" * len(title), ""]
        rows = [[pad["position"], pad["port"], pad["direction"], pad["function"], pad["pad_cell"].removeprefix("sg13g2_"),
                 f"{pad['bond_x_um']:.1f}", f"{pad['bond_y_um']:.1f}", pad["io_supply_group"]]
                for pad in pads if pad["edge"] == edge]
        lines += rst_table(["position", "port", "direction", "function", "pad cell", "bond x", "bond y",
                            "IO supply group"], rows)
        lines.append("")

    lines += ["Outputs by IO supply group", "==========================", ""]
    groups = {}
    for pad in pads:
        if pad["direction"] == "output":
            groups.setdefault((EDGES.index(pad["edge"]), pad["io_supply_group"]), []).append(pad["port"])
    rows = [[EDGES[edge], group, len(ports), ", ".join(ports)] for (edge, group), ports in sorted(groups.items())]
    lines += rst_table(["edge", "IO supply group", "outputs", "ports"], rows)
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--csv")
    parser.add_argument("--rst")
    args = parser.parse_args()

    failures = []
    pads = read_pads(args.def_file, args.lef, failures)
    assign_supply_groups(pads, failures)
    compare(pads, read_plan(args.spec, failures), failures)
    if not pads:
        failures.append(f"no pads found in {args.def_file}")

    for failure in failures:
        print("FAIL:", failure)
    if failures:
        print(f"pinout: FAIL, {len(failures)} findings against the design plan and the layout")
        return 1

    if args.csv:
        write_csv(args.csv, pads)
    if args.rst:
        write_rst(args.rst, pads, args.def_file)
    outputs = sum(pad["direction"] == "output" for pad in pads)
    print(f"pinout: PASS, {len(pads)} pads ({outputs} outputs) in the order of the design plan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
