#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""
import argparse
import json
import os
import re
import subprocess
import sys

PAD_ORIENT = {"south": "N", "west": "FW", "north": "FS", "east": "W"}
MACRO_ORIENT = {"N": "R0", "FS": "MX"}
SCAN_FLOPS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2"}
PLAIN_FLOPS = {"sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_1", "sg13g2_dfrbp_2"}
SETTINGS = ["die_size", "core_box", "macro_halo", "signal_layers", "scan_skip_patterns",
            "macros", "platform", "kit"]


def read_settings(path):
    """Sources the flow's setup in tclsh and returns its values."""
    script = f"source {path}\n"
    for name in SETTINGS:
        script += f'puts "{name}\\t[join [set {name}]]"\n'
    script += 'foreach edge {north east south west} { puts "pads($edge)\\t[join $pads($edge)]" }\n'
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split()
    return settings


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            continue
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S)
    for statement in (section.group(0).split(";") if section else []):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
    nets = {}
    section = re.search(r"^NETS.*?^END NETS", text, re.M | re.S)
    for statement in (section.group(0).split(";") if section else []):
        found = re.search(r"-\s+(\S+)", statement)
        if found:
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            nets[found.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    tracks = re.findall(r"TRACKS ([XY]) \S+ DO \d+ STEP (\d+) LAYER (\S+)", text)
    routed_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", section.group(0))) if section else set()
    return units, die, components, nets, tracks, routed_layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--max-utilization", type=float, default=70.0)
    parser.add_argument("--chains", type=int, default=6)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform, kit = settings["platform"][0], settings["kit"][0]
    lefs = [f"{platform}/lef/sg13g2_stdcell.lef"]
    lefs += [f"{platform}/lef/{m}.lef" for m in settings["macros"]]
    lefs += [f"{kit}/sg13g2_sram/lef/{m}.lef" for m in settings["macros"]]
    sizes = macro_sizes(lefs)
    units, die, components, nets, tracks, routed_layers = read_def(args.def_file)
    failures = []
    figures = {}

    # Die and core
    die_size = float(settings["die_size"][0])
    if abs(die[2] - die[0] - die_size) > 0.01 or abs(die[3] - die[1] - die_size) > 0.01:
        failures.append(f"die is {die[2] - die[0]} x {die[3] - die[1]} um, the pad ring needs {die_size}")
    core = [float(v) for v in settings["core_box"]]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if abs((core[2] - core[0]) - (core[3] - core[1])) > 5.0:
        failures.append("core is not square")

    # Macros: R0 or MX, inside the core, pins towards the core
    halo = float(settings["macro_halo"][0])
    macros = {name: c for name, c in components.items() if c[0] in settings["macros"]}
    boxes = {}
    for name, (master, x, y, orient) in macros.items():
        width, height = sizes[master]
        boxes[name] = (x, y, x + width, y + height)
        if orient not in MACRO_ORIENT:
            failures.append(f"macro {name} is placed {orient}, only R0 or MX keep its supply pins across the Metal5 straps")
            continue
        if x < core[0] or y < core[1] or x + width > core[2] or y + height > core[3]:
            failures.append(f"macro {name} lies outside the core")
        # R0 has its pins on the bottom edge, MX on the top edge
        side = (y - 2 * halo, y) if orient == "N" else (y + height, y + height + 2 * halo)
        if side[0] < core[1] or side[1] > core[3]:
            failures.append(f"macro {name} faces its pins to the core edge")
    for name, box in boxes.items():
        master, x, y, orient = macros[name]
        pin_band = (box[0], box[1] - 2 * halo, box[2], box[1]) if orient == "N" else (box[0], box[3], box[2], box[3] + 2 * halo)
        for other, other_box in boxes.items():
            if other != name and pin_band[0] < other_box[2] and other_box[0] < pin_band[2] and pin_band[1] < other_box[3] and other_box[1] < pin_band[3]:
                failures.append(f"macro {name} faces its pins to macro {other}")

    # Keep-outs and utilization
    cell_area = 0.0
    intruders = []
    for name, (master, x, y, orient) in components.items():
        if master not in sizes or master in settings["macros"]:
            continue
        width, height = sizes[master]
        if not master.startswith("sg13g2_fill") and not master.startswith("sg13g2_decap"):
            cell_area += width * height
        for box in boxes.values():
            if x + width > box[0] - halo + 0.01 and x < box[2] + halo - 0.01 and y + height > box[1] - halo + 0.01 and y < box[3] + halo - 0.01:
                intruders.append(name)
    if intruders:
        failures.append(f"{len(intruders)} cells inside a macro keep-out, such as {intruders[0]}")
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    figures["utilization_pct"] = round(100.0 * cell_area / (core_area - macro_area), 1)
    figures["utilization_with_macros_pct"] = round(100.0 * (cell_area + macro_area) / core_area, 1)
    if figures["utilization_pct"] > args.max_utilization:
        failures.append(f"utilization {figures['utilization_pct']}% is above {args.max_utilization}%")

    # Pads: each on its edge, facing out
    expected = {}
    for edge in ("north", "east", "south", "west"):
        for pad in settings[f"pads({edge})"]:
            expected[f"u_pad_{pad}"] = edge
    for name, (master, x, y, orient) in components.items():
        if master.startswith("sg13g2_IOPad") and name not in expected:
            failures.append(f"pad {name} has no edge in the settings")
    for name, edge in expected.items():
        if name not in components:
            failures.append(f"pad {name} is missing")
            continue
        master, x, y, orient = components[name]
        margin = 400.0
        on_edge = {"south": y < die[1] + margin, "north": y > die[3] - margin,
                   "west": x < die[0] + margin, "east": x > die[2] - margin}[edge]
        if not on_edge or orient != PAD_ORIENT[edge]:
            failures.append(f"pad {name} is not on the {edge} edge facing out ({x}, {y}, {orient})")
        if edge in name.replace("u_pad_", "").split("_")[0:1] and not name.startswith(f"u_pad_{edge}_"):
            failures.append(f"supply pad {name} is named for another edge")

    # Pad gaps: no supply pad abuts another pad or a corner, since the kit's
    # supply pads break its contact and TopVia2 spacing rules there (the flow
    # puts a 1 um IO filler beside each)
    pad_width, supply_gap = 80.0, 1.0
    supply = re.compile(r"sg13g2_IOPad(IO)?V(dd|ss)$")
    for edge in ("north", "east", "south", "west"):
        spans = []
        for name, (master, x, y, orient) in components.items():
            if master.startswith("sg13g2_IOPad") and expected.get(name) == edge:
                start = x if edge in ("north", "south") else y
                spans.append((start, start + pad_width, name, bool(supply.match(master))))
            elif master == "sg13g2_Corner":
                near = {"south": y < die[1] + margin, "north": y > die[3] - margin - 180.0,
                        "west": x < die[0] + margin, "east": x > die[2] - margin - 180.0}[edge]
                if near:
                    start = x if edge in ("north", "south") else y
                    spans.append((start, start + 180.0, name, False))
        spans.sort()
        for (start_a, end_a, name_a, supply_a), (start_b, end_b, name_b, supply_b) in zip(spans, spans[1:]):
            gap = start_b - end_a
            if gap < -0.001:
                failures.append(f"{name_a} and {name_b} overlap on the {edge} edge")
            elif (supply_a or supply_b) and gap < supply_gap - 0.001:
                failures.append(f"supply pad {name_a if supply_a else name_b} abuts {name_b if supply_a else name_a} "
                                f"on the {edge} edge (gap {gap:.3f} um, at least {supply_gap} um)")

    # Routing layers and tracks
    if settings["signal_layers"] != ["Metal1-Metal5"]:
        failures.append(f"signal layers are {settings['signal_layers']}, not Metal1-Metal5")
    for layer in routed_layers:
        if layer.startswith("TopMetal"):
            failures.append(f"a signal net is routed on {layer}")
    pitches = {(axis, layer): int(step) for axis, step, layer in tracks}
    for number in range(1, 6):
        layer = f"Metal{number}"
        if pitches.get(("X", layer)) != round(0.48 * units) or pitches.get(("Y", layer)) != round(0.42 * units):
            failures.append(f"tracks of {layer} are not 0.48 um in x and 0.42 um in y")

    # Scan: every flop but the skipped ones is a scan flop, and the chains run
    # from each scan_in pad to its scan_out pad
    skip = [re.compile(p.replace("*", ".*")) for p in settings["scan_skip_patterns"]]
    plain = [n for n, c in components.items() if c[0] in PLAIN_FLOPS and not any(p.fullmatch(n) for p in skip)]
    scan = {n for n, c in components.items() if c[0] in SCAN_FLOPS}
    if plain:
        failures.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    chained = set()
    lengths = []
    masters = {name: c[0] for name, c in components.items()}

    def scan_loads(net):
        """SCD pins and scan_out pads behind a net, through buffers and inverter pairs of repair."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen or current not in nets:
                continue
            seen.add(current)
            for inst, pin in nets[current]:
                master = masters.get(inst, "")
                if pin == "SCD" and inst in scan:
                    found.append(inst)
                elif pin == "c2p" and inst.startswith("u_pad_scan_out_"):
                    found.append(inst)
                elif re.match(r"sg13g2_(buf|inv|dlygate)", master) and pin == "A":
                    queue.append(net_of.get((inst, "X"), net_of.get((inst, "Y"))))
        return found

    for chain in range(args.chains):
        net = net_of.get((f"u_pad_scan_in_{chain}", "p2c"))
        length = 0
        while True:
            loads = scan_loads(net) if net else []
            if loads == [f"u_pad_scan_out_{chain}"]:
                break
            if len(loads) != 1 or loads[0] in chained or loads[0] not in scan:
                failures.append(f"scan chain {chain} breaks after {length} flops")
                break
            chained.add(loads[0])
            length += 1
            net = net_of.get((loads[0], "Q"))
        lengths.append(length)
    figures["scan_chain_lengths"] = lengths
    if len(chained) != len(scan):
        failures.append(f"{len(scan) - len(chained)} scan flops are on no chain")

    print(json.dumps(figures))
    for failure in failures:
        print("FAIL:", failure)
    print("floorplan check:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
