#!/usr/bin/env python3
"""Cut a clip out of a merged chip layout, for trials of the density fill.

Reads the merged GDS (no fill) and the seal ring's GDS, places the seal ring
in the top cell as the fill script does, and writes the part of the top
cell's layout that lies in the box as a GDS of its own whose top cell has the
same name. The fill script then treats the clip as a die; it keeps its
filler 40 um in from the clip's edge, as from the die's.

Usage: fill_clip.py MERGED.gds SEAL.gds OUT.gds --box X1,Y1,X2,Y2  (um)

It needs a Python with the klayout module.
"""

from __future__ import annotations

import argparse
import sys

import klayout.db as db


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("merged")
    parser.add_argument("seal")
    parser.add_argument("out")
    parser.add_argument("--box", required=True, help="x1,y1,x2,y2 in um")
    args = parser.parse_args()
    try:
        x1, y1, x2, y2 = (float(value) for value in args.box.split(","))
    except ValueError:
        parser.error(f"--box {args.box} is not four numbers")
    if not (x2 > x1 and y2 > y1):
        parser.error(f"--box {args.box} is empty")

    layout = db.Layout()
    layout.read(args.merged)
    top = layout.top_cell()
    seal = db.Layout()
    seal.read(args.seal)
    cell = layout.create_cell(seal.top_cell().name)
    cell.copy_tree(seal.top_cell())
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))

    box = db.DBox(x1, y1, x2, y2).to_itype(layout.dbu)
    if not top.bbox().contains(box.p1) or not top.bbox().contains(box.p2):
        print(f"fill_clip: --box {args.box} is not inside the die {top.dbbox()}", file=sys.stderr)
        return 1
    clip_index = layout.clip(top.cell_index(), box)
    clip = layout.cell(clip_index)
    # The clip's own top cell, with the chip's name
    out = db.Layout()
    out.dbu = layout.dbu
    new_top = out.create_cell(top.name)
    new_top.copy_tree(clip)
    out.write(args.out)
    print(f"fill_clip: {args.out}: {new_top.dbbox()} from {args.merged}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
