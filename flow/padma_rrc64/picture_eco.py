#!/usr/bin/env python3
"""Picture of an ECO's new wiring over the routed chip, around the change.

Standard cells are coloured by unit as in the chip picture, the nets that
the ECO routed again are drawn by layer, and the spare cells that it used
are outlined.
"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "padma_rrc"))
import picture_units as units  # noqa: E402

LAYER_COLORS = {
    "Metal1": "#ff4040",
    "Metal2": "#ffa020",
    "Metal3": "#ffff40",
    "Metal4": "#40ff80",
    "Metal5": "#40c0ff",
}
WIRE_WIDTH = 3.0
MARGIN = 60.0
CELL_SHADE = 0.4


def shaded(color):
    """The colour darkened, so that the wires stand out over the cells."""
    red, green, blue = (int(color[index:index + 2], 16) for index in (1, 3, 5))
    return "#" + "".join(f"{round(value * CELL_SHADE):02x}" for value in (red, green, blue))


def planned_nets(changes):
    """Nets and spare cells of the ECO's change report."""
    nets = []
    cells = []
    section = None
    for line in open(changes):
        if line.startswith("nets routed again:"):
            section = "nets"
            continue
        if line.startswith("spare cells used:"):
            section = "cells"
            continue
        if not line.startswith("  "):
            section = None
            continue
        words = line.split()
        if section == "nets":
            nets.append(words[0])
        elif section == "cells":
            cells.append(words[0])
    if not nets or not cells:
        sys.exit(f"picture_eco: no routed nets or spare cells in {changes}")
    return nets, cells


def net_routes(path, names):
    """Wire segments (layer, x1, y1, x2, y2) and vias (x, y) of the named nets, in um."""
    wanted = {name.replace("[", "\\[").replace("]", "\\]") for name in names} | set(names)
    segments = []
    vias = []
    units_per_um = 1000.0
    in_nets = False
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units_per_um = float(words[3])
            if words[0] == "NETS":
                in_nets = True
                continue
            if not in_nets:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            if words[0] == "-":
                current = words[1] if words[1] in wanted else None
                continue
            if current is None:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(.*)$", line)
            if not match:
                continue
            layer, rest = match.group(1), match.group(2)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest.split("RECT")[0])
            last = None
            for x_text, y_text in points:
                x = last[0] if x_text == "*" else float(x_text)
                y = last[1] if y_text == "*" else float(y_text)
                if last is not None:
                    segments.append((layer, last[0] / units_per_um, last[1] / units_per_um,
                                     x / units_per_um, y / units_per_um))
                last = (x, y)
            if last is not None and re.search(r"\)\s+Via\w+", rest):
                vias.append((last[0] / units_per_um, last[1] / units_per_um))
    return segments, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("png_file", metavar="PNG")
    parser.add_argument("--changes", required=True, help="the ECO's change report")
    parser.add_argument("--platform", required=True, help="flow platform folder of the kit")
    parser.add_argument("--kit", required=True, help="the kit's libs.ref folder")
    parser.add_argument("--width", type=int, default=1360, help="picture width in pixels")
    args = parser.parse_args()

    nets, spare_cells = planned_nets(args.changes)
    die, rows, components, all_nets = units.read_def(args.def_file)
    sizes = units.read_lef_sizes(units.lef_files(args.platform, args.kit, {master for _, master, *_ in components}))
    cells, kinds, labels, _ = units.assign_units(components, all_nets)
    segments, vias = net_routes(args.def_file, nets)
    if not segments:
        sys.exit("picture_eco: the DEF holds no wiring of the ECO's nets")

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

    # Window around the new wiring
    window = db.DBox()
    for _, x1, y1, x2, y2 in segments:
        window += db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    window = window.enlarged(MARGIN, MARGIN)

    layer("#1c1c1c").insert(window)
    unit_shapes = [layer(shaded(color)) for _, color, _ in units.UNITS]
    neutral = layer(shaded(units.NEUTRAL_COLOR))
    macros = layer("#34384a", "#e8e8e8", line=2)
    for name, master, x, y, orient in components:
        index = cells.get(name)
        if index is None:
            continue
        box = placed_box(x, y, orient, master)
        if not box.overlaps(window):
            continue
        if kinds[index] == "macro":
            macros.insert(box)
        elif labels[index] >= 0:
            unit_shapes[labels[index]].insert(box)
        else:
            neutral.insert(box)

    wires = {name: layer(color) for name, color in LAYER_COLORS.items()}
    for metal, x1, y1, x2, y2 in segments:
        half = WIRE_WIDTH / 2
        box = db.DBox(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
        wires.get(metal, wires["Metal1"]).insert(box)
    via_shapes = layer("#ffffff")
    for x, y in vias:
        via_shapes.insert(db.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
    used = layer("#ffffff", "#ffffff", fill=False, line=3)
    for name, master, x, y, orient in components:
        if name in spare_cells:
            used.insert(placed_box(x, y, orient, master).enlarged(4.0, 4.0))

    # Legend under the window
    legend = layer("#e0e0e0")
    text_height = 0.016 * window.width()
    y = window.bottom - 2.0 * text_height
    x = window.left
    for metal, color in LAYER_COLORS.items():
        wires[metal].insert(db.DBox(x, y, x + text_height, y + text_height))
        region = units.text_region(metal, text_height)
        region.move(round((x + 1.4 * text_height) * 1000), round(y * 1000))
        legend.insert(region)
        x += 1.4 * text_height + region.bbox().width() / 1000 + text_height
    region = units.text_region("white frames: spare cells used; cells shaded by unit",
                               text_height)
    region.move(round(window.left * 1000), round((y - 1.8 * text_height) * 1000))
    legend.insert(region)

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
    target = db.DBox(window.left, window.bottom - 4.8 * text_height, window.right, window.top)
    height_px = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.png_file, args.width, height_px, 0, 2, 0, target, False)
    print(f"picture_eco: {len(segments)} wire segments and {len(vias)} vias of {len(nets)} nets, "
          f"{len(spare_cells)} spare cells, window {window}")


if __name__ == "__main__":
    main()
