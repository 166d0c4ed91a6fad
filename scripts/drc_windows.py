#!/usr/bin/env python3
"""Windows checked by sampled ASAP7 DRC runs, read back from the cut GDS files that each run leaves."""

import argparse
import hashlib
import json
import math
import re
import sys
from collections import defaultdict
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db
import numpy as np

WINDOW_UM = 10.0
MARGIN_UM = 0.6
TOLERANCE_UM = 0.002
STRAY_UM = 2.0


class DrawError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, help="--out folders of signoff runs with --only drc")
    parser.add_argument("--gds", action="append", default=[], metavar="DESIGN=GDS",
                        help="layout that the runs of DESIGN read (default build/DESIGN/final/final.gds)")
    parser.add_argument("--def", dest="def_file", type=Path, help="top DEF, to split the top's windows by partition cover")
    parser.add_argument("--block-lef", type=Path, help="LEF of the block placed in the top")
    parser.add_argument("--csv", type=Path, help="write every window of every run to this file")
    parser.add_argument("-j", "--jobs", type=int, default=3)
    return parser.parse_args()


def outline(gds):
    if not gds.is_file():
        raise DrawError(f"{gds}: no such layout")
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        raise DrawError(f"{gds}: {error}") from None
    box = layout.top_cell().dbbox()
    return box.left, box.bottom, box.right, box.top


def grid(die):
    # the die is split into equal squares of at most 10 um, not into 10 um squares
    left, bottom, right, top = die
    columns = math.ceil((right - left) / WINDOW_UM)
    rows = math.ceil((top - bottom) / WINDOW_UM)
    return np.linspace(left, right, columns + 1), np.linspace(bottom, top, rows + 1)


def shape_boxes(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise DrawError(f"{path}: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DrawError(f"{path}: {len(tops)} top cells")
    boxes = []
    for index in layout.layer_indexes():
        for found in tops[0].begin_shapes_rec(index).each():
            box = found.shape().dbbox().transformed(found.dtrans())
            boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        raise DrawError(f"{path}: no shapes")
    return np.array(boxes)


def locate(path, xs, ys):
    # A cut holds every shape that touches its window grown by the margin, plus the tap cell
    # nearest to it, which can lie outside. The square must be the only best one, and what it
    # leaves out must fit in one cell.
    boxes = shape_boxes(path)
    reach = MARGIN_UM + TOLERANCE_UM
    across = (boxes[:, 0:1] <= xs[None, 1:] + reach) & (boxes[:, 2:3] >= xs[None, :-1] - reach)
    up = (boxes[:, 1:2] <= ys[None, 1:] + reach) & (boxes[:, 3:4] >= ys[None, :-1] - reach)
    score = across.T.astype(np.int64) @ up.astype(np.int64)
    ranked = np.argsort(score.ravel(), kind="stable")[::-1]
    column, row = np.unravel_index(ranked[0], score.shape)
    runner_up = score.ravel()[ranked[1]] if score.size > 1 else -1
    if score[column, row] == runner_up:
        raise DrawError(f"{path}: squares tie at {score[column, row]} of {len(boxes)} shapes")
    left_out = boxes[~(across[:, column] & up[:, row])]
    if len(left_out):
        spread = left_out[:, 2:].max(axis=0) - left_out[:, :2].min(axis=0)
        if spread.max() > STRAY_UM:
            raise DrawError(f"{path}: {len(left_out)} shapes lie off square ({column}, {row}) over "
                            f"{spread[0]:.3f} x {spread[1]:.3f} um, more than one tap cell")
    return int(column), int(row), len(boxes), len(left_out)


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise DrawError(f"{folder}: no report.json")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("drc")
    if not check or "status" not in check:
        raise DrawError(f"{path}: no drc check")
    return report, check


def sampled_counts(check):
    for note in check.get("notes", []):
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            return int(found.group(1)), int(found.group(2))
    return None


def markers(folder):
    path = folder / "drc" / "violations.txt"
    if not path.is_file():
        raise DrawError(f"{folder}: no drc/violations.txt")
    found = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            raise DrawError(f"{path}:{number}: unread line {line!r}")
        found.append((fields[0], *map(float, fields[1:])))
    return found


def read_draw(folder, layouts, pool):
    if not folder.is_dir():
        raise DrawError(f"{folder}: no such folder")
    report, check = read_report(folder)
    design = report.get("top")
    if design not in layouts:
        raise DrawError(f"{folder}: design {design!r} has no layout given")
    xs, ys, digest, gds = layouts[design]
    recorded = {Path(name).resolve(): value for name, value in report.get("inputs", {}).items()}
    if recorded.get(gds.resolve()) != digest:
        raise DrawError(f"{folder}: the run read another {gds} than the one given")
    total = (len(xs) - 1) * (len(ys) - 1)
    cuts = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
    if not cuts:
        raise DrawError(f"{folder}: no window*.gds")
    if [int(path.stem[6:]) for path in cuts] != list(range(len(cuts))):
        raise DrawError(f"{folder}: window files are not numbered 0 to {len(cuts) - 1}")

    counts = sampled_counts(check)
    expected = counts or (total, total)
    if expected != (len(cuts), total):
        raise DrawError(f"{folder}: {len(cuts)} cuts of {total} squares, the report says {expected[0]} of {expected[1]}")

    located = list(pool.map(locate, cuts, [xs] * len(cuts), [ys] * len(cuts)))
    squares = [(column, row) for column, row, _, _ in located]
    if len(set(squares)) != len(squares):
        raise DrawError(f"{folder}: two cuts fall on one square")

    # every counted marker touches a checked window
    found = markers(folder)
    if found:
        boxes = np.array([box for _, *box in found])
        near = np.zeros(len(boxes), bool)
        for column, row in squares:
            near |= ((boxes[:, 0] <= xs[column + 1] + TOLERANCE_UM) & (boxes[:, 2] >= xs[column] - TOLERANCE_UM) &
                     (boxes[:, 1] <= ys[row + 1] + TOLERANCE_UM) & (boxes[:, 3] >= ys[row] - TOLERANCE_UM))
        if not near.all():
            rule, *box = found[int(np.argmin(near))]
            raise DrawError(f"{folder}: {np.count_nonzero(~near)} markers touch no window found, first {rule} at {box}")

    return {
        "folder": folder, "design": design, "check": check, "report": report,
        "windows": [(path.name, *place) for path, place in zip(cuts, located)],
    }


def read_placements(def_file, lef):
    if not lef or not lef.is_file():
        raise DrawError("--def needs --block-lef with the block's SIZE")
    text = lef.read_text()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not macro or not size:
        raise DrawError(f"{lef}: no MACRO or SIZE")
    name, width, height = macro.group(1), float(size.group(1)), float(size.group(2))

    design, units, boxes = None, None, []
    placed = re.compile(r"^-\s+(\S+)\s+" + re.escape(name) + r"\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with def_file.open() as lines:
        for line in lines:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("END COMPONENTS"):
                break
            elif found := placed.match(line.strip()):
                x, y = int(found.group(2)) / units, int(found.group(3)) / units
                turned = found.group(4) in ("E", "W", "FE", "FW")
                wide, high = (height, width) if turned else (width, height)
                boxes.append((x, y, x + wide, y + high))
    if not design or not units or not boxes:
        raise DrawError(f"{def_file}: no DESIGN, UNITS or placement of {name}")
    return design, name, boxes


def cover(xs, ys, column, row, blocks):
    left, right, bottom, top = xs[column], xs[column + 1], ys[row], ys[row + 1]
    shared = sum(max(0.0, min(right, b[2]) - max(left, b[0])) * max(0.0, min(top, b[3]) - max(bottom, b[1]))
                 for b in blocks)
    area = (right - left) * (top - bottom)
    if shared <= area * 1e-9:
        return "clear"
    return "block" if shared >= area * (1 - 1e-9) else "partial"


def show_draw(draw, xs, ys, out):
    check, figures = draw["check"], draw["report"].get("figures", {})
    print(f"{draw['folder']}: {draw['design']} drc {check['status']} in {check.get('seconds', 0):.0f} s, "
          f"{figures.get('drc_violations')} markers judged, {figures.get('drc_stock_markers')} stock, "
          f"{len(draw['windows'])} windows")
    for item in check.get("items", []):
        if item.get("status") != "pass":
            print(f"  {item.get('status')} {item.get('name')}: {item.get('text')}")
    for name, column, row, shapes, left_out in draw["windows"]:
        box = (xs[column], ys[row], xs[column + 1], ys[row + 1])
        print(f"  {name:14} {column:2d} {row:2d}  ({box[0]:8.3f} {box[1]:8.3f}) ({box[2]:8.3f} {box[3]:8.3f})  "
              f"{shapes} shapes, {left_out} off the window")
        out.append((draw["design"], draw["folder"].name, name, column, row, *(f"{value:.3f}" for value in box)))


def main():
    args = parse_args()
    try:
        paths = dict(entry.split("=", 1) for entry in args.gds)
        designs = {read_report(folder)[0].get("top") for folder in args.folders}
        layouts = {}
        for design in sorted(designs):
            gds = Path(paths.get(design, f"build/{design}/final/final.gds"))
            layouts[design] = (*grid(outline(gds)), hashlib.sha256(gds.read_bytes()).hexdigest(), gds)
        with ProcessPoolExecutor(args.jobs) as pool:
            draws = [read_draw(folder, layouts, pool) for folder in args.folders]
        placed = read_placements(args.def_file, args.block_lef) if args.def_file else None
    except (DrawError, OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    rows = []
    for draw in draws:
        show_draw(draw, *layouts[draw["design"]][:2], rows)
        print()

    for design, (xs, ys, _, _) in sorted(layouts.items()):
        runs = [draw for draw in draws if draw["design"] == design]
        union = {(column, row) for draw in runs for _, column, row, _, _ in draw["windows"]}
        total = (len(xs) - 1) * (len(ys) - 1)
        print(f"{design}: {len(runs)} runs, {len(union)} of {total} windows checked ({100 * len(union) / total:.1f}%)")
        if placed and placed[0] == design:
            _, block, boxes = placed
            classes = defaultdict(set)
            for column in range(len(xs) - 1):
                for row in range(len(ys) - 1):
                    classes[cover(xs, ys, column, row, boxes)].add((column, row))
            for kind, label in (("block", f"wholly over a {block}"), ("partial", f"partly over a {block}"),
                                ("clear", f"clear of every {block}")):
                print(f"  {label}: {len(classes[kind] & union)} of {len(classes[kind])}")
            outside = classes["partial"] | classes["clear"]
            print(f"  band and channels, partly or wholly clear: {len(outside & union)} of {len(outside)} "
                  f"({100 * len(outside & union) / len(outside):.1f}%)")

    if args.csv:
        with args.csv.open("w") as out:
            out.write("design,run,file,column,row,x0,y0,x1,y1\n")
            out.writelines(",".join(map(str, row)) + "\n" for row in rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
