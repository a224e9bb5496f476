"""Runs the kit's two KLayout DRC decks on the pad ring cut out of a GDS.

Sign-off's drc takes the kit's pads as black boxes and counts no marker inside
one, so a fault where two pads meet is not seen there. This check cuts the
edge bands of the die (from the die edge to DEPTH um inside it) out of the
final GDS, keeps every cell that lies inside a band whole, and runs the kit's
main deck (ihp-sg13g2.drc) and its maximal deck (sg13g2_maximal.drc, with its
default switches: recommended, filler and latch-up rules on) on the cut.

A marker that comes within --cut-margin um of the cut's inner edge can come
from the cut itself (a wire or fill square cut in two), and that part of the
die is checked by sign-off's full-chip drc: such markers are listed and do not
fail the check. Markers of the kit's recommended rules (names ending in R,
such as Pad.fR) are listed with their count and places and do not fail the
check either: the kit states them as recommendations. Every other marker
fails the check, as does a deck that does not finish, a report that is not
written or can't be read, or a marker without a place.

The decks run in deep mode, which reports a marker inside a cell once, in
that cell, with one of its placements (a flat run of the ring took over six
times as long): a marker is counted once per cell and shown at that
placement, and every other placement of the same cell in the same
orientation and surroundings has it too.

--trial first moves each IOVdd pad across the gap to the pad on its own
right-hand side and takes out the fillers between, so that the pads abut as
they did before the flow's gap rule; the check must then fail on Cnt.b.

Usage: $PYTHON_EXE scripts/pad_ring_drc.py GDS DIE_UM DEPTH_UM OUT_DIR
       [--threads N] [--cut-margin UM] [--bands north,east,south,west]
       [--decks main,maximal] [--trial]
"""

import argparse
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

DECK_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
DECKS = {
    "main": os.path.join(DECK_DIR, "ihp-sg13g2.drc"),
    "maximal": os.path.join(DECK_DIR, "rule_decks", "sg13g2_maximal.drc"),
}


def abut_supply_pads(layout, top):
    """The trial's bad input: each IOVdd pad is moved across the gap to the
    pad on its own right-hand side (its x axis before placement), and the IO
    fillers of that gap are taken out, so that the two pads abut as they did
    before the gap rule. Returns the number of pads moved."""
    um = int(round(1.0 / layout.dbu))
    pads, fillers = [], []
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith("sg13g2_IOPad"):
            pads.append(inst)
        elif name.startswith("sg13g2_Filler"):
            fillers.append(inst)
    moved = 0
    for inst in [p for p in pads if p.cell.name == "sg13g2_IOPadIOVdd"]:
        trans = inst.trans
        step = trans * db.Point(um, 0) - trans * db.Point(0, 0)
        centre = inst.bbox().center()

        def along_across(point):
            offset = point - centre
            return ((offset.x * step.x + offset.y * step.y) / um,
                    (offset.x * step.y - offset.y * step.x) / um)

        nearest = None
        for other in pads:
            along, across = along_across(other.bbox().center())
            if along > 0 and abs(across) < um and (nearest is None or along < nearest):
                nearest = along
        if nearest is None:
            continue
        gap = int(round(nearest)) - 80 * um
        if gap <= 0 or gap % um:
            continue
        for filler in list(fillers):
            along, across = along_across(filler.bbox().center())
            if abs(across) < 100 * um and 40 * um < along < nearest - 40 * um:
                filler.delete()
                fillers.remove(filler)
        inst.transform(db.Trans(step * (gap // um)))
        moved += 1
    return moved


def cut_ring(gds, die, depth, out, bands_wanted, trial):
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"pad-ring drc: {gds} has {len(tops)} top cells, not one")
    top = tops[0]
    if trial:
        moved = abut_supply_pads(layout, top)
        if moved == 0:
            sys.exit("pad-ring drc: the trial found no IOVdd pad with a gap to move across")
        print(f"pad-ring drc: trial, {moved} IOVdd pads moved to abut their neighbours")
    to_dbu = db.CplxTrans(layout.dbu).inverted()
    bands = {name: to_dbu * box for name, box in band_boxes(die, depth).items()}
    ring = layout.create_cell("pad_ring_cut")
    for name in bands_wanted:
        clipped = layout.clip(top.cell_index(), bands[name])
        ring.insert(db.CellInstArray(clipped, db.Trans()))
    options = db.SaveLayoutOptions()
    options.select_cell(ring.cell_index())
    layout.write(out, options)
    print(f"pad-ring drc: cut the {', '.join(bands_wanted)} bands of {depth} um from {gds} ({top.name}) into {out}")


def marker_box(value):
    if value.is_box():
        return value.box()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    return None


BAND_NAMES = ("south", "north", "west", "east")


def band_boxes(die, depth):
    """The edge bands in um: the north and south ones take the corners."""
    return {
        "south": db.DBox(0, 0, die, depth),
        "north": db.DBox(0, die - depth, die, die),
        "west": db.DBox(0, depth, depth, die - depth),
        "east": db.DBox(die - depth, depth, die, die - depth),
    }


def cut_edges(die, depth, bands):
    """The edges of the cut that are not the die's outline, in nm."""
    to_nm = db.CplxTrans(0.001).inverted()
    region = db.Region()
    for name in bands:
        region.insert(to_nm * band_boxes(die, depth)[name])
    region.merge()
    outline = db.Region(to_nm * db.DBox(0, 0, die, die)).edges()
    return region.edges() - outline


def near_cut(box, edges, margin):
    """Whether a marker (um) comes within margin of the cut's own edges."""
    to_nm = db.CplxTrans(0.001).inverted()
    window = db.Region(to_nm * box.enlarged(db.DVector(margin, margin)))
    return not edges.interacting(window).is_empty()


def to_top(report, cell_id, depth=0):
    """The transformations from a report cell into the cut's top cell."""
    if depth > 50:
        raise RuntimeError("report cells nest more than 50 deep")
    cell = report.cell_by_id(cell_id)
    references = list(cell.each_reference())
    if not references:
        return [db.DCplxTrans()]
    result = []
    for reference in references:
        for upper in to_top(report, reference.parent_cell_id, depth + 1):
            result.append(upper * reference.trans)
    return result


def is_recommended(rule):
    """The kit names a recommended rule with a final R (Pad.fR_M2: Pad.fR)."""
    return rule.split("_")[0].endswith("R")


def read_markers(path, edges, margin):
    report = rdb.ReportDatabase()
    report.load(path)
    names = {cat.rdb_id(): cat.name() for cat in report.each_category()}
    counted, at_cut, noted, unplaced = {}, {}, {}, 0
    for item in report.each_item():
        rule = names.get(item.category_id(), "?")
        boxes = [marker_box(v) for v in item.each_value()]
        boxes = [b for b in boxes if b is not None]
        if not boxes:
            unplaced += 1
            counted.setdefault(rule, []).append(None)
            continue
        local = boxes[0]
        for other in boxes[1:]:
            local = local + other
        # A deep run reports a marker in the cell where it lies, with the
        # placements that the report names
        for trans in to_top(report, item.cell_id()):
            box = local.transformed(trans)
            if is_recommended(rule):
                noted.setdefault(rule, []).append(box)
            elif near_cut(box, edges, margin):
                at_cut.setdefault(rule, []).append(box)
            else:
                counted.setdefault(rule, []).append(box)
    return counted, at_cut, noted, unplaced


def place(box):
    if box is None:
        return "no place"
    return f"({box.center().x:.3f}, {box.center().y:.3f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("die", type=float)
    parser.add_argument("depth", type=float)
    parser.add_argument("out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cut-margin", type=float, default=2.0)
    parser.add_argument("--bands", default="north,east,south,west")
    parser.add_argument("--decks", default="main,maximal")
    parser.add_argument("--trial", action="store_true",
                        help="move each IOVdd pad to abut its neighbour first; the check must then fail")
    args = parser.parse_args()
    bands = args.bands.split(",")
    decks = args.decks.split(",")
    if not set(bands) <= set(BAND_NAMES) or not set(decks) <= set(DECKS):
        sys.exit(f"pad-ring drc: unknown band or deck in {args.bands} / {args.decks}")

    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    cut = os.path.join(args.out, "pad_ring_cut.gds")
    cut_ring(args.gds, args.die, args.depth, cut, bands, args.trial)

    procs = {}
    for deck in decks:
        script = DECKS[deck]
        if not os.path.isfile(script):
            sys.exit(f"pad-ring drc: the kit's {deck} deck {script} is missing")
        report = os.path.join(args.out, f"{deck}.lyrdb")
        log = os.path.join(args.out, f"{deck}.log")
        for stale in (report, log):
            if os.path.exists(stale):
                os.remove(stale)
        command = ["klayout", "-b", "-r", script, "-rd", f"input={cut}", "-rd", "topcell=pad_ring_cut",
                   "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={args.threads}",
                   "-rd", "run_mode=deep"]
        stdout = open(os.path.join(args.out, f"{deck}.out"), "w")
        procs[deck] = (subprocess.Popen(command, stdout=stdout, stderr=subprocess.STDOUT), report, stdout)

    edges = cut_edges(args.die, args.depth, bands)
    failed = False
    lines = []
    for deck, (proc, report, stdout) in procs.items():
        code = proc.wait()
        stdout.close()
        output = open(stdout.name).read()
        if code != 0 or "completed in" not in output:
            lines.append(f"{deck} deck: did not finish (exit {code}); see {stdout.name}")
            failed = True
            continue
        if not os.path.isfile(report):
            lines.append(f"{deck} deck: wrote no report {report}")
            failed = True
            continue
        counted, at_cut, noted, unplaced = read_markers(report, edges, args.cut_margin)
        total = sum(len(v) for v in counted.values())
        lines.append(f"{deck} deck: {total} markers counted, "
                     f"{sum(len(v) for v in at_cut.values())} at the cut, "
                     f"{sum(len(v) for v in noted.values())} of recommended rules")
        for rule, boxes in sorted(counted.items()):
            shown = ", ".join(place(b) for b in boxes[:6])
            lines.append(f"  FAIL {rule}: {len(boxes)} at {shown}{' ...' if len(boxes) > 6 else ''} um")
        for rule, boxes in sorted(at_cut.items()):
            lines.append(f"  at the cut {rule}: {len(boxes)}, first at {place(boxes[0])} um")
        for rule, boxes in sorted(noted.items()):
            shown = ", ".join(place(b) for b in boxes[:3])
            lines.append(f"  recommended {rule}: {len(boxes)}, at {shown}{' ...' if len(boxes) > 3 else ''} um")
        if total or unplaced:
            failed = True

    summary = os.path.join(args.out, "pad_ring_drc.rpt")
    with open(summary, "w") as handle:
        handle.write(f"pad-ring drc of {args.gds}{' (trial: IOVdd pads moved to abut)' if args.trial else ''}: "
                     f"{', '.join(bands)} bands of {args.depth} um, cut margin {args.cut_margin} um, "
                     f"decks {', '.join(decks)}\n")
        handle.write("\n".join(lines) + "\n")
        handle.write("pad-ring drc: " + ("FAIL" if failed else "pass") + "\n")
    print(open(summary).read(), end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
