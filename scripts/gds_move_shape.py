#!/usr/bin/env python3
"""Copy a GDS with one shape of the top cell moved, for trials of the GDS comparison.

Usage: gds_move_shape.py IN.gds OUT.gds --layer L/D --dx UM [--dy UM]

The shape moved is the top cell's first on the layer in the order the file
holds them. It needs a Python with the klayout module.
"""

from __future__ import annotations

import argparse
import sys

import klayout.db as db


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--layer", required=True)
    parser.add_argument("--dx", type=float, default=0.0)
    parser.add_argument("--dy", type=float, default=0.0)
    args = parser.parse_args()
    layer, _, datatype = args.layer.partition("/")
    layout = db.Layout()
    layout.read(args.gds_in)
    top = layout.top_cell()
    index = layout.find_layer(int(layer), int(datatype))
    shape = None
    if index is not None:
        shape = next(iter(top.shapes(index).each()), None)
    if shape is None:
        print(f"gds_move_shape: the top cell of {args.gds_in} has no shape on {args.layer}", file=sys.stderr)
        return 1
    before = str(shape)
    shape.transform(db.DTrans(args.dx, args.dy))
    layout.write(args.gds_out)
    print(f"gds_move_shape: {args.layer} {before} -> {shape}, written to {args.gds_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
