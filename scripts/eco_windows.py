#!/usr/bin/env python3
"""DRC windows that hold a cell added by the ECO or a wire that it routed, and the draws that checked them."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_splice import net_entries  # noqa: E402
from drc_windows import WINDOW_UM  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    lines = Path(path).read_text().split("\n")
    units = next(int(m.group(1)) for line in lines for m in [re.search(r"UNITS DISTANCE MICRONS (\d+)", line)] if m)
    die = next(line for line in lines if line.startswith("DIEAREA"))
    xs = [int(v) / units for v in re.findall(r"-?\d+", die)]
    components = {}
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = COMPONENT.match(line) if inside else None
        if match:
            components[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return lines, units, (min(xs[0::2]), min(xs[1::2]), max(xs[0::2]), max(xs[1::2])), components


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start-def", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--nets", required=True, type=Path, help="the ECO's list of rerouted nets")
    parser.add_argument("--csv", type=Path, action="append", default=[], help="window lists of drc_windows.py")
    parser.add_argument("--fill", default="FILLER", help="start of the fill cells' names, left out")
    args = parser.parse_args(argv)

    _, _, _, start = read_def(args.start_def)
    lines, units, die, final = read_def(args.def_file)
    left, bottom, right, top = die
    columns = math.ceil((right - left) / WINDOW_UM)
    rows = math.ceil((top - bottom) / WINDOW_UM)
    width = (right - left) / columns
    height = (top - bottom) / rows

    def window(x, y):
        return (min(columns - 1, int((x - left) / width)), min(rows - 1, int((y - bottom) / height)))

    changed = set()
    added = [name for name in final if name not in start and not name.startswith(args.fill) and "FILLER" not in name]
    for name in added:
        changed.add(window(final[name][1], final[name][2]))
    _, _, entries, _ = net_entries(lines)
    nets = [line.strip() for line in args.nets.read_text().split("\n") if line.strip()]
    for name in nets:
        if name not in entries:
            raise SystemExit(f"eco_windows: net {name} not in {args.def_file}")
        x = y = None
        for point in POINT.findall(" ".join(entries[name])):
            x = x if point[0] == "*" else int(point[0]) / units
            y = y if point[1] == "*" else int(point[1]) / units
            if x is not None and y is not None:
                changed.add(window(x, y))

    checked = {}
    for path in args.csv:
        with path.open() as file:
            for row in csv.DictReader(file):
                checked.setdefault((int(row["column"]), int(row["row"])), set()).add(row["run"])
    covered = sorted(w for w in changed if w in checked)
    print(f"eco windows: {len(added)} cells added, {len(nets)} nets rerouted or new, "
          f"{len(changed)} windows of {columns} x {rows} hold them")
    print(f"eco windows: {len(covered)} of {len(changed)} checked by {len({r for w in covered for r in checked[w]})} draws")
    for column, row in sorted(changed, key=lambda w: (w[1], w[0])):
        runs = ",".join(sorted(checked.get((column, row), []))) or "-"
        print(f"window {column:3d} {row:3d}  x {left + column * width:8.3f} y {bottom + row * height:8.3f}  {runs}")
    return 0 if len(covered) == len(changed) else 1


if __name__ == "__main__":
    sys.exit(main())
