#!/usr/bin/env python3
"""Count the gates in the fan-in of chosen registers of a mapped netlist.

The count stops at registers, clock gates and ports. A gate is exclusive
when every load that it reaches lies in that fan-in.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def read_netlist(path):
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
    cells = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.lstrip("\\").strip() for pin, net in PIN.findall(match.group(3))}
        cells[match.group(2).lstrip("\\").strip()] = (match.group(1), pins)
    return cells


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--registers", required=True, help="regular expression of the registers' names")
    args = parser.parse_args(argv)

    cells = read_netlist(args.netlist)
    driver = {}
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads.setdefault(net, []).append(name)

    def stops(name):
        cell = cells[name][0]
        return cell.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")) or name.startswith("u_part")

    chosen = [name for name in cells if re.search(args.registers, name) and stops(name)]
    if not chosen:
        raise SystemExit(f"eco_cone: no register matches {args.registers}")
    cone = set()
    work = [net for name in chosen for pin, net in cells[name][1].items() if pin == "D"]
    while work:
        net = work.pop()
        name = driver.get(net)
        if name is None or name in cone or stops(name):
            continue
        cone.add(name)
        work.extend(net for pin, net in cells[name][1].items() if pin not in OUTPUT_PINS)

    inside = cone | set(chosen)
    exclusive = {name for name in cone
                 if all(load in inside for pin, net in cells[name][1].items() if pin in OUTPUT_PINS
                        for load in loads.get(net, []))}
    changed = True
    while changed:
        changed = False
        for name in list(exclusive):
            for pin, net in cells[name][1].items():
                if pin in OUTPUT_PINS and any(load not in exclusive and load not in chosen for load in loads.get(net, [])):
                    exclusive.discard(name)
                    changed = True
    print(f"registers {len(chosen)}, fan-in gates {len(cone)}, of which only theirs {len(exclusive)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
