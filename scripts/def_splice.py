#!/usr/bin/env python3
"""Put the routed wires of the rerouted nets from a scratch DEF into the ECO's DEF."""

import argparse
import re
import sys

ENTRY_START = re.compile(r"^\s*-\s+(\S+)")


def net_entries(lines):
    """The NETS section's bounds and each entry's lines, by net name."""
    start = next(i for i, line in enumerate(lines) if re.match(r"^NETS\s+\d+\s*;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    order = []
    i = start + 1
    while i < end:
        match = ENTRY_START.match(lines[i])
        if not match:
            raise SystemExit(f"def_splice: line {i + 1} starts no net: {lines[i].strip()[:60]}")
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
        entries[match.group(1)] = lines[first:i + 1]
        order.append(match.group(1))
        i += 1
    return start, end, entries, order


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--nets", required=True, help="file of the rerouted nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    with open(args.nets) as file:
        nets = [line.strip() for line in file if line.strip()]
    with open(args.eco_def) as file:
        eco = file.read().split("\n")
    with open(args.routed_def) as file:
        routed = file.read().split("\n")

    start, end, eco_entries, order = net_entries(eco)
    _, _, routed_entries, _ = net_entries(routed)
    missing = [net for net in nets if net not in eco_entries or net not in routed_entries]
    if missing:
        raise SystemExit(f"def_splice: {len(missing)} nets missing, first {missing[0]}")

    spliced = set(nets)
    body = []
    for name in order:
        body.extend(routed_entries[name] if name in spliced else eco_entries[name])
    with open(args.out, "w") as file:
        file.write("\n".join(eco[:start + 1] + body + eco[end:]))
    print(f"def_splice: {len(nets)} nets spliced of {len(order)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
