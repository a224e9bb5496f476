import copy
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "gds_digest.py"

# Small layout, in um: shapes of the top cell and of a child cell placed twice
BASE = {
    "top": {
        (8, 0): [("box", (0.0, 0.0, 30.0, 1.0)),
                 ("polygon", ((0.0, 2.0), (4.0, 2.0), (4.0, 3.0), (1.0, 3.0), (1.0, 6.0), (0.0, 6.0)))],
        (30, 0): [("box", (2.0, 8.0, 12.0, 9.0)), ("box", (2.0, 10.0, 12.0, 11.0))],
        (8, 25): [("text", "VDD", 0.5, 0.5)],
    },
    "child": {
        (1, 22): [("box", (0.0, 0.0, 3.4, 3.4))],
        (5, 22): [("box", (-0.3, 1.0, 3.7, 2.4))],
        (30, 0): [("box", (0.0, 4.0, 3.4, 4.5))],
    },
    "instances": [(15.0, 2.0), (20.0, 2.0)],
}


def ordered(items, reverse: bool) -> list:
    items = list(items)
    return items[::-1] if reverse else items


def write_gds(path: Path, content: dict, reverse: bool = False) -> Path:
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    child = layout.create_cell("FILL_CELL")

    # Reversed, the layers get other indexes and the shapes another order in the file
    for cell, shapes in ((top, content["top"]), (child, content["child"])):
        for (layer, datatype), items in ordered(shapes.items(), reverse):
            target = cell.shapes(layout.layer(layer, datatype))
            for item in ordered(items, reverse):
                if item[0] == "box":
                    target.insert(db.DBox(*item[1]))
                elif item[0] == "polygon":
                    target.insert(db.DPolygon([db.DPoint(x, y) for x, y in item[1]]))
                else:
                    target.insert(db.DText(item[1], db.DTrans(db.DVector(item[2], item[3]))))
    for x, y in ordered(content["instances"], reverse):
        top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(db.DVector(x, y))))

    layout.write(str(path))
    return path


def digest(*args: str) -> subprocess.CompletedProcess:
    return subprocess.run([sys.executable, str(SCRIPT), "--threads", "2", *map(str, args)],
                          cwd=ROOT, capture_output=True, text=True, timeout=60)


def variant(change) -> dict:
    content = copy.deepcopy(BASE)
    change(content)
    return content


def move_metal3(content: dict) -> None:
    left, bottom, right, top = content["top"][(30, 0)][0][1]
    content["top"][(30, 0)][0] = ("box", (left + 0.005, bottom, right + 0.005, top))


def new_fill(content: dict) -> None:
    content["child"][(1, 22)] = [("box", (0.0, 0.0, 3.0, 3.0))]
    content["child"][(5, 22)] = [("box", (-0.8, 0.0, 4.2, 1.4))]


@pytest.fixture(scope="module")
def reference(tmp_path_factory):
    folder = tmp_path_factory.mktemp("digest")
    gds = write_gds(folder / "base.gds", BASE)
    table = folder / "base.tsv"
    result = digest("write", gds, table, "--title", "Test layout")
    assert result.returncode == 0, result.stdout + result.stderr
    return gds, table


# Write and check

def test_check_same_file(reference):
    gds, table = reference
    result = digest("check", gds, table)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS" in result.stdout


def test_digest_lists_layers(reference):
    _, table = reference
    lines = table.read_text().splitlines()
    assert lines[0] == "# Test layout"
    rows = {line.split("\t")[0]: line.split("\t")[1:] for line in lines if not line.startswith("#")}
    assert set(rows) == {"layer", "dbu", "top_cell", "1/22", "5/22", "8/0", "8/25", "30/0"}
    assert rows["30/0"][:2] == ["4", "0"]
    assert rows["8/25"][:2] == ["0", "1"]


def test_check_other_shape_order(reference, tmp_path):
    _, table = reference
    gds = write_gds(tmp_path / "reversed.gds", BASE, reverse=True)
    result = digest("check", gds, table)
    assert result.returncode == 0, result.stdout + result.stderr


# Changes that check must catch

def remove_polygon(content):
    del content["top"][(8, 0)][1]


def rename_label(content):
    content["top"][(8, 25)][0] = ("text", "VSS", 0.5, 0.5)


def add_layer(content):
    content["top"][(10, 0)] = [("box", (0.0, 12.0, 5.0, 13.0))]


@pytest.mark.parametrize("change, layer", [
    (move_metal3, "30/0"),
    (remove_polygon, "8/0"),
    (rename_label, "8/25"),
    (add_layer, "10/0"),
], ids=["moved", "removed", "label", "new_layer"])
def test_check_finds_change(reference, tmp_path, change, layer):
    _, table = reference
    gds = write_gds(tmp_path / "changed.gds", variant(change))
    result = digest("check", gds, table)
    assert result.returncode == 1, result.stdout + result.stderr
    differing = [line for line in result.stdout.splitlines() if " layer " in line]
    assert len(differing) == 1 and f"layer {layer}:" in differing[0], result.stdout


# Compare two layouts

def test_compare_fill_only(reference, tmp_path):
    gds, _ = reference
    new = write_gds(tmp_path / "new_fill.gds", variant(new_fill))
    result = digest("compare", gds, new, "--may-differ", "1/22,5/22", "--must-differ", "5/22")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 differ" in result.stdout


def new_fill_moved_metal3(content: dict) -> None:
    new_fill(content)
    move_metal3(content)


def test_compare_metal3_moved(reference, tmp_path):
    gds, _ = reference
    new = write_gds(tmp_path / "moved.gds", variant(new_fill_moved_metal3))
    result = digest("compare", gds, new, "--may-differ", "1/22,5/22")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "layer 30/0: DIFFERS" in result.stdout


def test_compare_must_differ_same(reference, tmp_path):
    gds, _ = reference

    def activ_only(content):
        content["child"][(1, 22)] = [("box", (0.0, 0.0, 3.0, 3.0))]

    new = write_gds(tmp_path / "activ.gds", variant(activ_only))
    result = digest("compare", gds, new, "--may-differ", "1/22,5/22", "--must-differ", "5/22")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "layer 5/22: SAME" in result.stdout


# Damaged digest file

@pytest.mark.parametrize("damage", [
    lambda fields: fields[:3],
    lambda fields: [fields[0], "many"] + fields[2:],
], ids=["short", "not_a_number"])
def test_check_damaged_digest(reference, tmp_path, damage):
    gds, table = reference
    lines = table.read_text().splitlines()
    number = next(index for index, line in enumerate(lines) if line.startswith("30/0\t"))
    lines[number] = "\t".join(damage(lines[number].split("\t")))
    damaged = tmp_path / "damaged.tsv"
    damaged.write_text("\n".join(lines) + "\n")
    result = digest("check", gds, damaged)
    assert result.returncode != 0
    assert "cannot read the line" in result.stderr
