#!/usr/bin/env python3
# ============================================================================
# drc_draws.py
# Verdicts, markers and window coverage of DRC draws
# ============================================================================
# Usage: drc_draws.py DRAW_DIR [DRAW_DIR ...]   (from the project's root)

import hashlib
import json
import math
import re
import sys
from pathlib import Path

import numpy as np

WINDOW_UM = 10.0
MARGIN_UM = 0.6
RAN_ON = re.compile(r"^the deck ran on (\d+) of the die's (\d+) windows; --seed draws others$")
WINDOW_FILE = re.compile(r"^window(\d+)\.gds$")
MARKER = re.compile(r"^\S+( [-+]?\d+(\.\d+)?(e[-+]?\d+)?){4}$")
PASSING = ("PASS", "PARTIAL")


def fail(message):
    print(f"drc_draws: FAIL {message}")
    sys.exit(1)


try:
    import klayout.db as kdb
except ImportError as error:
    fail(f"cannot import klayout.db ({error})")

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------


def figure(drc, name, path):
    value = drc.get("figures", {}).get(name, {}).get("value")
    if not isinstance(value, int) or value < 0:
        fail(f"{path} gives no count for {name}")
    return value


def read_draw(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"cannot read {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"unparsed {path}: {error}")

    drc = report.get("checks", {}).get("drc")
    if not isinstance(drc, dict):
        fail(f"{path} has no drc check")
    for key in ("verdict", "top"):
        if not isinstance(report.get(key), str):
            fail(f"{path} has no {key}")
    if not isinstance(drc.get("status"), str):
        fail(f"{path} gives no status for drc")

    counts = [RAN_ON.match(note) for note in drc.get("notes", [])]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        fail(f"{path} gives {len(counts)} window counts in its drc notes, expected one")
    checked, total = (int(number) for number in counts[0].groups())

    layouts = [(name, digest) for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")]
    if len(layouts) != 1:
        fail(f"{path} names {len(layouts)} GDS inputs, expected one")

    return {
        "folder": folder,
        "verdict": report["verdict"],
        "status": drc["status"],
        "seconds": drc.get("seconds"),
        "top": report["top"],
        "checked": checked,
        "total": total,
        "judged": figure(drc, "drc_violations", path),
        "stock": figure(drc, "drc_stock_markers", path),
        "layout": layouts[0],
    }


def read_markers(draw):
    path = draw["folder"] / "drc" / "violations.txt"
    if not path.is_file():
        fail(f"cannot read {path}")
    lines = path.read_text().splitlines()
    for line in lines:
        if not MARKER.match(line):
            fail(f"unparsed line in {path}: {line[:80]}")
    if len(lines) != draw["judged"] + draw["stock"]:
        fail(f"{path} holds {len(lines)} markers, the report {draw['judged'] + draw['stock']}")


def window_files(draw):
    folder = draw["folder"] / "drc"
    found = {}
    for path in folder.glob("window*.gds"):
        match = WINDOW_FILE.match(path.name)
        if not match:
            fail(f"unparsed window file name {path}")
        found[int(match.group(1))] = path
    if sorted(found) != list(range(draw["checked"])):
        fail(f"{folder} holds {len(found)} window cuts, the report {draw['checked']} windows")
    return [found[index] for index in range(draw["checked"])]

# ----------------------------------------------------------------------------
# Windows on the die
# ----------------------------------------------------------------------------


def die_grid(name, digest, top):
    path = Path(name)
    if not path.is_file():
        fail(f"cannot read the drawn layout {path}")
    hasher = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    if hasher.hexdigest() != digest:
        fail(f"{path} has changed since the draws")
    layout = kdb.Layout()
    layout.read(str(path))
    cell = layout.cell(top)
    if cell is None:
        fail(f"{path} has no cell {top}")
    outline = cell.dbbox()
    columns, lines = (math.ceil(size / WINDOW_UM) for size in (outline.width(), outline.height()))
    xs = np.linspace(outline.left, outline.right, columns + 1)
    ys = np.linspace(outline.bottom, outline.top, lines + 1)
    squares = [(column, line) for column in range(columns) for line in range(lines)]
    zones = np.array([(xs[i] - MARGIN_UM, ys[j] - MARGIN_UM, xs[i + 1] + MARGIN_UM, ys[j + 1] + MARGIN_UM)
                      for i, j in squares])
    return squares, zones


# A cut holds, whole, every shape that touches its window and margin, and
# the shapes of the tap cell nearest to it. The window is taken as the one
# square whose zone every shape but a few touches. The fit must be clear
# (the next square leaves out ten times as many), or the window is unparsed.
def locate(path, squares, zones):
    layout = kdb.Layout()
    layout.read(str(path))
    cells = list(layout.top_cells())
    if len(cells) != 1:
        fail(f"{path} has {len(cells)} top cells, expected one")
    boxes = []
    for layer in layout.layer_indexes():
        for shape in cells[0].each_shape(layer):
            box = shape.dbbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        fail(f"{path} holds no shape")
    shapes = np.array(boxes)

    outside = np.array([np.count_nonzero((shapes[:, 0] > right) | (shapes[:, 2] < left) |
                                         (shapes[:, 1] > top) | (shapes[:, 3] < bottom))
                        for left, bottom, right, top in zones])
    best, second = np.argsort(outside, kind="stable")[:2]
    if outside[second] <= 10 * max(outside[best], 1):
        fail(f"cannot place {path}: squares {squares[best]} and {squares[second]} leave out "
             f"{outside[best]} and {outside[second]} of {len(shapes)} shapes")
    return squares[best]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------


def main(argv):
    if len(argv) < 2:
        fail("usage: drc_draws.py DRAW_DIR [DRAW_DIR ...]")
    draws = [read_draw(Path(folder)) for folder in argv[1:]]

    for key in ("layout", "top", "total"):
        if len({str(draw[key]) for draw in draws}) != 1:
            fail(f"the draws differ in their {key}")
    squares, zones = die_grid(*draws[0]["layout"], draws[0]["top"])
    total = draws[0]["total"]
    if len(squares) != total:
        fail(f"the layout's outline makes {len(squares)} windows, the reports {total}")

    print(f"{'draw':<36} {'verdict':<8} {'drc':<5} {'windows':>11} {'markers':>8} {'stock':>7} {'seconds':>8}")
    covered = {}
    for draw in draws:
        read_markers(draw)
        located = {locate(path, squares, zones) for path in window_files(draw)}
        if len(located) != draw["checked"]:
            fail(f"{draw['folder']}: {draw['checked']} window cuts fall on {len(located)} squares")
        for square in located:
            covered[square] = covered.get(square, 0) + 1
        seconds = f"{draw['seconds']:.0f}" if isinstance(draw["seconds"], (int, float)) else "?"
        print(f"{str(draw['folder']):<36} {draw['verdict']:<8} {draw['status']:<5} "
              f"{draw['checked']:>4} of {total:<4} {draw['judged']:>8} {draw['stock']:>7} {seconds:>8}")

    shared = sum(1 for count in covered.values() if count > 1)
    print(f"union of {len(draws)} draws: {len(covered)} of {total} windows ({100.0 * len(covered) / total:.1f}%), "
          f"{shared} checked by more than one draw")

    failed = [draw for draw in draws if draw["verdict"] not in PASSING or draw["status"] != "pass" or draw["judged"]]
    for draw in failed:
        print(f"drc_draws: FAIL {draw['folder']}: verdict {draw['verdict']}, drc {draw['status']}, "
              f"{draw['judged']} judged markers")
    if failed:
        sys.exit(1)
    print(f"drc_draws: PASS {len(draws)} draws")


if __name__ == "__main__":
    main(sys.argv)
