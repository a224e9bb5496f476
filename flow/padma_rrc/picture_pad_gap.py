"""Draws the pad ring around one supply pad gap from the final GDS.

The window shows the east edge where an IOVDD pad meets its IOVSS pad, with
the 1 um IO filler between them, their bond pads and the seal ring, in the
kit's layer colours, and marks the gap.

Usage: $PYTHON_EXE flow/padma_rrc/picture_pad_gap.py GDS LYP PNG
       [--window X1,Y1,X2,Y2] [--gap X1,Y1,X2,Y2]
"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lyp")
    parser.add_argument("png")
    parser.add_argument("--window", default="2480,1000,2800,1080")
    parser.add_argument("--gap", default="2486.5,1037.5,2666.5,1038.5",
                        help="box of the gap to outline, um")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--height", type=int, default=420)
    args = parser.parse_args()

    window = db.DBox(*[float(v) for v in args.window.split(",")])
    gap = db.DBox(*[float(v) for v in args.gap.split(",")])

    view = lay.LayoutView()
    index = view.load_layout(args.gds, True)
    view.max_hier()
    view.load_layer_props(args.lyp)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    # The gap must hold an IO filler and no pad
    fillers, pads = 0, 0
    probe = gap.enlarged(db.DVector(-0.01, 0))
    for inst in top.each_inst():
        box = inst.dbbox()
        name = inst.cell.name
        if not box.overlaps(probe):
            continue
        if name.startswith("sg13g2_Filler"):
            fillers += 1
        elif name.startswith("sg13g2_IOPad") and box.enlarged(db.DVector(-0.7, -0.7)).overlaps(probe):
            pads += 1
    print(f"pad gap picture: {fillers} IO fillers and {pads} pads in the gap {gap}")
    if fillers == 0 or pads:
        sys.exit("pad gap picture: the gap holds no filler or holds a pad")

    # The gap, outlined 2 um wider on each side so that it shows at this scale
    annotation = lay.Annotation()
    annotation.p1 = db.DPoint(gap.left, gap.bottom - 2.0)
    annotation.p2 = db.DPoint(gap.right, gap.top + 2.0)
    annotation.outline = lay.Annotation.OutlineBox
    annotation.style = lay.Annotation.StyleLine
    annotation.fmt = ""
    annotation.fmt_x = ""
    annotation.fmt_y = ""
    view.insert_annotation(annotation)

    view.zoom_box(window)
    view.save_image(args.png, args.width, args.height)
    print(f"pad gap picture: {args.png} of {window}")


if __name__ == "__main__":
    main()
