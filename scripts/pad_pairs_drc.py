"""Runs the kit's two KLayout DRC decks on every pair of the chip's pad types.

The pad ring's gap rule rests on this probe. It builds one layout from the
kit's pad GDS (read where the kit installs it, nothing copied): for each
ordered pair of the pad cells that the chip uses, the two pads side by side
in one row, once abutting and once with one 1 um IO filler (sg13g2_Filler200)
between them, each pair 200 um from the next. It runs the kit's main deck
(ihp-sg13g2.drc) and maximal deck (sg13g2_maximal.drc) on it and reports,
for each pair, the rules broken where the two pads meet. "A | B" has A on
the left, that is B against A's right-hand side (A's x axis before
placement).

It fails if any pair with the filler between breaks a required rule (names
not ending in R), if no abutting pair breaks one (then the probe sees
nothing), or if a deck does not finish or its report can't be read. A marker
inside a single pad cell, the same for every placement, is listed apart.

Usage: $PYTHON_EXE scripts/pad_pairs_drc.py OUT_DIR [--threads N]
"""

import argparse
import collections
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

KIT = os.environ.get("PDK_ROOT", "/opt/pdk")
PAD_GDS = os.path.join(KIT, "ihp-sg13g2", "libs.ref", "sg13g2_io", "gds", "sg13g2_io.gds")
DECK_DIR = os.path.join(KIT, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
DECKS = {
    "main": os.path.join(DECK_DIR, "ihp-sg13g2.drc"),
    "maximal": os.path.join(DECK_DIR, "rule_decks", "sg13g2_maximal.drc"),
}
# The pad cells of the chip (rtl/padma_rrc.sv), 80 um wide
PADS = ["IOPadIOVdd", "IOPadIOVss", "IOPadVdd", "IOPadVss", "IOPadIn", "IOPadOut16mA", "IOPadOut4mA"]
PAD_WIDTH = 80.0
FILLER, FILLER_WIDTH = "Filler200", 1.0
SPACING = 200.0
ROW_PITCH = 400.0


def build(path):
    kit = db.Layout()
    kit.read(PAD_GDS)
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("pad_pairs")
    cells = {}

    def cell(name):
        if name not in cells:
            source = kit.cell("sg13g2_" + name)
            if source is None:
                sys.exit(f"pad pairs: the kit's pad GDS has no sg13g2_{name}")
            copy = layout.create_cell("sg13g2_" + name)
            copy.copy_tree(source)
            cells[name] = copy
        return cells[name]

    def place(name, x, y):
        top.insert(db.CellInstArray(cell(name).cell_index(), db.Trans(db.Point(round(x / kit.dbu), round(y / kit.dbu)))))

    joints = []  # (row, left, right, x of the joint)
    for row, gap in (("abutting", 0.0), ("filler", FILLER_WIDTH)):
        y = 0.0 if row == "abutting" else ROW_PITCH
        x = 0.0
        for left in PADS:
            for right in PADS:
                place(left, x, y)
                if gap:
                    place(FILLER, x + PAD_WIDTH, y)
                place(right, x + PAD_WIDTH + gap, y)
                joints.append((row, left, right, x + PAD_WIDTH + gap / 2, y))
                x += 2 * PAD_WIDTH + gap + SPACING
    layout.write(path)
    return joints


def run_decks(cut, out, threads):
    procs = {}
    for deck, script in DECKS.items():
        if not os.path.isfile(script):
            sys.exit(f"pad pairs: the kit's {deck} deck {script} is missing")
        report = os.path.join(out, f"{deck}.lyrdb")
        if os.path.exists(report):
            os.remove(report)
        stdout = open(os.path.join(out, f"{deck}.out"), "w")
        command = ["klayout", "-b", "-r", script, "-rd", f"input={cut}", "-rd", "topcell=pad_pairs",
                   "-rd", f"report={report}", "-rd", f"log={os.path.join(out, deck + '.log')}",
                   "-rd", f"threads={threads}", "-rd", "run_mode=deep"]
        procs[deck] = (subprocess.Popen(command, stdout=stdout, stderr=subprocess.STDOUT), report, stdout)
    reports = {}
    for deck, (proc, report, stdout) in procs.items():
        code = proc.wait()
        stdout.close()
        if code != 0 or "completed in" not in open(stdout.name).read() or not os.path.isfile(report):
            sys.exit(f"pad pairs: the {deck} deck did not finish (exit {code}); see {stdout.name}")
        reports[deck] = report
    return reports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    gds = os.path.join(out, "pad_pairs.gds")
    joints = build(gds)
    reports = run_decks(gds, out, args.threads)

    found = collections.defaultdict(collections.Counter)   # (row, left, right) -> rule counts
    inside = collections.Counter()
    for deck, path in reports.items():
        report = rdb.ReportDatabase()
        report.load(path)
        names = {cat.rdb_id(): cat.name() for cat in report.each_category()}
        for item in report.each_item():
            rule = names.get(item.category_id(), "?")
            owner = report.cell_by_id(item.cell_id()).name()
            if owner != "pad_pairs":
                inside[(deck, owner, rule)] += 1
                continue
            boxes = []
            for value in item.each_value():
                if value.is_box():
                    boxes.append(value.box())
                elif value.is_polygon():
                    boxes.append(value.polygon().bbox())
                elif value.is_edge_pair():
                    boxes.append(value.edge_pair().bbox())
                elif value.is_edge():
                    boxes.append(value.edge().bbox())
            if not boxes:
                sys.exit(f"pad pairs: a {rule} marker of the {deck} deck has no place")
            centre = boxes[0].center()
            nearest = min(joints, key=lambda j: abs(j[3] - centre.x) + abs(j[4] + 90.0 - centre.y))
            if abs(nearest[3] - centre.x) > PAD_WIDTH + FILLER_WIDTH:
                sys.exit(f"pad pairs: a {rule} marker at {centre} lies in no pair")
            found[nearest[:3]][f"{deck}:{rule}"] += 1

    failed = False
    lines = [f"pad pairs: {len(PADS)} pad types, {len(joints) // 2} ordered pairs, abutting and with "
             f"one {FILLER_WIDTH:g} um {FILLER} between"]
    for row in ("abutting", "filler"):
        broken = [(key, counts) for key, counts in sorted(found.items()) if key[0] == row]
        lines.append(f"{row}: {len(broken)} of {len(joints) // 2} pairs with markers")
        for (row_, left, right), counts in broken:
            required = [r for r in counts if not r.split(":")[1].split("_")[0].endswith("R")]
            rules = ", ".join(f"{r} {n}" for r, n in sorted(counts.items()))
            lines.append(f"  {left} | {right}: {rules}")
            if row == "filler" and required:
                failed = True
                lines.append(f"  FAIL: {left} | {right} breaks a required rule with the filler between")
    if not any(key[0] == "abutting" and any(not r.split(":")[1].split("_")[0].endswith("R") for r in counts)
               for key, counts in found.items()):
        failed = True
        lines.append("FAIL: no abutting pair breaks a required rule, so the probe sees nothing")
    for (deck, owner, rule), count in sorted(inside.items()):
        lines.append(f"inside {owner} ({deck} deck, every placement): {rule} {count}")
    lines.append("pad pairs: " + ("FAIL" if failed else "pass"))
    with open(os.path.join(out, "pad_pairs.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
