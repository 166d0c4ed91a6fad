#!/usr/bin/env python3
"""Scan chain lengths of a level from the stitch reports, and a netlist copy with one chain cut."""

import argparse
import re
import sys
from pathlib import Path

PART_CHAINS = 16
TOP_FIRST_CHAIN = 128
TOP_CHAINS = 160


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-report", type=Path, required=True)
    parser.add_argument("--top-report", type=Path, help="the top's report; chains below 128 are the partition's")
    parser.add_argument("--lengths", type=Path, required=True, help="output, one 'chain length' pair a line")
    parser.add_argument("--cut", type=int, help="chain whose first flop takes a constant scan input")
    parser.add_argument("--netlist", type=Path, help="netlist that holds the first flop of the cut chain")
    parser.add_argument("--cut-netlist", type=Path, help="output, the netlist with the chain cut")
    return parser.parse_args()


def read_report(path):
    chains = {}
    pattern = re.compile(r"^chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$")
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = pattern.match(line.strip())
        if not match:
            raise ValueError("{}: unparsed line '{}'".format(path, line))
        chains[int(match.group(1))] = {"clock": match.group(2), "length": int(match.group(3)),
                                       "first": match.group(4).replace("\\", ""),
                                       "last": match.group(5).replace("\\", "")}
    return chains


def cut_chain(netlist, instance, out):
    """Ties the scan input of one instance to 0 in a copy of the netlist."""
    text = netlist.read_text()
    escaped = "\\" + instance + " "
    start = text.find(" " + escaped)
    if start < 0:
        start = text.find(" " + instance + " ")
    if start < 0:
        raise ValueError("{}: no instance {}".format(netlist, instance))
    end = text.find(";", start)
    cell = text[start:end]
    cut, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", cell)
    if count != 1:
        raise ValueError("{}: instance {} has {} scan inputs".format(netlist, instance, count))
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text[:start] + cut + text[end:])


def main():
    args = parse_args()
    try:
        part = read_report(args.part_report)
        top = read_report(args.top_report) if args.top_report else None
    except (OSError, ValueError) as error:
        print("scan chains: {}".format(error), file=sys.stderr)
        return 1

    lengths = {}
    problems = []
    for chain in range(PART_CHAINS):
        if chain not in part:
            problems.append("{}: no chain {}".format(args.part_report, chain))
    if top is None:
        lengths = {chain: part[chain]["length"] for chain in part}
    else:
        for chain in range(TOP_FIRST_CHAIN, TOP_CHAINS):
            if chain not in top:
                problems.append("{}: no chain {}".format(args.top_report, chain))
        for chain in range(TOP_FIRST_CHAIN):
            if chain % PART_CHAINS in part:
                lengths[chain] = part[chain % PART_CHAINS]["length"]
        lengths.update({chain: top[chain]["length"] for chain in top})
    for problem in problems:
        print("scan chains: " + problem, file=sys.stderr)
    if problems:
        return 1

    args.lengths.parent.mkdir(parents=True, exist_ok=True)
    args.lengths.write_text("".join("{} {}\n".format(chain, lengths[chain]) for chain in sorted(lengths)))
    print("scan chains: {} chains, {} flops".format(len(lengths), sum(lengths.values())))

    if args.cut is not None:
        if args.netlist is None or args.cut_netlist is None:
            print("scan chains: --cut needs --netlist and --cut-netlist", file=sys.stderr)
            return 1
        if top is not None and args.cut >= TOP_FIRST_CHAIN:
            instance = top[args.cut]["first"]
            where = "chain {}".format(args.cut)
        else:
            instance = part[args.cut % PART_CHAINS]["first"]
            where = "partition chain {}".format(args.cut % PART_CHAINS)
            if top is not None:
                where += ", top chains {}".format(", ".join(
                    str(chain) for chain in range(args.cut % PART_CHAINS, TOP_FIRST_CHAIN, PART_CHAINS)))
        try:
            cut_chain(args.netlist, instance, args.cut_netlist)
        except (OSError, ValueError) as error:
            print("scan chains: {}".format(error), file=sys.stderr)
            return 1
        print("scan chains: {} cut at the scan input of {} in {}".format(where, instance, args.cut_netlist))
    return 0


if __name__ == "__main__":
    sys.exit(main())
