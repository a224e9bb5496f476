#!/usr/bin/env python3
"""Picture of the routed chip with its standard cells coloured by unit."""

import argparse
import os
import re
import sys

import numpy as np

import klayout.db as db
import klayout.lay as lay

# Units of the core, by instance prefix
UNITS = [
    ("object receiver", "#e6194b", ["u_core.u_obj_receiver."]),
    ("object FIFO logic", "#f58231", ["u_core.u_obj_fifo."]),
    ("cone expander", "#ffe119", ["u_core.u_cone_expander."]),
    ("region lookup", "#bfef45", ["u_core.u_region_lookup."]),
    ("slot table", "#3cb44b", ["u_core.u_slot_table."]),
    ("bitmap engine", "#42d4f4", ["u_core.u_bitmap_engine."]),
    ("scoreboard", "#4f7fff", ["u_core.u_scoreboard."]),
    ("packet FIFO logic", "#b36ae2", ["u_core.u_pkt_fifo."]),
    ("request transmitter", "#f032e6", ["u_core.u_req_transmitter."]),
    ("configuration registers", "#fabed4", ["u_core.u_cfg_regs."]),
    ("SPI slave", "#9a6324", ["u_core.u_spi_slave."]),
    ("clock control", "#ffffff", [
        "u_core.u_occ_", "u_core.u_idle_gate_", "u_core.u_obj_clk_mux.",
        "u_core.u_sclk_mux.", "u_core.u_reset_sync_",
    ]),
    ("spare cells", "#00ffc0", ["spare_"]),
]
NEUTRAL_COLOR = "#6e6e6e"

MACRO_LABELS = {
    "u_core.u_obj_fifo.u_memory.u_macro": "object FIFO",
    "u_core.u_region_lookup.u_bank_a.u_macro": "region bank A",
    "u_core.u_region_lookup.u_bank_b.u_macro": "region bank B",
    "u_core.u_bitmap_engine.bank\\[0\\].u_sram.u_macro": "bitmap bank 0",
    "u_core.u_bitmap_engine.bank\\[1\\].u_sram.u_macro": "bitmap bank 1",
    "u_core.u_bitmap_engine.bank\\[2\\].u_sram.u_macro": "bitmap bank 2",
    "u_core.u_bitmap_engine.bank\\[3\\].u_sram.u_macro": "bitmap bank 3",
    "u_core.u_pkt_fifo.u_memory.u_macro": "packet FIFO",
}

# Cells that the flow adds after synthesis
CLOCK_TREE = re.compile(r"clkbuf_")
REPAIR = re.compile(r"(rebuffer|fanout|hold|load_slew|max_cap|ANTENNA_)\d")
FILL_MASTER = re.compile(r"sg13g2_(fill|decap)_")
PAD_RING = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")

# Pins that tie a cell to its clock, reset or scan chain rather than to its
# unit's logic. The scan chain is stitched by location across units.
IGNORED_PINS = {"CLK", "RESET_B", "SCE", "SCD", "GCLK"}

# A group of joined nets with more cells than this is a control signal
# (test mode, resets, enables) and casts no vote.
MAX_GROUP_CELLS = 64


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"picture: {path} is missing")
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    components = []
    nets = []
    rows = []
    die = None
    units = 1000.0
    section = None
    statement = ""
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = [value / units for value in numbers]
                elif words[0] == "ROW":
                    x, y = float(words[3]) / units, float(words[4]) / units
                    count, step = int(words[7]), float(words[11]) / units
                    rows.append((words[2], x, y, count * step))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue

            if section == "COMPONENTS":
                statement += line
                if ";" not in line:
                    continue
                fields = statement.split()
                statement = ""
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(fields))
                if place:
                    x, y = float(place.group(2)) / units, float(place.group(3)) / units
                    components.append((fields[1], fields[2], x, y, place.group(4)))

            elif section == "NETS":
                if words[0] == "-":
                    net = {"use": "SIGNAL", "pins": [], "open": True}
                    nets.append(net)
                    line = " ".join(words[2:])
                if net is None:
                    continue
                use = re.search(r"\+ USE (\w+)", line)
                if use:
                    net["use"] = use.group(1)
                if net["open"]:
                    head = re.split(r"[+;]", line, maxsplit=1)
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                        if instance != "PIN":
                            net["pins"].append((instance, pin))
                    net["open"] = len(head) == 1
    if die is None:
        sys.exit(f"picture: {path} has no DIEAREA")
    return die, rows, components, nets


def unit_of(name):
    for index, (_, _, prefixes) in enumerate(UNITS):
        if name.startswith(tuple(prefixes)):
            return index
    return None


# How cells get their unit
#
# Cells named after a unit keep that unit. Synthesis is flat, so most cells
# carry a generated name (_12345_, or remap123 for gates that timing repair
# rebuilt), and we give each of those the unit that most of its neighbours
# belong to. Neighbours are the other cells on its signal nets, the SRAM
# macros included, which vote for the unit that holds them. Nets joined
# through a repair buffer count as one net, clock, reset and scan pins are
# left out, and nets of more than MAX_GROUP_CELLS cells cast no vote. We
# re-vote the generated cells one after the other, a cell keeping its unit
# on a tie, until a whole pass changes nothing. Clock-tree and repair cells
# stay neutral, and so do generated cells that no labelled cell reaches.
def assign_units(components, nets):
    cells = {}
    kinds = []
    labels = []
    for name, master, *_ in components:
        if FILL_MASTER.match(master) or master.startswith(PAD_RING):
            continue
        unit = unit_of(name)
        if name in MACRO_LABELS:
            kind = "macro"
        elif unit is not None:
            kind = "named"
        elif name.startswith("u_core."):
            sys.exit(f"picture: {name} belongs to no listed unit")
        elif CLOCK_TREE.match(name):
            kind = "clock tree"
        elif REPAIR.match(name):
            kind = "repair"
        else:
            kind = "generated"
        cells[name] = len(kinds)
        kinds.append(kind)
        labels.append(unit if unit is not None else -1)
    kinds = np.array(kinds)
    labels = np.array(labels)

    # Nets joined through repair buffers
    parent = list(range(len(nets)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    first_net = {}
    for number, net in enumerate(nets):
        if net["use"] != "SIGNAL":
            continue
        for instance, pin in net["pins"]:
            index = cells.get(instance)
            if index is None or kinds[index] != "repair":
                continue
            if instance in first_net:
                parent[root(number)] = root(first_net[instance])
            else:
                first_net[instance] = number

    groups = {}
    for number, net in enumerate(nets):
        if net["use"] != "SIGNAL":
            continue
        members = groups.setdefault(root(number), set())
        for instance, pin in net["pins"]:
            index = cells.get(instance)
            if index is None or pin in IGNORED_PINS:
                continue
            if kinds[index] in ("macro", "named", "generated"):
                members.add(index)

    sources = []
    targets = []
    for members in groups.values():
        if len(members) < 2 or len(members) > MAX_GROUP_CELLS:
            continue
        members = np.fromiter(members, dtype=np.int64)
        sources.append(np.repeat(members, len(members)))
        targets.append(np.tile(members, len(members)))
    sources = np.concatenate(sources)
    targets = np.concatenate(targets)
    keep = (sources != targets) & (kinds[targets] == "generated")
    sources, targets = sources[keep], targets[keep]

    # Majority vote. A cell only moves to a unit that strictly more of its
    # neighbours hold, so the count of agreeing neighbour pairs grows with
    # every change and the passes end. Updating all cells at once can swap
    # two neighbours' units forever, so we update them one at a time.
    order = np.argsort(targets, kind="stable")
    targets, sources = targets[order], sources[order]
    starts = np.searchsorted(targets, np.arange(len(labels) + 1))
    generated = np.flatnonzero(kinds == "generated")
    passes = 0
    changed = True
    while changed:
        passes += 1
        changed = False
        for cell in generated:
            neighbours = labels[sources[starts[cell]:starts[cell + 1]]]
            neighbours = neighbours[neighbours >= 0]
            if len(neighbours) == 0:
                continue
            votes = np.bincount(neighbours, minlength=len(UNITS))
            current = labels[cell]
            if current >= 0 and votes[current] == votes.max():
                continue
            labels[cell] = votes.argmax()
            changed = True
    return cells, kinds, labels, passes


def text_region(string, height):
    # The font's capitals are 0.7 um high at magnification 1
    return db.TextGenerator.default_generator().text(string, 0.001, height / 0.7)


def draw(die, rows, components, sizes, cells, kinds, labels, out_path, width_px):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    styles = []

    def layer(color, frame=None, fill=True, line=1):
        number = len(styles) + 1
        styles.append((number, color, frame or color, fill, line))
        return top.shapes(layout.layer(number, 0))

    def placed_box(x, y, orient, master):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x, y, x + width, y + height)

    def place_text(shapes, string, height, x, y, centered=False):
        region = text_region(string, height)
        if centered:
            box = region.bbox()
            region.move(round(x * 1000 - box.center().x), round(y * 1000 - box.center().y))
        else:
            region.move(round(x * 1000), round(y * 1000))
        shapes.insert(region)
        return region.bbox().right / 1000

    # Die and core rows
    die_box = db.DBox(*die)
    core_box = db.DBox()
    for site, x, y, width in rows:
        core_box += db.DBox(x, y, x + width, y + sizes[site][1])
    layer("#1c1c1c").insert(die_box)
    layer("#2c2c2c").insert(core_box)

    # Standard cells by unit
    unit_shapes = [layer(color) for _, color, _ in UNITS]
    neutral = layer(NEUTRAL_COLOR)
    for name, master, x, y, orient in components:
        index = cells.get(name)
        if index is None or kinds[index] == "macro":
            continue
        box = placed_box(x, y, orient, master)
        if labels[index] >= 0:
            unit_shapes[labels[index]].insert(box)
        else:
            neutral.insert(box)

    # Pad ring
    pad_filler = layer("#505050")
    pads = layer("#8a8a8a", "#c8c8c8")
    bond_pads = layer("#b0a060", "#e0d090")
    for name, master, x, y, orient in components:
        if master.startswith(("sg13g2_Filler", "sg13g2_Corner")):
            pad_filler.insert(placed_box(x, y, orient, master))
        elif master.startswith("sg13g2_IOPad"):
            pads.insert(placed_box(x, y, orient, master))
        elif master.startswith("bondpad_"):
            bond_pads.insert(placed_box(x, y, orient, master))

    # Macros by function
    macros = layer("#34384a", "#e8e8e8", line=2)
    macro_text = layer("#ffffff")
    found = set()
    for name, master, x, y, orient in components:
        if name in MACRO_LABELS:
            found.add(name)
            box = placed_box(x, y, orient, master)
            macros.insert(box)
            label = MACRO_LABELS[name]
            natural_width = text_region(label, 44.0).bbox().width() / 1000
            height = 44.0 * min(1.0, 0.85 * box.width() / natural_width)
            place_text(macro_text, label, height, box.center().x, box.center().y, centered=True)
    missing = sorted(set(MACRO_LABELS) - found)
    if missing:
        sys.exit(f"picture: the DEF has no macro {missing[0]}")

    layer("#000000", "#d0d0d0", fill=False, line=2).insert(die_box)

    # Legend, right of the die
    # Units without cells (release 1.x has no spare cells) stay out of it
    present = set(np.unique(labels).tolist())
    entries = [(name, shapes) for index, ((name, _, _), shapes) in enumerate(zip(UNITS, unit_shapes))
               if index in present]
    entries.append(("clock tree and repair", neutral))
    text_height = 38.0
    pitch = 76.0
    swatch = 56.0
    left = die_box.right + 120.0
    right = left
    legend = layer("#e0e0e0")
    y = die_box.top - 150.0
    place_text(legend, "standard cells by unit", text_height, left, y)
    for name, shapes in entries:
        y -= pitch
        shapes.insert(db.DBox(left, y - 4.0, left + swatch, y + text_height + 4.0))
        right = max(right, place_text(legend, name, text_height, left + swatch + 30.0, y))

    # Rendering
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#101010")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for number, color, frame, fill, line in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = 0 if fill else 1
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    margin = 40.0
    target = db.DBox(die_box.left - margin, die_box.bottom - margin, right + 2 * margin, die_box.top + margin)
    height_px = round(width_px * target.height() / target.width())
    view.save_image_with_options(out_path, width_px, height_px, 0, 2, 0, target, False)


def lef_files(platform, kit, masters):
    names = ("sg13g2_tech", "sg13g2_stdcell", "sg13g2_io", "bondpad_70x70")
    files = [f"{platform}/lef/{name}.lef" for name in names]
    for master in sorted(masters):
        if master.startswith("RM_IHPSG13_"):
            own = f"{platform}/lef/{master}.lef"
            files.append(own if os.path.isfile(own) else f"{kit}/sg13g2_sram/lef/{master}.lef")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("png_file", metavar="PNG")
    parser.add_argument("--platform", required=True, help="flow platform folder of the kit")
    parser.add_argument("--kit", required=True, help="the kit's libs.ref folder")
    parser.add_argument("--width", type=int, default=1360, help="picture width in pixels")
    parser.add_argument("--report", help="file for the unit shares")
    args = parser.parse_args()

    die, rows, components, nets = read_def(args.def_file)
    sizes = read_lef_sizes(lef_files(args.platform, args.kit, {master for _, master, *_ in components}))
    unknown = sorted({master for _, master, *_ in components if master not in sizes})
    if unknown:
        sys.exit(f"picture: no LEF gives the size of {', '.join(unknown)}")

    cells, kinds, labels, passes = assign_units(components, nets)
    draw(die, rows, components, sizes, cells, kinds, labels, args.png_file, args.width)

    # Shares of all standard cells, fill left out
    total = np.count_nonzero(kinds != "macro")
    lines = [f"{'unit':<26}{'named':>8}{'assigned':>10}{'cells':>8}{'share':>8}"]
    for index, (name, _, _) in enumerate(UNITS):
        named = np.count_nonzero((labels == index) & (kinds == "named"))
        assigned = np.count_nonzero((labels == index) & (kinds == "generated"))
        count = named + assigned
        lines.append(f"{name:<26}{named:>8}{assigned:>10}{count:>8}{100 * count / total:>7.1f}%")
    neutral = {
        "clock tree": kinds == "clock tree",
        "repair": kinds == "repair",
        "unassigned": (kinds == "generated") & (labels < 0),
    }
    for name, members in neutral.items():
        count = np.count_nonzero(members)
        lines.append(f"{name:<26}{'':>18}{count:>8}{100 * count / total:>7.1f}%")
    lines.append(f"{total} standard cells, {np.count_nonzero(kinds == 'generated')} of them with "
                 f"generated names; units stable after {passes} passes")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.report:
        with open(args.report, "w") as out:
            out.write(report)


if __name__ == "__main__":
    main()
