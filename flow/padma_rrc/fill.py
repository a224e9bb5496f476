#!/usr/bin/env python3
"""Density fill of the merged chip layout.

Adds Activ, GatPoly, Metal1 to Metal5 and TopMetal2 filler shapes, on the kit's filler
datatype, to the top cell of the merged GDS so that the layout meets the kit's
global and windowed density rules. The shapes are boxes on a grid fixed to
the die origin, kept out of the pad ring, the SRAMs and the die's edge, and
kept from drawn shapes by the filler spacing rules plus a margin. The die is
cut into tiles that worker processes fill side by side; since the grid is
global and each tile sees its neighbours' shapes up to a margin, the tiles
meet without a seam.

With --seal, the seal ring's GDS (a top cell the size of the die) is placed
in the chip's top cell first, and the fill stays inside it.

Usage: fill.py IN.gds OUT.gds [--seal SEAL.gds] [--threads N] [--report FILE]
               [--fine LAYERS] [--gatpoly pairs|crossing]
"""

from __future__ import annotations

import argparse
import math
import multiprocessing
import sys
import time

import klayout.db as db

# Kit layers (layer, datatype)
ACTIV, ACTIV_MASK, GATPOLY, CONT = (1, 0), (1, 20), (5, 0), (6, 0)
NSD_BLOCK, PSD, SALBLOCK, TRANS = (7, 21), (14, 0), (28, 0), (26, 0)
NWELL, NBULAY, PWELL_BLOCK = (31, 0), (32, 0), (46, 21)
NO_METAL_FILL = (160, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOP_METAL2 = 134
FILLER, NOFILL, SLIT, PIN = 22, 23, 24, 2

# Cells that the fill leaves alone: pads, pad ring fillers, corners, bond pads
# and the SRAMs, which carry their own density.
KEEP_CELLS = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_", "RM_IHPSG13_")
KEEP_CELL_MARGIN = 2.0     # um around such a cell
DIE_MARGIN = 40.0          # um from the die edge: the seal ring ends 36.4 um in

# Extra distance beyond each spacing rule, so that rounded sizing corners and
# off-grid shapes never bring a filler under the rule.
RULE_MARGIN = 0.08
# Metal fill keeps the rule's 0.42 um, plus RULE_MARGIN, from drawn metal of
# its own layer. Sign-off extraction runs on the routed database, which holds
# no fill, so the coupling of fill to wires is not in the timing figures.
METAL_KEEPOUT = 0.42
# Standard-cell rows start on multiples of this height from the die origin;
# the Metal1 rails run along the row edges.
ROW_HEIGHT = 3.78


def fill_specs() -> list[dict]:
    """Fill layers: filler layer, boxes (w, h, pitch x, pitch y) in passes, keep-outs."""
    specs = [
        {
            "name": "Activ",
            "layer": (1, FILLER),
            # 3.4 um squares, 1.6 um apart
            "passes": [(3.4, 3.4, 5.0, 5.0, 0.0, 0.0)],
            # AFil.c1 Activ 0.42; AFil.c Cont, GatPoly 1.1; AFil.e TRANS 1.0;
            # AFil.i PWell:block 1.5; AFil.j blocks inside PWell:block
            "keepout": [(ACTIV, 0.42), (ACTIV_MASK, 0.42), (CONT, 1.1), (GATPOLY, 1.1), (TRANS, 1.0),
                        (PWELL_BLOCK, 1.5), (NSD_BLOCK, 0.25), (SALBLOCK, 0.25), ((1, NOFILL), 0.0)],
            # AFil.d: 1.0 um from an NWell or nBuLay edge, inside or out
            "bands": [(NWELL, 1.0), (NBULAY, 1.0)],
        },
        {
            "name": "GatPoly",
            "layer": (5, FILLER),
            "passes": [GATPOLY_PATTERNS[GATPOLY_PATTERN]],
            # GFil.d Activ, GatPoly, Cont, pSD, nSD:block, SalBlock 1.1; TRANS 1.1
            "keepout": [(ACTIV, 1.1), (ACTIV_MASK, 1.1), (GATPOLY, 1.1), (CONT, 1.1), (PSD, 1.1),
                        (NSD_BLOCK, 1.1), (SALBLOCK, 1.1), (TRANS, 1.1), ((5, NOFILL), 0.0)],
            # GFil.e: 1.1 um from an NWell or nBuLay edge
            "bands": [(NWELL, 1.1), (NBULAY, 1.1)],
        },
    ]
    squares = (3.0, 3.0, 4.2, 4.2, 0.0, 0.0)          # 3 um squares, 1.2 um apart
    small = (2.0, 2.0, 3.2, 3.2, 0.0, 0.0)            # 2 um squares in what is left
    rows = (2.0, 2.0, 3.2, ROW_HEIGHT, 0.0, (ROW_HEIGHT - 2.0) / 2)  # centred between two rails
    upright = (1.0, 5.0, 1.44, 5.44, 0.0, 0.0)        # 1 x 5 um bars between vertical wires
    flat = (5.0, 1.0, 5.44, 1.44, 0.0, 0.0)           # 5 x 1 um bars between horizontal wires
    least = (1.0, 1.0, 1.44, 1.44, 0.0, 0.0)          # 1 um squares, the least filler width
    # Metal2 carries the least drawn metal in the core and is cut up by the
    # vias' landing pads: denser squares, then bars and the least squares.
    metal_passes = {
        "Metal1": [squares, small, rows],
        "Metal2": [(3.4, 3.4, 4.2, 4.2, 0.0, 0.0), upright, least],
        "Metal3": [squares, small, flat],
        "Metal4": [squares, small, upright],
        "Metal5": [squares, small, flat],
    }
    # Fine fill: the least squares again on three shifted grids, for the
    # holes between routed wires that the first grid misses
    if FINE_LAYERS:
        shifted = [(1.0, 1.0, 1.44, 1.44, x, y) for x, y in ((0.72, 0.0), (0.0, 0.72), (0.72, 0.72))]
        for name in FINE_LAYERS:
            passes = metal_passes[name]
            metal_passes[name] = passes + ([] if least in passes else [least]) + shifted
    for name, layer in METALS.items():
        passes = metal_passes[name]
        specs.append({
            "name": name,
            "layer": (layer, FILLER),
            "passes": passes,
            # Between the passes' shapes; 0.42 um is the filler spacing rule
            "spacing": 0.44,
            # MFil.c 0.42 um to the layer's own drawn and pin shapes; TRANS
            # 1.0; the layer's no-fill and slits
            "keepout": [((layer, 0), METAL_KEEPOUT), ((layer, PIN), METAL_KEEPOUT), (TRANS, 1.0),
                        ((layer, NOFILL), 0.0), ((layer, SLIT), 0.42), (NO_METAL_FILL, 0.0)],
            "bands": [],
        })
    specs.append({
        "name": "TopMetal2",
        "layer": (TOP_METAL2, FILLER),
        # 5 x 10 um plates, 3 um apart (TM2Fil.a, TM2Fil.b)
        "passes": [(5.0, 10.0, 8.0, 13.0, 0.0, 0.0)],
        # TM2Fil.c 3.0 um to drawn TopMetal2; TRANS 4.9
        "keepout": [((TOP_METAL2, 0), 3.0), ((TOP_METAL2, PIN), 3.0), (TRANS, 4.9),
                    ((TOP_METAL2, NOFILL), 0.0), ((TOP_METAL2, SLIT), 3.0)],
        "bands": [],
    })
    return specs


# GatPoly filler bars (w, h, pitch x, pitch y, offset x, offset y) against
# the Activ filler's 3.4 um squares on their 5 um grid, which both patterns
# keep.
GATPOLY_PATTERNS = {
    # Releases 1.0 to 2.1: 5.0 x 1.4 um bars on a 10 x 2.5 um grid, two bars
    # on each row of squares. The bar that starts on a square's lower edge
    # shares that edge with it and breaks the end-cap rule (GFil.j); these
    # releases' GDS keep it so that they rebuild as released.
    "pairs": (5.0, 1.4, 10.0, 2.5, -0.8, 0.0),
    # Release 2.2: one 4.0 x 1.4 um bar on the Activ grid's every place,
    # across the middle of its square. It reaches 0.3 um beyond both side
    # edges (GFil.j end cap 0.18), its long edges lie 1.0 um inside the
    # square's, and bars stand 1.0 um apart along a row (GFil.c 0.8) and
    # 3.6 um between rows. A bar whose square was kept out stands 1.3 um from
    # the squares beside it and 2.6 um from those above and below, so it
    # touches no square.
    "crossing": (4.0, 1.4, 5.0, 5.0, -0.3, 1.0),
}

TILE = 200.0               # um
TILE_MARGIN = 20.0         # um of neighbouring layout that each tile reads

# Set in the parent before the workers fork
LAYOUT: db.Layout | None = None
FINE_LAYERS: tuple[str, ...] = ()
GATPOLY_PATTERN = "pairs"
ZONE: db.Region | None = None


def um(layout: db.Layout, value: float) -> int:
    return int(round(value / layout.dbu))


def shapes_near(layout: db.Layout, key: tuple[int, int], box: db.Box) -> db.Region:
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec_touching(index, box))


def grid_boxes(layout: db.Layout, area: db.Box, grid: tuple[float, ...]) -> list[db.Box]:
    """Boxes (w, h, pitch x, pitch y, offset x, offset y) of a grid fixed to
    the die origin whose lower-left corner lies in area."""
    w, h, px, py, ox, oy = (um(layout, v) for v in grid)
    boxes = []
    for j in range(math.ceil((area.bottom - oy) / py), math.floor((area.top - 1 - oy) / py) + 1):
        for i in range(math.ceil((area.left - ox) / px), math.floor((area.right - 1 - ox) / px) + 1):
            x, y = ox + i * px, oy + j * py
            boxes.append(db.Box(x, y, x + w, y + h))
    return boxes


def fill_tile(task: tuple[int, tuple[int, int, int, int]]) -> tuple[int, list[tuple[int, int, int, int]]]:
    spec_index, coords = task
    layout = LAYOUT
    spec = fill_specs()[spec_index]
    tile = db.Box(*coords)
    near = tile.enlarged(um(layout, TILE_MARGIN), um(layout, TILE_MARGIN))

    area = ZONE & db.Region(near)
    for key, distance in spec["keepout"]:
        shapes = shapes_near(layout, key, near)
        if shapes.is_empty():
            continue
        grow = um(layout, distance + RULE_MARGIN) if distance > 0 else 0
        area -= shapes.sized(grow) if grow else shapes
    for key, distance in spec["bands"]:
        shapes = shapes_near(layout, key, near)
        if shapes.is_empty():
            continue
        grow = um(layout, distance + RULE_MARGIN)
        area -= shapes.sized(grow) - shapes.sized(-grow)
    area.merge()

    placed = []
    kept_near = db.Region()
    for number, grid in enumerate(spec["passes"]):
        space = area
        if number > 0:
            grow = um(layout, spec["spacing"])
            space = area - kept_near.sized(grow)
        candidates = db.Region(grid_boxes(layout, near, grid))
        kept = candidates.inside(space)
        kept_near += kept
        for polygon in kept.each():
            box = polygon.bbox()
            if tile.contains(box.p1):
                placed.append((box.left, box.bottom, box.right, box.top))
    return spec_index, placed


def fill_zone(layout: db.Layout) -> db.Region:
    top = layout.top_cell()
    die = top.bbox()
    zone = db.Region(die.enlarged(-um(layout, DIE_MARGIN), -um(layout, DIE_MARGIN)))
    margin = um(layout, KEEP_CELL_MARGIN)
    kept = db.Region()
    for inst in top.each_inst():
        if inst.cell.name.startswith(KEEP_CELLS):
            kept.insert(inst.bbox().enlarged(margin, margin))
    return zone - kept


def place_seal(layout: db.Layout, path: str) -> None:
    """Read the seal ring's layout into this one and place its top cell at the origin."""
    top = layout.top_cell()
    seal = db.Layout()
    seal.read(path)
    if seal.top_cell().bbox() != top.bbox():
        raise SystemExit(f"fill: seal ring {seal.top_cell().dbbox()} does not match the die {top.dbbox()}")
    cell = layout.create_cell(seal.top_cell().name)
    cell.copy_tree(seal.top_cell())
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))


def density(layout: db.Layout, region: db.Region, window: float) -> tuple[float, float, float]:
    """Global density and the least and greatest over windows at half-window steps."""
    die = layout.top_cell().bbox()
    total = region.area() / die.area()
    size = um(layout, window)
    step = size // 2
    values = []
    y = die.bottom
    while y + size <= die.top:
        x = die.left
        while x + size <= die.right:
            box = db.Box(x, y, x + size, y + size)
            values.append(region.area(box) / box.area())
            x += step
        y += step
    # A clip smaller than a window is one window
    if not values:
        values.append(total)
    return total, min(values), max(values)


def main() -> int:
    global LAYOUT, ZONE, FINE_LAYERS, GATPOLY_PATTERN
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--seal", help="seal ring GDS to place in the top cell")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--report", help="density report file")
    parser.add_argument("--fine", default="", help="metal layers, comma-separated, that get the fine fill too")
    parser.add_argument("--gatpoly", choices=sorted(GATPOLY_PATTERNS), default="pairs",
                        help="GatPoly filler pattern: pairs (releases 1.0 to 2.1, the default) or crossing (release 2.2)")
    args = parser.parse_args()
    GATPOLY_PATTERN = args.gatpoly
    FINE_LAYERS = tuple(name for name in args.fine.split(",") if name)
    unknown = [name for name in FINE_LAYERS if name not in METALS]
    if unknown:
        parser.error(f"--fine names no metal layer: {', '.join(unknown)}")

    start = time.time()
    LAYOUT = db.Layout()
    LAYOUT.read(args.gds_in)
    top = LAYOUT.top_cell()
    if args.seal:
        place_seal(LAYOUT, args.seal)
    ZONE = fill_zone(LAYOUT)
    specs = fill_specs()
    for spec in specs:
        if LAYOUT.find_layer(*spec["layer"]) is not None:
            print(f"fill: {spec['name']} filler already present in {args.gds_in}", file=sys.stderr)
            return 1
    print(f"fill: read {args.gds_in} in {time.time() - start:.0f} s", flush=True)

    die = top.bbox()
    size = um(LAYOUT, TILE)
    tasks = []
    for index in range(len(specs)):
        for y in range(die.bottom, die.top, size):
            for x in range(die.left, die.right, size):
                tasks.append((index, (x, y, min(x + size, die.right), min(y + size, die.top))))

    counts = [0] * len(specs)
    targets = [LAYOUT.layer(*spec["layer"]) for spec in specs]
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        for index, boxes in pool.imap_unordered(fill_tile, tasks, chunksize=4):
            shapes = top.shapes(targets[index])
            for box in boxes:
                shapes.insert(db.Box(*box))
            counts[index] += len(boxes)
    print(f"fill: {len(tasks)} tiles in {time.time() - start:.0f} s", flush=True)

    columns = ["drawn glob %", "drawn min %", "drawn max %", "filled glob %", "filled min %", "filled max %"]
    lines = ["# drawn: before fill, seal ring included; min and max: over 800 um windows at 400 um steps",
             f"{'layer':9s} {'fillers':>9s}   " + "   ".join(f"{column:>13s}" for column in columns)]
    groups = {"Activ": [(1, 0), (1, 20)], "GatPoly": [(5, 0)]}
    for name, layer in METALS.items():
        groups[name] = [(layer, 0)]
    groups["TopMetal2"] = [(TOP_METAL2, 0)]
    for spec, count in zip(specs, counts):
        figures = []
        for keys in (groups[spec["name"]], groups[spec["name"]] + [spec["layer"]]):
            region = db.Region()
            for key in keys:
                index = LAYOUT.find_layer(*key)
                if index is not None:
                    region += db.Region(top.begin_shapes_rec(index))
            region.merge()
            figures.extend(100 * value for value in density(LAYOUT, region, 800.0))
        lines.append(f"{spec['name']:9s} {count:9d}   " + "   ".join(f"{value:13.2f}" for value in figures))
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.report:
        with open(args.report, "w", encoding="utf-8") as handle:
            handle.write(f"# Fill densities of {args.gds_out}, written by flow/padma_rrc/fill.py\n")
            handle.write(report)

    LAYOUT.write(args.gds_out)
    print(f"fill: wrote {args.gds_out} in {time.time() - start:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
