#!/usr/bin/env python3
"""Scan description of each level, traced through its final netlist and checked against the
stitch reports."""

import argparse
import os
import sys
from pathlib import Path

from scan_capture import Netlist, NetlistError, chain_parities, check_report, clock_of, trace_chain
from scan_chains import PART_CHAINS, TOP_CHAINS, TOP_FIRST_CHAIN, read_description, read_report, sha256

DIVIDER = "/"


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-netlist", type=Path, required=True)
    parser.add_argument("--part-report", type=Path, required=True)
    parser.add_argument("--part-out", type=Path, required=True, help="output, the partition's description")
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--top-report", type=Path)
    parser.add_argument("--top-out", type=Path, help="output, the top's description")
    return parser.parse_args()


def port_of(netlists, path, net):
    """Input port that drives a net of the cell at the end of path, through buffers and
    inverters and out of the partitions, with the parity of the inverters passed."""
    level = len(path) - 1
    netlist = netlists[level]
    parity = 0
    while True:
        kind, driver, step = netlist.trace(net)
        parity ^= step
        if kind != "port":
            raise NetlistError("{}: {} is driven by {} {}, not by a port".format(
                DIVIDER.join(path), net, kind, driver if isinstance(driver, str) else driver[1]))
        if level == 0:
            return driver, parity
        level -= 1
        netlist = netlists[level]
        net = netlist.partitions[path[level]]["pins"].get(driver)
        if not isinstance(net, str):
            raise NetlistError("{}: pin {} of {} is not a single net".format(netlist.path, driver, path[level]))


def describe_chain(netlists, flops, wire_out, inside):
    """Clock, edge, scan enable, test mode, flop rows and partition segments of one traced
    chain."""
    clocks = set()
    enables = set()
    test_modes = set()
    rows = []
    segments = []
    for position, ((path, _), (load, unload)) in enumerate(zip(flops, chain_parities(flops, wire_out))):
        pins = netlists[len(path) - 1].flops[path[-1]]
        gates, root, parity = clock_of(netlists, path)
        if not root.startswith("port "):
            raise NetlistError("{}: clock comes from {}, not from a port".format(DIVIDER.join(path), root))
        edge = pins["cell"].startswith("SDFL") ^ parity
        clocks.add((root[len("port "):], "falling" if edge else "rising"))
        port, parity = port_of(netlists, path, pins["SE"])
        enables.add((port, 1 ^ parity))
        for gate in gates:
            port, parity = port_of(netlists, gate, netlists[len(gate) - 1].gates[gate[-1]]["SE"])
            test_modes.add((port, 1 ^ parity))

        # each flop of the kit drives the chain from QN, so every one inverts
        rows.append("  flop {} 1 {} {} {} {}\n".format(position, load, unload, pins["cell"], DIVIDER.join(path)))
        if len(path) == 2:
            bit, inner_position, inner_length = inside[path[-1]]
            if inner_position == 0:
                segments.append((position, path[0], bit, inner_length))
    if len(clocks) != 1 or len(enables) != 1:
        raise NetlistError("{} clocks ({}) and {} scan enables ({})".format(
            len(clocks), sorted(clocks), len(enables), sorted(enables)))
    for start, instance, bit, length in reversed(segments):
        rows.insert(start, "  segment {} {} chain {} positions {} {}\n".format(
            instance, netlists[-1].module, bit, start, start + length - 1))
    return clocks.pop(), enables.pop(), sorted(test_modes), rows, segments


def write_description(out, netlists, reports, chains, part_chains):
    """The level's description, staged beside its place and read back before it replaces it.
    reports maps each chain to its stitch report entry."""
    inside = {}
    for bit, (inner, _) in (part_chains or {}).items():
        for position, (path, _) in enumerate(inner):
            inside[path[-1]] = (bit, position, len(inner))

    lines = ["scan_description 1\n",
             "# Scan chains of {}, traced from the netlists below and checked against the stitch\n"
             "# reports. Each flop line gives the position from scan_in, whether the flop inverts,\n"
             "# the inversion from scan_in to its SI, the inversion from the value it samples to\n"
             "# scan_out, its cell and its instance.\n".format(netlists[0].module),
             "design {}\n".format(netlists[0].module)]
    for netlist in netlists:
        lines.append("netlist {} {} sha256 {}\n".format(netlist.module, netlist.path, sha256(netlist.path)))
    for module, report in sorted({(module, path) for module, path, _ in reports.values()}):
        lines.append("stitch_report {} {} sha256 {}\n".format(module, report, sha256(report)))
    lines.append("divider {}\n".format(DIVIDER))

    body = []
    enables = set()
    test_modes = set()
    passed = {}
    flops = 0
    for chain in sorted(chains):
        traced, wire_out = chains[chain]
        try:
            clock, enable, modes, rows, segments = describe_chain(netlists, traced, wire_out, inside)
        except NetlistError as error:
            raise NetlistError("{}: chain {}: {}".format(netlists[0].path, chain, error)) from None
        _, report, entry = reports[chain]
        if clock[0] != entry["clock"]:
            raise NetlistError("chain {}: clocked from port {}, {} gives clock {}".format(
                chain, clock[0], report, entry["clock"]))
        for _, instance, bit, _ in segments:
            passed.setdefault((instance, bit), []).append(chain)
        enables.add(enable)
        test_modes.update(modes)
        flops += len(traced)
        ends = chain_parities(traced, wire_out)[0]
        body.append("\nchain {}\n".format(chain))
        body.append("  scan_in scan_in[{}]\n  scan_out scan_out[{}]\n".format(chain, chain))
        body.append("  clock {} {}\n".format(*clock))
        body.append("  scan_enable {} {}\n".format(*enable))
        body += ["  test_mode {} {}\n".format(*mode) for mode in modes] or ["  test_mode none\n"]
        body.append("  length {}\n  inversion {}\n".format(len(traced), ends[0] ^ ends[1]))
        body += rows
        body.append("end chain {}\n".format(chain))

    # every chain of every partition is passed exactly once
    if part_chains:
        for instance in netlists[0].partitions:
            for bit in part_chains:
                if len(passed.get((instance, bit), [])) != 1:
                    raise NetlistError("{}: chain {} of {} is passed by chains {}".format(
                        netlists[0].path, bit, instance, passed.get((instance, bit), [])))

    lines += ["scan_enable {} {}\n".format(*enable) for enable in sorted(enables)]
    lines += ["test_mode {} {}\n".format(*mode) for mode in sorted(test_modes)]
    lines.append("chains {}\nflops {}\n".format(len(chains), flops))

    out.parent.mkdir(parents=True, exist_ok=True)
    staged = out.with_name(out.name + ".new")
    staged.write_text("".join(lines + body))
    try:
        description = read_description(staged)
        for chain, (traced, _) in chains.items():
            if [flop["name"] for flop in description["chains"][chain]["flops"]] != [
                    DIVIDER.join(path) for path, _ in traced]:
                raise ValueError("{}: chain {} reads back with other flops".format(staged, chain))
    except ValueError:
        staged.unlink()
        raise
    os.replace(staged, out)
    return flops


def main():
    args = parse_args()
    top_level = args.top_netlist is not None
    if top_level and (args.top_report is None or args.top_out is None):
        print("scan description: --top-netlist needs --top-report and --top-out", file=sys.stderr)
        return 1

    # a failed run leaves no description behind
    for out in (args.part_out, args.top_out):
        if out is not None and out.exists():
            out.unlink()

    problems = []
    try:
        part_report = read_report(args.part_report)
        top_report = read_report(args.top_report) if top_level else None
        part = Netlist(args.part_netlist)
        top = Netlist(args.top_netlist) if top_level else None

        # every chain is traced from scan_out back to scan_in, and must match its stitch report
        part_chains = {chain: trace_chain(part, chain, None, []) for chain in range(PART_CHAINS)}
        if sorted(part_report) != list(range(PART_CHAINS)):
            problems.append("{}: chains {}, not 0 to {}".format(
                args.part_report, sorted(part_report), PART_CHAINS - 1))
        for chain, (flops, _) in part_chains.items():
            if not flops:
                problems.append("partition chain {} holds no flop".format(chain))
            elif chain in part_report:
                problems += check_report("partition chain {}".format(chain), flops, part_report[chain])
        if top_level:
            if len(top.partitions) * PART_CHAINS != TOP_FIRST_CHAIN:
                problems.append("{}: {} partitions".format(args.top_netlist, len(top.partitions)))
            top_chains = {chain: trace_chain(top, chain, part_chains, []) for chain in range(TOP_CHAINS)}
            if sorted(top_report) != list(range(TOP_FIRST_CHAIN, TOP_CHAINS)):
                problems.append("{}: chains {}, not {} to {}".format(
                    args.top_report, sorted(top_report), TOP_FIRST_CHAIN, TOP_CHAINS - 1))
            for chain, (flops, _) in top_chains.items():
                report = top_report if chain >= TOP_FIRST_CHAIN else part_report
                entry = chain if chain >= TOP_FIRST_CHAIN else chain % PART_CHAINS
                if not flops:
                    problems.append("chain {} holds no flop".format(chain))
                elif entry in report:
                    problems += check_report("chain {}".format(chain), flops, report[entry])
    except (OSError, ValueError, NetlistError) as error:
        problems.append(str(error))
    if problems:
        for problem in problems:
            print("scan description: " + problem, file=sys.stderr)
        return 1

    try:
        reports = {chain: (part.module, args.part_report, part_report[chain]) for chain in part_chains}
        part_flops = write_description(args.part_out, [part], reports, part_chains, None)
        print("scan description: {} chains, {} flops of {} in {}".format(
            len(part_chains), part_flops, part.module, args.part_out))
        if top_level:
            reports = {chain: (top.module, args.top_report, top_report[chain]) if chain >= TOP_FIRST_CHAIN
                       else (part.module, args.part_report, part_report[chain % PART_CHAINS])
                       for chain in top_chains}
            top_flops = write_description(args.top_out, [top, part], reports, top_chains, part_chains)
            print("scan description: {} chains, {} flops of {} in {}".format(
                len(top_chains), top_flops, top.module, args.top_out))
    except (OSError, ValueError, NetlistError) as error:
        print("scan description: {}".format(error), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
