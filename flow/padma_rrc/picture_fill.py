#!/usr/bin/env python3
"""Close-up of the Activ and GatPoly filler of two GDS side by side.

Usage: picture_fill.py OUT.png --gds LABEL=FILE [--gds LABEL=FILE] --box X1,Y1,X2,Y2 (um)

Each GDS is drawn in its own panel over the same box, left to right in the
order given: the Activ filler in green, the GatPoly filler in red over it,
and drawn Activ and GatPoly in grey. It needs a Python with the klayout
module.
"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Layer, colour and stipple (0 solid, 5 hatched); GatPoly filler is hatched
# over the Activ squares so that both show where they overlap
LAYERS = [
    ((1, 0), "#606060", 0),
    ((5, 0), "#909090", 0),
    ((1, 22), "#30c050", 0),
    ((5, 22), "#e02020", 5),
]
PANEL = 600
GAP = 16


def panel(path, box, label):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(path, True)
    view.clear_layers()
    for (layer, datatype), color, stipple in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(color[1:], 16)
        node.dither_pattern = stipple
        node.width = 2
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(box)
    image = view.get_pixels_with_options(PANEL, PANEL)
    return image, label


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out")
    parser.add_argument("--gds", action="append", required=True, help="LABEL=FILE")
    parser.add_argument("--box", required=True, help="x1,y1,x2,y2 in um")
    args = parser.parse_args()
    x1, y1, x2, y2 = (float(value) for value in args.box.split(","))
    box = db.DBox(x1, y1, x2, y2)

    panels = []
    for item in args.gds:
        label, _, path = item.partition("=")
        if not path:
            parser.error(f"--gds {item} is not LABEL=FILE")
        panels.append(panel(path, box, label))

    sheet = lay.PixelBuffer(PANEL * len(panels) + GAP * (len(panels) - 1), PANEL)
    sheet.fill(0xff404040)
    for index, (image, _) in enumerate(panels):
        for y in range(PANEL):
            for x in range(PANEL):
                sheet.set_pixel(index * (PANEL + GAP) + x, y, image.pixel(x, y))
    sheet.write_png(args.out)
    print(f"picture_fill: {args.out}, {len(panels)} panels of {box} um: "
          + ", ".join(label for _, label in panels))
    return 0


if __name__ == "__main__":
    sys.exit(main())
