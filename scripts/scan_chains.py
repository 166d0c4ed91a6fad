#!/usr/bin/env python3
"""Scan chain lengths of a level from its scan description, and a netlist copy with one chain cut."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

PART_CHAINS = 16
TOP_FIRST_CHAIN = 128
TOP_CHAINS = 160


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--description", type=Path, required=True, help="the level's scan description")
    parser.add_argument("--netlists", type=Path, nargs="+", required=True,
                        help="netlists to be simulated, which must be those the description was written from")
    parser.add_argument("--lengths", type=Path, required=True,
                        help="output, one 'chain length inversion' line a chain")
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


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_description(path):
    """A scan description as written by scripts/scan_description.py, checked for consistency.
    Raises ValueError with the line number on anything it cannot take."""
    description = {"netlists": {}, "chains": {}}
    chain = None
    segment = None
    header = {}
    lines = path.read_text().splitlines()

    def fail(number, message):
        raise ValueError("{}:{}: {}".format(path, number, message))

    def number_of(number, text):
        if not re.fullmatch(r"\d+", text):
            fail(number, "'{}' is not a number".format(text))
        return int(text)

    def bit(number, text):
        if text not in ("0", "1"):
            fail(number, "'{}' is not 0 or 1".format(text))
        return int(text)

    first = True
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if first:
            if words != ["scan_description", "1"]:
                fail(number, "not a scan description of format 1")
            first = False
            continue
        key = words[0]
        if chain is None:
            if key == "design" and len(words) == 2:
                description["design"] = words[1]
            elif key == "netlist" and len(words) == 5 and words[3] == "sha256":
                description["netlists"][words[1]] = (words[2], words[4])
            elif key == "stitch_report" and len(words) == 5 and words[3] == "sha256":
                pass
            elif key == "divider" and len(words) == 2:
                description["divider"] = words[1]
            elif key in ("chains", "flops") and len(words) == 2:
                header[key] = number_of(number, words[1])
            elif key in ("scan_enable", "test_mode") and len(words) >= 2:
                pass
            elif key == "chain" and len(words) == 2:
                index = number_of(number, words[1])
                if index in description["chains"]:
                    fail(number, "chain {} twice".format(index))
                chain = {"flops": [], "segments": []}
                description["chains"][index] = chain
            else:
                fail(number, "unexpected '{}'".format(line.strip()))
            continue

        if key in ("scan_in", "scan_out", "length", "inversion") and len(words) == 2:
            if key in chain:
                fail(number, "{} twice in chain {}".format(key, index))
            chain[key] = number_of(number, words[1]) if key == "length" else (
                bit(number, words[1]) if key == "inversion" else words[1])
        elif key == "clock" and len(words) == 3 and words[2] in ("rising", "falling"):
            chain["clock"] = (words[1], words[2])
        elif key in ("scan_enable", "test_mode") and len(words) == 3:
            chain.setdefault(key, []).append((words[1], bit(number, words[2])))
        elif key == "test_mode" and words[1:] == ["none"]:
            chain["test_mode"] = []
        elif key == "segment" and len(words) == 8 and words[3] == "chain" and words[5] == "positions":
            start, end = (number_of(number, value) for value in words[6:8])
            if start != len(chain["flops"]) or end < start:
                fail(number, "segment does not start at position {}".format(len(chain["flops"])))
            segment = {"instance": words[1], "module": words[2], "chain": number_of(number, words[4]),
                       "start": start, "end": end}
            chain["segments"].append(segment)
        elif key == "flop" and len(words) == 7:
            position = number_of(number, words[1])
            inverts, load, unload = (bit(number, value) for value in words[2:5])
            if position != len(chain["flops"]):
                fail(number, "flop at position {}, expected {}".format(position, len(chain["flops"])))
            if "inversion" not in chain:
                fail(number, "flop before the chain's inversion")
            if load ^ unload != chain["inversion"]:
                fail(number, "load {} and unload {} disagree with the chain's inversion {}".format(
                    load, unload, chain["inversion"]))
            name = words[6]
            inside = None
            if segment is not None and segment["start"] <= position <= segment["end"]:
                prefix = segment["instance"] + description.get("divider", "/")
                if not name.startswith(prefix):
                    fail(number, "{} is not inside {}".format(name, segment["instance"]))
                inside = (segment["instance"], name[len(prefix):])
            chain["flops"].append({"name": name, "cell": words[5], "inverts": inverts, "load": load,
                                   "unload": unload, "inside": inside})
        elif key == "end" and words[1:] == ["chain", str(index)]:
            for needed in ("scan_in", "scan_out", "clock", "scan_enable", "test_mode", "length", "inversion"):
                if needed not in chain:
                    fail(number, "chain {} has no {}".format(index, needed))
            if len(chain["flops"]) != chain["length"]:
                fail(number, "chain {} lists {} flops for length {}".format(
                    index, len(chain["flops"]), chain["length"]))
            if chain["segments"] and chain["segments"][-1]["end"] >= chain["length"]:
                fail(number, "chain {} has a segment beyond its end".format(index))
            chain = None
            segment = None
        else:
            fail(number, "unexpected '{}' in chain {}".format(line.strip(), index))

    if first:
        raise ValueError("{}: empty".format(path))
    if chain is not None:
        raise ValueError("{}: chain {} is not ended".format(path, index))
    for key in ("design", "chains", "flops"):
        if key not in description and key not in header:
            raise ValueError("{}: no {} line".format(path, key))
    if not description["netlists"]:
        raise ValueError("{}: no netlist line".format(path))
    chains = description["chains"]
    if sorted(chains) != list(range(header["chains"])):
        raise ValueError("{}: {} chains given, chains 0 to {} expected".format(
            path, len(chains), header["chains"] - 1))
    total = sum(chain["length"] for chain in chains.values())
    if total != header["flops"]:
        raise ValueError("{}: {} flops in the chains, {} in the header".format(path, total, header["flops"]))
    return description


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


def netlist_module(path):
    with open(path, errors="replace") as stream:
        for line in stream:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                return match.group(1)
    raise ValueError("{}: no module".format(path))


def main():
    args = parse_args()
    try:
        description = read_description(args.description)
        for netlist in args.netlists:
            module = netlist_module(netlist)
            if module not in description["netlists"]:
                raise ValueError("{} does not describe {} ({})".format(args.description, module, netlist))
            source, digest = description["netlists"][module]
            if sha256(netlist) != digest:
                raise ValueError("{} was written from another netlist of {} ({}) than {}".format(
                    args.description, module, source, netlist))
    except (OSError, ValueError) as error:
        print("scan chains: {}".format(error), file=sys.stderr)
        return 1

    chains = description["chains"]
    args.lengths.parent.mkdir(parents=True, exist_ok=True)
    args.lengths.write_text("".join("{} {} {}\n".format(chain, chains[chain]["length"], chains[chain]["inversion"])
                                    for chain in sorted(chains)))
    print("scan chains: {} chains, {} flops from {}".format(
        len(chains), sum(chain["length"] for chain in chains.values()), args.description))

    if args.cut is not None:
        if args.netlist is None or args.cut_netlist is None:
            print("scan chains: --cut needs --netlist and --cut-netlist", file=sys.stderr)
            return 1
        if args.cut not in chains:
            print("scan chains: no chain {} in {}".format(args.cut, args.description), file=sys.stderr)
            return 1
        first = chains[args.cut]["flops"][0]
        where = "chain {}".format(args.cut)
        instance = first["name"]
        if first["inside"]:
            # the partition's netlist serves every instance, so the cut reaches each of them
            instance = first["inside"][1]
            where = "chains " + ", ".join(str(chain) for chain in sorted(chains)
                                          if (chains[chain]["flops"][0]["inside"] or (None, None))[1] == instance)
        try:
            cut_chain(args.netlist, instance, args.cut_netlist)
        except (OSError, ValueError) as error:
            print("scan chains: {}".format(error), file=sys.stderr)
            return 1
        print("scan chains: {} cut at the scan input of {} in {}".format(where, instance, args.cut_netlist))
    return 0


if __name__ == "__main__":
    sys.exit(main())
