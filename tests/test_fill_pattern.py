import math
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow" / "padma_rrc"))

import fill  # noqa: E402

# Geometry is in integer nm, so that "on the edge" and "inside" compare exactly
def nm(value: float) -> int:
    return round(value * 1000)


# Filler deck values between Activ:filler and GatPoly:filler
END_CAP = nm(0.18)            # GFil.j
GATPOLY_MIN_WIDTH = nm(0.70)  # GFil.b
GATPOLY_MAX_WIDTH = nm(5.0)   # GFil.a
GATPOLY_SPACE = nm(0.80)      # GFil.c
ACTIV_MIN_WIDTH = nm(1.0)     # AFil.a1
ACTIV_MAX_WIDTH = nm(5.0)     # AFil.a
ACTIV_SPACE = nm(0.42)        # AFil.b

ACTIV_GRID = next(spec for spec in fill.fill_specs() if spec["name"] == "Activ")["passes"][0]

# Bars are taken from the window, squares from around it too, so that a bar
# at the window's edge still meets every square near it
WINDOW = (0, 0, nm(40.0), nm(40.0))
MARGIN = nm(10.0)


def grid(pattern: tuple[float, ...], area: tuple[int, int, int, int]) -> list[tuple[int, int, int, int]]:
    """Boxes of a grid fixed to the origin whose lower-left corner lies in area."""
    width, height, pitch_x, pitch_y, offset_x, offset_y = (nm(value) for value in pattern)
    left, bottom, right, top = area
    boxes = []
    first_x = offset_x + math.ceil((left - offset_x) / pitch_x) * pitch_x
    first_y = offset_y + math.ceil((bottom - offset_y) / pitch_y) * pitch_y
    for y in range(first_y, top, pitch_y):
        for x in range(first_x, right, pitch_x):
            boxes.append((x, y, x + width, y + height))
    return boxes


def enlarged(area: tuple[int, int, int, int], margin: int) -> tuple[int, int, int, int]:
    left, bottom, right, top = area
    return left - margin, bottom - margin, right + margin, top + margin


def where(box: tuple[int, int, int, int]) -> str:
    return "({:.3f}, {:.3f})-({:.3f}, {:.3f})".format(*(value / 1000 for value in box))


def space(first: tuple[int, int, int, int], second: tuple[int, int, int, int]) -> float:
    dx = max(0, second[0] - first[2], first[0] - second[2])
    dy = max(0, second[1] - first[3], first[1] - second[3])
    return (dx * dx + dy * dy) ** 0.5


def bar_on_square(bar: tuple[int, int, int, int], square: tuple[int, int, int, int]) -> list[tuple[str, str]]:
    """Violations between one GatPoly bar and one Activ square."""
    overlap_x = min(bar[2], square[2]) - max(bar[0], square[0])
    overlap_y = min(bar[3], square[3]) - max(bar[1], square[1])
    if overlap_x < 0 or overlap_y < 0:
        return []
    text = f"bar {where(bar)} on square {where(square)}"
    if overlap_x == 0 or overlap_y == 0:
        return [("clearance", f"{text}: touches without overlap")]

    violations = []

    # End cap beyond every square edge that the bar covers part of
    extensions = {
        "left": square[0] - bar[0] if bar[0] <= square[0] else None,
        "right": bar[2] - square[2] if bar[2] >= square[2] else None,
        "bottom": square[1] - bar[1] if bar[1] <= square[1] else None,
        "top": bar[3] - square[3] if bar[3] >= square[3] else None,
    }
    for edge, extension in extensions.items():
        if extension is not None and extension < END_CAP:
            violations.append(("end cap", f"{text}: {extension / 1000:.3f} um beyond the {edge} edge"))

    # Across the square, long edges inside it
    across_x = extensions["left"] is not None and extensions["right"] is not None
    across_y = extensions["bottom"] is not None and extensions["top"] is not None
    if not (across_x or across_y):
        violations.append(("crossing", f"{text}: does not cross the square"))
    if across_x and not square[1] < bar[1] < bar[3] < square[3]:
        violations.append(("long edge", f"{text}: long edges not strictly inside the square"))
    if across_y and not square[0] < bar[0] < bar[2] < square[2]:
        violations.append(("long edge", f"{text}: long edges not strictly inside the square"))
    return violations


def width_and_space(boxes, least: int, most: int, spacing: int, rules: tuple[str, str, str]) -> list[tuple[str, str]]:
    violations = []
    for box in boxes:
        width = min(box[2] - box[0], box[3] - box[1])
        if width < least:
            violations.append((rules[0], f"{where(box)}: width {width / 1000:.3f} um"))
        if width > most:
            violations.append((rules[1], f"{where(box)}: width {width / 1000:.3f} um"))
    for index, first in enumerate(boxes):
        for second in boxes[index + 1:]:
            if space(first, second) < spacing:
                violations.append((rules[2], f"{where(first)} and {where(second)}: {space(first, second) / 1000:.3f} um"))
    return violations


def filler_violations(pattern: tuple[float, ...]) -> list[tuple[str, str]]:
    """Violations of the filler deck by GatPoly bars of pattern against the Activ filler grid."""
    bars = grid(pattern, WINDOW)
    squares = grid(ACTIV_GRID, enlarged(WINDOW, MARGIN))
    violations = []
    for bar in bars:
        for square in squares:
            violations += bar_on_square(bar, square)
    violations += width_and_space(bars, GATPOLY_MIN_WIDTH, GATPOLY_MAX_WIDTH, GATPOLY_SPACE,
                                  ("GFil.b", "GFil.a", "GFil.c"))
    violations += width_and_space(grid(ACTIV_GRID, WINDOW), ACTIV_MIN_WIDTH, ACTIV_MAX_WIDTH, ACTIV_SPACE,
                                  ("AFil.a1", "AFil.a", "AFil.b"))
    return violations


def covered_area(boxes, cell: tuple[int, int, int, int]) -> int:
    """Area of the union of boxes inside cell, in nm2."""
    clipped = []
    for box in boxes:
        part = (max(box[0], cell[0]), max(box[1], cell[1]), min(box[2], cell[2]), min(box[3], cell[3]))
        if part[0] < part[2] and part[1] < part[3]:
            clipped.append(part)
    edges = sorted({x for part in clipped for x in (part[0], part[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((part[1], part[3]) for part in clipped if part[0] <= left and part[2] >= right)
        length, reach = 0, None
        for bottom, top in spans:
            if reach is None or bottom >= reach:
                length += top - bottom
                reach = top
            elif top > reach:
                length += top - reach
                reach = top
        area += (right - left) * length
    return area


def cell_coverage(pattern: tuple[float, ...]) -> list[float]:
    """Fraction of each Activ grid cell in the window that the bars cover."""
    bars = grid(pattern, enlarged(WINDOW, MARGIN))
    pitch_x, pitch_y = nm(ACTIV_GRID[2]), nm(ACTIV_GRID[3])
    fractions = []
    for y in range(WINDOW[1], WINDOW[3], pitch_y):
        for x in range(WINDOW[0], WINDOW[2], pitch_x):
            cell = (x, y, x + pitch_x, y + pitch_y)
            fractions.append(covered_area(bars, cell) / (pitch_x * pitch_y))
    return fractions


# Patterns against the deck

def test_patterns_present():
    assert set(fill.GATPOLY_PATTERNS) == {"pairs", "crossing"}
    assert ACTIV_GRID == (3.4, 3.4, 5.0, 5.0, 0.0, 0.0)


def test_crossing_meets_filler_rules():
    violations = filler_violations(fill.GATPOLY_PATTERNS["crossing"])
    assert violations == []


def test_pairs_breaks_end_cap():
    violations = filler_violations(fill.GATPOLY_PATTERNS["pairs"])
    rules = {rule for rule, _ in violations}
    assert "end cap" in rules, violations[:5]
    assert "bottom edge" in next(text for rule, text in violations if rule == "end cap")


# The check itself, on one 3.4 um square and hand-placed bars

SQUARE = (0, 0, nm(3.4), nm(3.4))


@pytest.mark.parametrize("bar, rules", [
    ((-0.3, 1.0, 3.7, 2.4), set()),
    ((1.0, -0.5, 2.4, 3.9), set()),
    ((4.0, 1.0, 8.0, 2.4), set()),
    ((3.4, 1.0, 7.4, 2.4), {"clearance"}),
    ((-0.1, 1.0, 3.7, 2.4), {"end cap"}),
    ((-0.3, 0.0, 3.7, 1.4), {"end cap", "long edge"}),
    ((-0.3, 2.5, 3.7, 3.9), {"long edge"}),
    ((1.0, 1.0, 5.0, 2.4), {"crossing"}),
], ids=["across_x", "across_y", "apart", "shared_edge", "short_cap", "on_lower_edge", "over_upper_edge", "ends_inside"])
def test_bar_on_square(bar, rules):
    found = {rule for rule, _ in bar_on_square(tuple(nm(value) for value in bar), SQUARE)}
    assert found == rules


# Bar coverage per Activ grid cell

@pytest.mark.parametrize("name, least, mean", [
    ("crossing", 0.224, 0.224),
    ("pairs", 0.0896, 0.28),
])
def test_cell_coverage(name, least, mean):
    fractions = cell_coverage(fill.GATPOLY_PATTERNS[name])
    assert len(fractions) == 64
    assert min(fractions) == pytest.approx(least)
    assert sum(fractions) / len(fractions) == pytest.approx(mean)


def test_crossing_coverage_floor():
    assert min(cell_coverage(fill.GATPOLY_PATTERNS["crossing"])) >= 0.20
