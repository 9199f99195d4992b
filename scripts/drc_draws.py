import json
import math
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import numpy as np

USAGE = "usage: drc_draws.py DRAW_FOLDER..."

failures = 0


def fail(text):
    global failures
    print(f"FAIL {text}")
    failures += 1


# Grid from the die and the window count
# The sign-off report gives only the count, so the columns and rows are the factor pair of that
# count whose windows come nearest to square on the die.
def window_grid(die, total):
    left, bottom, right, top = die
    pairs = [(columns, total // columns) for columns in range(1, total + 1) if total % columns == 0]
    columns, rows = min(pairs, key=lambda pair: abs(math.log((right - left) / pair[0] * pair[1] / (top - bottom))))
    return np.linspace(left, right, columns + 1), np.linspace(bottom, top, rows + 1)


def read_die(path):
    if not path.is_file():
        raise ValueError(f"no layout {path}")
    units = None
    with path.open() as file:
        for line in file:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                try:
                    units = float(words[3])
                except (IndexError, ValueError):
                    raise ValueError(f"{path}: unreadable units: {line.strip()}")
            elif words[:1] == ["DIEAREA"]:
                try:
                    left, bottom, right, top = (float(word) / units for word in words[1:5])
                except (TypeError, ValueError):
                    raise ValueError(f"{path}: unreadable die area: {line.strip()}")
                if len(words) != 6 or right <= left or top <= bottom:
                    raise ValueError(f"{path}: unreadable die area: {line.strip()}")
                return left, bottom, right, top
    raise ValueError(f"{path}: no die area")


# Window of a cut
# A window's GDS holds every shape that reaches the window or its margin, plus one tap cell that
# may lie outside it. The window is the one of the grid that the most shapes reach, and it must
# be the only one and hold most of them.
def window_of(path, xs, ys, margin=1.0):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = np.array([(box.left, box.bottom, box.right, box.top)
                      for index in layout.layer_indexes()
                      for box in (shape.dbbox() for shape in top.shapes(index).each())])
    if len(boxes) == 0:
        raise ValueError(f"{path}: no shapes")
    first_column = np.searchsorted(xs[1:] + margin, boxes[:, 0])
    last_column = np.searchsorted(xs[:-1] - margin, boxes[:, 2], side="right") - 1
    first_row = np.searchsorted(ys[1:] + margin, boxes[:, 1])
    last_row = np.searchsorted(ys[:-1] - margin, boxes[:, 3], side="right") - 1
    reached = np.zeros((len(xs) + 1, len(ys) + 1))
    np.add.at(reached, (first_column, first_row), 1)
    np.add.at(reached, (last_column + 1, first_row), -1)
    np.add.at(reached, (first_column, last_row + 1), -1)
    np.add.at(reached, (last_column + 1, last_row + 1), 1)
    reached = reached.cumsum(0).cumsum(1)[:len(xs) - 1, :len(ys) - 1]
    best = np.unravel_index(reached.argmax(), reached.shape)
    if reached[best] <= 0.5 * len(boxes) or np.count_nonzero(reached == reached[best]) > 1:
        raise ValueError(f"{path}: no single window holds its shapes")
    return int(best[0]), int(best[1])


# Windows of a change's new wires
def changed_windows(path, xs, ys):
    if not path.is_file():
        raise ValueError(f"no changed wires {path}")
    windows = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if len(words) != 5:
                raise ValueError
            left, bottom, right, top = (float(word) for word in words[1:])
        except ValueError:
            raise ValueError(f"{path}:{number}: unreadable changed wire line: {line!r}")
        first_column = max(0, np.searchsorted(xs, left, side="right") - 1)
        last_column = min(len(xs) - 2, np.searchsorted(xs, right, side="right") - 1)
        first_row = max(0, np.searchsorted(ys, bottom, side="right") - 1)
        last_row = min(len(ys) - 2, np.searchsorted(ys, top, side="right") - 1)
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                windows.add((int(column), int(row)))
    if not windows:
        raise ValueError(f"{path}: no changed wire")
    return windows


# One draw
def read_draw(folder):
    if not folder.is_dir():
        raise ValueError(f"no draw folder {folder}")
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise ValueError(f"no report {report_path}")
    try:
        report = json.loads(report_path.read_text())
        check = report["checks"]["drc"]
        status = check["status"]
        figures = {name: int(check["figures"][name]["value"]) for name in ("drc_violations", "drc_stock_markers")}
        gds = [digest for name, digest in report["inputs"].items() if name.endswith(".gds")]
    except (ValueError, KeyError, TypeError) as error:
        raise ValueError(f"{report_path}: no drc check with its figures ({error!r})")
    draw = {"seed": folder.name, "status": status, "figures": figures, "gds": gds}
    if status != "pass":
        return draw
    notes = [re.fullmatch(r"the deck ran on (\d+) of the die's (\d+) windows; --seed draws others", note)
             for note in check.get("notes", [])]
    counts = [match for match in notes if match]
    if len(counts) != 1:
        raise ValueError(f"{report_path}: no note of the windows that the deck ran on")
    checked, total = (int(value) for value in counts[0].groups())

    # Markers
    markers_path = folder / "drc" / "violations.txt"
    if not markers_path.is_file():
        raise ValueError(f"no markers {markers_path}")
    boxes = []
    for number, line in enumerate(markers_path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if len(words) != 5:
                raise ValueError
            boxes.append([float(word) for word in words[1:]])
        except ValueError:
            raise ValueError(f"{markers_path}:{number}: unreadable marker line: {line!r}")
    markers = len(boxes)
    if markers != sum(figures.values()):
        raise ValueError(f"{markers_path}: {markers} markers, the report counts {sum(figures.values())}")

    # Windows
    xs, ys = window_grid(read_die(folder / "layout" / "final.def"), total)
    windows = []
    for number in range(checked):
        cut = folder / "drc" / f"window{number}.gds"
        log = folder / "drc" / f"window{number}.log"
        if not cut.is_file() or not log.is_file():
            raise ValueError(f"no window file {cut} or {log}")
        if "DECK FINISHED" not in log.read_text():
            raise ValueError(f"{log}: the deck did not finish")
        windows.append(window_of(cut, xs, ys))
    if (folder / "drc" / f"window{checked}.gds").exists():
        raise ValueError(f"{folder / 'drc'}: more window files than the {checked} in the report")
    if len(set(windows)) != checked:
        raise ValueError(f"{folder}: {checked - len(set(windows))} windows found twice")

    # Markers outside the windows found
    # The check keeps only markers that touch their window, so each must touch one found here.
    if markers:
        found = np.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
        found[tuple(np.array(sorted(windows)).T)] = True
        boxes = np.array(boxes)
        first_column = np.clip(np.searchsorted(xs[1:], boxes[:, 0]), 0, len(xs) - 2)
        last_column = np.clip(np.searchsorted(xs[:-1], boxes[:, 2], side="right") - 1, 0, len(xs) - 2)
        first_row = np.clip(np.searchsorted(ys[1:], boxes[:, 1]), 0, len(ys) - 2)
        last_row = np.clip(np.searchsorted(ys[:-1], boxes[:, 3], side="right") - 1, 0, len(ys) - 2)
        inside = (found[first_column, first_row] | found[last_column, first_row]
                  | found[first_column, last_row] | found[last_column, last_row])
        if not inside.all():
            raise ValueError(f"{markers_path}: {np.count_nonzero(~inside)} markers touch no window found in the cuts")
    draw.update(markers=markers, windows=set(windows), total=total, xs=xs, ys=ys)
    return draw


def main():
    if len(sys.argv) < 2:
        print(USAGE)
        sys.exit(2)
    draws = []
    for folder in map(Path, sys.argv[1:]):
        try:
            draw = read_draw(folder)
        except ValueError as error:
            fail(str(error))
            continue
        if draw["status"] != "pass":
            judged, stock = draw["figures"]["drc_violations"], draw["figures"]["drc_stock_markers"]
            fail(f"seed {draw['seed']}: drc {draw['status']}, {judged} markers judged, {stock} stock")
            continue
        draws.append(draw)
        print(f"seed {draw['seed']}: drc {draw['status']}, {draw['markers']} markers "
              f"({draw['figures']['drc_violations']} judged, {draw['figures']['drc_stock_markers']} stock), "
              f"{len(draw['windows'])} of {draw['total']} windows checked")
    if not draws:
        fail("no draw read whole")
        sys.exit(1)

    # Union
    first = draws[0]
    for draw in draws[1:]:
        if draw["gds"] != first["gds"] or draw["total"] != first["total"] or not np.allclose(draw["ys"], first["ys"]):
            fail(f"seed {draw['seed']}: another layout or window grid than seed {first['seed']}")
    columns, rows = len(first["xs"]) - 1, len(first["ys"]) - 1
    covered = set().union(*(draw["windows"] for draw in draws))
    print(f"union of {len(draws)} draws: {len(covered)} of {first['total']} windows ({100 * len(covered) / first['total']:.1f}%), "
          f"grid {columns} x {rows}")

    # Row bands
    print(f"{'row':>3s} {'y from':>7s} {'y to':>7s} {'covered':>7s} {'of':>3s} {'drawn':>5s}")
    shares = []
    for row in range(rows):
        reached = sum(1 for column in range(columns) if (column, row) in covered)
        picks = sum(1 for draw in draws for column, at in draw["windows"] if at == row)
        shares.append((reached, row))
        print(f"{row:3d} {first['ys'][row]:7.1f} {first['ys'][row + 1]:7.1f} {reached:7d} {columns:3d} {picks:5d}")
    least = sorted(shares)[:5]
    print("rows reached least: " + ", ".join(f"row {row} ({reached} of {columns})" for reached, row in least))

    # Changed wires
    # With CHANGED_WIRES naming a file of a metal-only change's new wires (layer and box in um a
    # line), the windows that hold them, and which of them each draw and the union reached.
    changed_path = os.environ.get("CHANGED_WIRES")
    if changed_path:
        try:
            changed = changed_windows(Path(changed_path), first["xs"], first["ys"])
        except ValueError as error:
            fail(str(error))
        else:
            print(f"windows with changed wires: {len(changed)}, reached by the union: {len(changed & covered)}")
            for draw in draws:
                print(f"seed {draw['seed']}: {len(changed & draw['windows'])} windows with changed wires "
                      f"{sorted(changed & draw['windows'])}")
            print(f"not reached: {sorted(changed - covered)}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
