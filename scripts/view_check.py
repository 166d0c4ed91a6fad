#!/usr/bin/env python3
"""Port timing of the Liberty views against the final netlists, mode by mode."""

import argparse
import math
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

LEVELS = {
    "levanzo_mvm": [
        ("matrix stream", ["stream_*"]),
        ("slopes", ["slope_*"]),
        ("applied commands", ["applied_*"]),
        ("commands", ["cmd_*"]),
        ("AXI4-Lite", ["s_axi_*"]),
        ("TAP", ["tms", "tdi", "tdo"]),
        ("scan", ["scan_in*", "scan_out*"]),
        ("resets", ["core_rst_n", "axi_rst_n", "trst_n"]),
    ],
    "mvm_partition": [
        ("control", ["ctl_*"]),
        ("stream slice", ["mat_*"]),
        ("vectors", ["vec_*"]),
        ("partial sums", ["psum_*"]),
        ("BIST", ["bist_*"]),
        ("scan", ["scan_in*", "scan_out*"]),
    ],
}
MODES = ["func", "shift", "bist"]

# Differences that are understood, with the range (view minus netlist, ps) in which each
# figure of the row must lie. A row outside its range fails like any other.
KNOWN = [
    # set_max_delay -ignore_clock_latency on the static scan ends and the resets: the view's
    # arcs hold the insertion delay of the registers' clock, which the exception leaves out
    ("levanzo_mvm", ("func", "bist"), "scan", "input", "setup", 0.0, 600.0, "clock insertion delay"),
    ("levanzo_mvm", ("func", "bist"), "scan", "output", "setup", -700.0, 0.0, "clock insertion delay"),
    ("levanzo_mvm", ("func", "shift", "bist"), "resets", "input", "setup", -1.0, 600.0, "clock insertion delay"),
    # The AXI inputs' arcs come out up to 8.3 ps tighter than the netlist: the flow's timer
    # times inputs of a gate that carry one signal as switching together, and does so in the
    # view but not in the netlist there. With inputs one at a time in both, the views equal the
    # netlist on s_axi_wstrb and s_axi_wvalid to 0.01 ps (bist SS, shift SS, bist TT).
    ("levanzo_mvm", ("func", "shift", "bist"), "AXI4-Lite", "input", "setup", -10.0, 0.0, "joint inputs in the view"),
    ("levanzo_mvm", ("func", "shift", "bist"), "AXI4-Lite", "input", "hold", -5.0, 0.0, "joint inputs in the view"),
    # The view writer does not follow a full adder's CON to SN arc (from one output to the
    # other), so stream_valid and cmd_ready, whose worst paths pass through one, come out up
    # to 6.9 ps looser in the view. With every FAx1 CON to SN arc disabled, the netlist equals
    # the func view at SS on both ports to 0.01 ps.
    ("levanzo_mvm", ("func", "shift", "bist"), "matrix stream", "input", "setup", -1.0, 8.0, "full adder CON to SN arc left out of the view"),
    ("levanzo_mvm", ("func", "shift", "bist"), "commands", "input", "setup", -1.0, 4.0, "full adder CON to SN arc left out of the view"),
    ("levanzo_mvm", ("func", "shift", "bist"), "commands", "input", "hold", -1.0, 5.0, "full adder CON to SN arc left out of the view"),
]

CORNERS = ["slow", "typical", "fast"]
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
CHECKS = ["setup", "hold"]
COLUMNS = ["port", "direction", "setup_rise", "setup_fall", "hold_rise", "hold_fall"]


class CheckError(Exception):
    pass


def wrapper(lib_path, design, out_path):
    """A netlist with the view as its only cell, every pin on a port of its name."""
    text = Path(lib_path).read_text()
    if not re.search(r'^\s*cell\s*\(\s*"?%s"?\s*\)' % re.escape(design), text, re.M):
        raise CheckError(f"{lib_path}: no cell {design}")
    pins = {}
    name = None
    for line in text.splitlines():
        found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            name = found.group(1)
            continue
        found = re.match(r'\s*direction\s*:\s*(\w+)\s*;', line)
        if found and name is not None:
            pins[name] = found.group(1)
            name = None
    if not pins:
        raise CheckError(f"{lib_path}: no pins")

    buses = {}
    singles = []
    for pin, direction in pins.items():
        if direction not in ("input", "output"):
            raise CheckError(f"{lib_path}: pin {pin} is {direction}")
        found = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if found:
            buses.setdefault(found.group(1), [direction, set()])[1].add(int(found.group(2)))
        else:
            singles.append((pin, direction))

    names = [pin for pin, _ in singles] + list(buses)
    lines = [f"module {design}_view ({', '.join(names)});"]
    for pin, direction in singles:
        lines.append(f"  {direction} {pin};")
    for bus, (direction, bits) in buses.items():
        if bits != set(range(max(bits) + 1)):
            raise CheckError(f"{lib_path}: bus {bus} has gaps")
        lines.append(f"  {direction} [{max(bits)}:0] {bus};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {design} view (\n    {connections});")
    lines.append("endmodule")
    Path(out_path).write_text("\n".join(lines) + "\n")


def read_slacks(path):
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise CheckError(f"{path}: no header")
    ports = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        # supply ports carry no timing and the views have none
        if len(fields) == len(COLUMNS) and fields[1] in ("power", "ground") and set(fields[2:]) == {"INF"}:
            continue
        if len(fields) != len(COLUMNS) or fields[1] not in ("input", "output"):
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        try:
            slacks = [math.inf if value == "INF" else float(value) for value in fields[2:]]
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot parse '{line}'") from None
        # (direction, setup rise and fall, hold rise and fall)
        ports[fields[0]] = (fields[1], slacks[0:2], slacks[2:4])
    if not ports:
        raise CheckError(f"{path}: no ports")
    return ports


def worst(values):
    return min(values) if values else math.inf


def compare(level, netlist, view):
    """Rows of (group, direction, check, netlist worst, view worst, difference, port, port difference)."""
    if set(netlist) != set(view):
        only = sorted(set(netlist) ^ set(view))
        raise CheckError(f"{level}: ports differ between netlist and view: {' '.join(only[:5])}")
    rows = []
    for group, patterns in LEVELS[level]:
        members = [port for port in netlist if any(fnmatch(port, pattern) for pattern in patterns)]
        if not members:
            raise CheckError(f"{level}: group {group} matches no port")
        for direction in ("input", "output"):
            ports = [port for port in members if netlist[port][0] == direction]
            if not ports:
                continue
            if all(math.isinf(min(netlist[port][1])) for port in ports):
                raise CheckError(f"{level}: no {direction} of group {group} has a setup check in the netlist")
            for index, check in enumerate(CHECKS, 1):
                ours = worst([min(netlist[port][index]) for port in ports])
                theirs = worst([min(view[port][index]) for port in ports])
                # the largest gap of any one port and edge, so that an arc off the group's worst path counts too
                gap, gap_port = 0.0, ""
                for port in ports:
                    for edge, a, b in zip(("rise", "fall"), netlist[port][index], view[port][index]):
                        if math.isinf(a) and math.isinf(b):
                            continue
                        step = math.inf if math.isinf(a) or math.isinf(b) else b - a
                        if not gap_port or abs(step) > abs(gap):
                            gap, gap_port = step, f"{port} {edge}"
                difference = theirs - ours if not (math.isinf(ours) and math.isinf(theirs)) else 0.0
                rows.append((group, direction, check, ours, theirs, difference, gap_port, gap))
    return rows


def number(value):
    return "unconstrained" if math.isinf(value) else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("wrapper")
    make.add_argument("--lib", required=True)
    make.add_argument("--design", required=True)
    make.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--dir", required=True, type=Path)
    check.add_argument("--tolerance", type=float, default=2.0)
    check.add_argument("--levels", nargs="+", default=list(LEVELS))
    check.add_argument("--out", required=True, type=Path)
    check.add_argument("--table", type=Path)
    args = parser.parse_args()

    try:
        if args.command == "wrapper":
            wrapper(args.lib, args.design, args.out)
            return 0

        report = []
        summary = {}
        over = []
        waived = []
        for level in args.levels:
            for mode in MODES:
                for corner in CORNERS:
                    folder = args.dir / level
                    rows = compare(level, read_slacks(folder / f"{mode}_{corner}_netlist.tsv"),
                                   read_slacks(folder / f"{mode}_{corner}_view.tsv"))
                    report.append(f"{level} {mode} {CORNER_NAMES[corner]}")
                    report.append(f"  {'group':18} {'dir':6} {'check':5} {'netlist':>13} {'view':>13} "
                                  f"{'diff':>8}  largest port difference")
                    for group, direction, check_name, ours, theirs, difference, port, gap in rows:
                        mark = " *" if abs(gap) > args.tolerance or abs(difference) > args.tolerance else ""
                        known = [entry for entry in KNOWN if entry[0] == level and mode in entry[1]
                                 and entry[2:5] == (group, direction, check_name)]
                        if mark and known and all(known[0][5] <= value <= known[0][6] for value in (gap, difference)):
                            mark = f" * known: {known[0][7]}"
                            waived.append(f"{level} {mode} {CORNER_NAMES[corner]} {group} {direction} {check_name}")
                        report.append(f"  {group:18} {direction:6} {check_name:5} {number(ours):>13} "
                                      f"{number(theirs):>13} {difference:8.1f}  {port or '-'} {number(gap) if port else ''}{mark}")
                        key = (level, mode, group)
                        summary[key] = max(summary.get(key, 0.0), abs(gap), abs(difference))
                        if mark == " *":
                            over.append(f"{level} {mode} {CORNER_NAMES[corner]} {group} {direction} {check_name}: "
                                        f"worst {number(ours)} against {number(theirs)} ps, "
                                        f"port {port} off by {number(gap)} ps")
                    report.append("")

        report.append(f"worst difference per level, mode and group over the corners (ps, * over {args.tolerance} ps)")
        for (level, mode, group), value in summary.items():
            mark = " *" if value > args.tolerance else ""
            report.append(f"  {level:14} {mode:6} {group:18} {number(value):>13}{mark}")
        report.append("")
        report.append(f"{len(waived)} rows over {args.tolerance} ps within the range of a known cause")
        if over:
            report.append(f"FAIL: {len(over)} figures differ by more than {args.tolerance} ps")
            report.extend(f"  {line}" for line in over)
        else:
            report.append(f"PASS: every figure within {args.tolerance} ps or within the range of its known cause")
        args.out.write_text("\n".join(report) + "\n")
        if args.table:
            table = [".. list-table::", "   :header-rows: 1", "", "   * - Level", "     - Group"]
            table += [f"     - {mode}" for mode in MODES]
            for level in args.levels:
                for group, _ in LEVELS[level]:
                    table += [f"   * - {level}", f"     - {group}"]
                    for mode in MODES:
                        value = summary[(level, mode, group)]
                        table.append(f"     - {value:.1f}{' (*)' if value > args.tolerance else ''}")
            args.table.write_text("\n".join(table) + "\n")
        print("\n".join(report[-len(over) - len(summary) - 4:]))
        return 1 if over else 0
    except CheckError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
