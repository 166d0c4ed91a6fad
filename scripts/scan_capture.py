#!/usr/bin/env python3
"""Scan chains of a level traced through its netlists, with the probes of the capture bench."""

import argparse
import re
import sys
from pathlib import Path

from scan_chains import PART_CHAINS, TOP_CHAINS, TOP_FIRST_CHAIN, read_report

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_\w+$")
PARTITION = "mvm_partition"
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")

# statements of a flat structural netlist
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?"
                         r"((?:\\\S+|[A-Za-z_][\w$]*)(?:\s*,\s*(?:\\\S+|[A-Za-z_][\w$]*))*)\s*$")
ASSIGNMENT = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=\\]+)\s*=\s*(\\\S+\s?|[^\s=\\]+)\s*$")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", re.S)


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-netlist", type=Path, required=True)
    parser.add_argument("--part-report", type=Path, required=True)
    parser.add_argument("--top-netlist", type=Path, help="the top's netlist; the level is the top when given")
    parser.add_argument("--top-report", type=Path)
    parser.add_argument("--hold", help="clock gate that a copy of its netlist keeps closed in capture")
    parser.add_argument("--hold-part", type=Path, help="output, the partition's copy if the gate is there")
    parser.add_argument("--hold-top", type=Path, help="output, the top's copy if the gate is there")
    parser.add_argument("--flops", type=Path, required=True, help="output, the table that the bench reads")
    parser.add_argument("--gates", type=Path, required=True, help="output, the clock gates by index")
    parser.add_argument("--probes", type=Path, required=True, help="output, the probe tasks of the bench")
    return parser.parse_args()


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


def port_bits(name, width):
    if width is None:
        return [name]
    high, low = (int(value) for value in width)
    step = -1 if high >= low else 1
    return ["{}[{}]".format(name, bit) for bit in range(high, low + step, step)]


class Netlist:
    """The cells of one flat module that the tracing needs, by instance name. Every statement
    of the file must parse, or the netlist is refused."""

    def __init__(self, path):
        self.path = path
        text = path.read_text(errors="replace")

        # comments are blanked in place, so that offsets still give line numbers
        text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text,
                      flags=re.S)
        self.module = None
        self.inputs = set()
        self.outputs = set()

        # net -> (kind, instance, source net or pin)
        self.driver = {}
        self.flops = {}
        self.gates = {}
        self.partitions = {}
        offset = 0
        chunks = text.split(";")
        ending = chunks.pop()
        for chunk in chunks:
            try:
                self.read_statement(chunk)
            except NetlistError as error:
                line = text.count("\n", 0, offset + len(chunk) - len(chunk.lstrip())) + 1
                raise NetlistError("{}:{}: {}".format(path, line, error)) from None
            offset += len(chunk) + 1
        if self.module is None:
            raise NetlistError("{}: no module".format(path))
        if ending.split() != ["endmodule"]:
            raise NetlistError("{}:{}: expected endmodule, found '{}'".format(
                path, text.count("\n", 0, offset) + 1, " ".join(ending.split())[:80]))

    def read_statement(self, chunk):
        match = STATEMENT.match(chunk)
        if match and match.group(1) == "module":
            if self.module is not None:
                raise NetlistError("a second module {} in a flat netlist".format(match.group(2)))
            if not re.fullmatch(r"[\s\w$,\\\[\]]*", match.group(3)):
                raise NetlistError("unparsed port list of module {}".format(match.group(2)))
            self.module = match.group(2)
            return
        if self.module is None:
            raise NetlistError("statement before the module: '{}'".format(" ".join(chunk.split())[:80]))
        declaration = DECLARATION.match(chunk)
        if declaration:
            kind = declaration.group(1)
            width = (declaration.group(2), declaration.group(3)) if declaration.group(2) else None
            if kind in ("input", "output"):
                target = self.inputs if kind == "input" else self.outputs
                for name in NAME.findall(declaration.group(4)):
                    target.update(port_bits(net_name(name), width))
            return
        assignment = ASSIGNMENT.match(chunk)
        if assignment:
            self.set_driver(net_name(assignment.group(1)), ("buf", "assign", net_name(assignment.group(2))))
            return
        if not match:
            raise NetlistError("unparsed statement '{}'".format(" ".join(chunk.split())[:80]))
        cell, name = match.group(1), net_name(match.group(2))
        if cell in ("input", "output", "inout", "wire", "assign", "endmodule"):
            raise NetlistError("unparsed {} statement '{}'".format(cell, " ".join(chunk.split())[:80]))
        pins = {}
        for connection in PIN.finditer(match.group(3)):
            value = connection.group(2)
            if value.startswith("{"):
                pins[connection.group(1)] = [net_name(part) for part in value[1:-1].split(",")]
            else:
                pins[connection.group(1)] = net_name(value)
        if PIN.sub("", match.group(3)).replace(",", "").strip():
            raise NetlistError("unparsed pin list of {} {}".format(cell, name))
        if BUFFER.match(cell) or INVERTER.match(cell):
            if "A" not in pins or "Y" not in pins:
                raise NetlistError("{} {} lacks A or Y".format(cell, name))
            self.set_driver(pins["Y"], ("inv" if INVERTER.match(cell) else "buf", name, pins["A"]))
        elif SCAN_FLOP.match(cell):
            for needed in ("D", "SI", "SE", "CLK", "QN"):
                if needed not in pins:
                    raise NetlistError("{} {} lacks {}".format(cell, name, needed))
            pins["cell"] = cell
            self.flops[name] = pins
            self.set_driver(pins["QN"], ("flop", name, None))
        elif CLOCK_GATE.match(cell):
            pins["cell"] = cell
            self.gates[name] = pins
            self.set_driver(pins["GCLK"], ("gate", name, pins["CLK"]))
        elif cell == PARTITION:
            bits = {}
            for port in ("scan_in", "scan_out"):
                nets = pins.get(port)
                if not isinstance(nets, list) or len(nets) != PART_CHAINS:
                    raise NetlistError("{} {} has no {} bits on {}".format(cell, name, PART_CHAINS, port))
                # a concatenation lists the highest bit first
                bits[port] = list(reversed(nets))
            bits["core_clk"] = pins.get("core_clk")
            bits["pins"] = pins
            self.partitions[name] = bits
            for chain, net in enumerate(bits["scan_out"]):
                self.set_driver(net, ("part", name, chain))

    def set_driver(self, net, driver):
        if not isinstance(net, str):
            raise NetlistError("{}: {} drives a bus".format(self.path, driver[1]))
        if net in self.driver:
            raise NetlistError("{}: net {} has two drivers, {} and {}".format(
                self.path, net, self.driver[net][1], driver[1]))
        self.driver[net] = driver

    def trace(self, net):
        """Walks back through buffers and inverters from a net to a port, a scan flop, a
        partition's scan output or a clock gate, with the parity of the inverters passed."""
        parity = 0
        for _ in range(10000):
            if net in self.inputs:
                return "port", net, parity
            driver = self.driver.get(net)
            if driver is None:
                return "other", net, parity
            if driver[0] in ("buf", "inv"):
                parity ^= driver[0] == "inv"
                net = driver[2]
                continue
            return driver[0], driver, parity
        raise NetlistError("{}: loop of buffers at {}".format(self.path, net))


def trace_chain(netlist, chain, part_chains, prefix):
    """Flops of one chain from its scan input to its scan output, as [path, wire parity into
    SI], and the parity from the last QN to the scan output."""
    flops = []
    wire_out = 0

    def add_parity(parity):
        nonlocal wire_out
        if flops:
            flops[-1][1] ^= parity
        else:
            wire_out ^= parity

    where = "{}: chain {}".format(netlist.path, chain)
    out_net = "scan_out[{}]".format(chain)
    if out_net not in netlist.outputs:
        raise NetlistError("{}: no output {}".format(where, out_net))
    kind, driver, parity = netlist.trace(out_net)
    add_parity(parity)
    seen = set()
    while kind != "port":
        if kind == "flop":
            name = driver[1]
            if name in seen:
                raise NetlistError("{}: flop {} twice".format(where, name))
            seen.add(name)
            flops.append([prefix + [name], 0])
            kind, driver, parity = netlist.trace(netlist.flops[name]["SI"])
        elif kind == "part" and part_chains is not None:
            instance, bit = driver[1], driver[2]
            if (instance, bit) in seen:
                raise NetlistError("{}: {} chain {} twice".format(where, instance, bit))
            seen.add((instance, bit))
            inner, inner_out = part_chains[bit]
            add_parity(inner_out)
            for path, wire in reversed(inner):
                flops.append([prefix + [instance] + path, wire])
            kind, driver, parity = netlist.trace(netlist.partitions[instance]["scan_in"][bit])
        else:
            raise NetlistError("{}: the scan path meets {} {}".format(
                where, kind, driver if isinstance(driver, str) else driver[1]))
        add_parity(parity)
    if driver != "scan_in[{}]".format(chain):
        raise NetlistError("{}: starts at {}".format(where, driver))
    flops.reverse()
    return flops, wire_out


def chain_parities(flops, wire_out):
    """Inversion from the scan input to each flop's SI, and from the value that each flop
    samples to the scan output, as (load, unload) pairs."""
    total = wire_out
    for _, wire in flops:
        total ^= wire
    parities = []
    load = 0
    for position, (_, wire) in enumerate(flops):
        # besides the inverters on the wires, each flop passed inverts once at its QN
        load ^= wire
        parities.append((load ^ (position & 1), total ^ load ^ ((len(flops) - position) & 1)))
    return parities


def clock_of(netlists, path):
    """Clock gates between a flop and its clock port, nearest first, the root reached and the
    parity of the inverters on the way."""
    netlist = netlists[len(path) - 1]
    net = netlist.flops[path[-1]]["CLK"]
    level = len(path) - 1
    gates = []
    parity = 0
    while True:
        kind, driver, step = netlist.trace(net)
        parity ^= step
        if kind == "gate":
            gates.append(path[:level] + [driver[1]])
            net = driver[2]
        elif kind == "port" and level > 0:
            level -= 1
            netlist = netlists[level]
            instance = netlist.partitions[path[level]]
            if driver != "core_clk" or not isinstance(instance["core_clk"], str):
                return gates, "{} port {}".format(path[level], driver), parity
            net = instance["core_clk"]
        elif kind == "port":
            return gates, "port {}".format(driver), parity
        else:
            return gates, "{} {}".format(kind, driver if isinstance(driver, str) else driver[1]), parity


def escaped(path):
    return ".".join(part if SIMPLE_NAME.match(part) else "\\" + part + " " for part in path)


def hold_gate(netlist, name, out):
    """Copy of the netlist with one clock gate's enable at 0 and its test enable on scan_en, so
    that the gate opens in shift and stays closed in capture."""
    text = netlist.path.read_text(errors="replace")
    for form in (" \\" + name + " ", " " + name + " "):
        start = text.find(form)
        if start >= 0:
            break
    else:
        raise NetlistError("{}: no instance {}".format(netlist.path, name))
    end = text.find(";", start)
    cell = text[start:end]
    cell, enables = re.subn(r"\.ENA\([^()]*\)", ".ENA(1'b0)", cell)
    cell, tests = re.subn(r"\.SE\([^()]*\)", ".SE(scan_en)", cell)
    if enables != 1 or tests != 1:
        raise NetlistError("{}: {} is not a clock gate with one ENA and one SE".format(netlist.path, name))
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text[:start] + cell + text[end:])


def check_report(where, flops, entry):
    first = flops[0][0][-1]
    last = flops[-1][0][-1]
    problems = []
    if len(flops) != entry["length"]:
        problems.append("{}: {} flops traced, {} in the report".format(where, len(flops), entry["length"]))
    if first != entry["first"] or last != entry["last"]:
        problems.append("{}: traced from {} to {}, the report gives {} to {}".format(
            where, first, last, entry["first"], entry["last"]))
    return problems


def main():
    args = parse_args()
    top_level = args.top_netlist is not None
    try:
        part_report = read_report(args.part_report)
        top_report = read_report(args.top_report) if top_level else None
        part = Netlist(args.part_netlist)
        top = Netlist(args.top_netlist) if top_level else None
    except (OSError, ValueError, NetlistError) as error:
        print("scan capture: {}".format(error), file=sys.stderr)
        return 1

    problems = []
    try:
        part_chains = {chain: trace_chain(part, chain, None, []) for chain in range(PART_CHAINS)}
        for chain, (flops, _) in part_chains.items():
            if chain not in part_report:
                problems.append("{}: no chain {}".format(args.part_report, chain))
            else:
                problems += check_report("partition chain {}".format(chain), flops, part_report[chain])
        if top_level:
            if len(top.partitions) * PART_CHAINS != TOP_FIRST_CHAIN:
                problems.append("{}: {} partitions".format(args.top_netlist, len(top.partitions)))
            chains = {chain: trace_chain(top, chain, part_chains, []) for chain in range(TOP_CHAINS)}
            for chain in range(TOP_FIRST_CHAIN, TOP_CHAINS):
                if chain not in top_report:
                    problems.append("{}: no chain {}".format(args.top_report, chain))
                else:
                    problems += check_report("chain {}".format(chain), chains[chain][0], top_report[chain])
            netlists = [top, part]
        else:
            chains = part_chains
            netlists = [part]
    except NetlistError as error:
        problems.append(str(error))
    for problem in problems:
        print("scan capture: " + problem, file=sys.stderr)
    if problems:
        return 1

    # parities and clocks of every chain flop
    gate_index = {}
    gate_flops = {}
    gate_parent = {}
    rows = []
    probes_d = []
    probes_qn = []
    roots = {}
    inverted = 0
    for chain in sorted(chains):
        flops, wire_out = chains[chain]
        for position, ((path, _), (load_parity, unload_parity)) in enumerate(
                zip(flops, chain_parities(flops, wire_out))):
            gates, root, parity = clock_of(netlists, path)
            inverted += parity
            roots[root] = roots.get(root, 0) + 1
            gates = [tuple(gate) for gate in gates]
            for number, gate in enumerate(gates):
                gate_index.setdefault(gate, len(gate_index))
                gate_flops[gate] = gate_flops.get(gate, 0) + 1
                above = gates[number + 1] if number + 1 < len(gates) else None
                if gate_parent.setdefault(gate, above) != above:
                    print("scan capture: clock gate {} has two gates above it".format(".".join(gate)),
                          file=sys.stderr)
                    return 1
            nearest = gate_index[gates[0]] if gates else -1
            rows.append("{} {} {} {} {}\n".format(chain, position, load_parity, unload_parity, nearest))
            probes_d.append("  d_pin[{}] = dut.{}.D;\n".format(len(rows) - 1, escaped(path)))
            probes_qn.append("  qn_pin[{}] = dut.{}.QN;\n".format(len(rows) - 1, escaped(path)))
    if inverted:
        print("scan capture: {} chain flops take an inverted clock, which the bench does not sample".format(
            inverted), file=sys.stderr)
        return 1

    if args.hold:
        try:
            holder, out = (top, args.hold_top) if top_level and args.hold in top.gates else (part, args.hold_part)
            if args.hold not in holder.gates:
                raise NetlistError("no clock gate {} in {}".format(args.hold, ", ".join(
                    str(netlist.path) for netlist in netlists)))
            if out is None:
                raise NetlistError("--hold needs --hold-part and --hold-top")
            hold_gate(holder, args.hold, out)
        except (OSError, NetlistError) as error:
            print("scan capture: {}".format(error), file=sys.stderr)
            return 1
        held = sum(count for gate, count in gate_flops.items()
                   if gate[-1] == args.hold and (len(gate) == 1) == (holder is netlists[0]))
        print("scan capture: {} held closed in capture in {}, {} chain flops behind it".format(
            args.hold, out, held))

    for path in (args.flops, args.gates, args.probes):
        path.parent.mkdir(parents=True, exist_ok=True)
    args.flops.write_text("".join(rows))
    names = sorted(gate_index, key=gate_index.get)
    args.gates.write_text("".join("{} {} {} {}\n".format(
        gate_index[gate], ".".join(gate), gate_flops[gate],
        gate_index[gate_parent[gate]] if gate_parent[gate] else -1) for gate in names))
    args.probes.write_text(
        "// written by scripts/scan_capture.py from {}\n".format(", ".join(str(n.path) for n in netlists))
        + "localparam int FLOPS = {};\n".format(len(rows))
        + "logic d_pin [FLOPS];\nlogic qn_pin [FLOPS];\n\n"
        + "task automatic sample_d();\n" + "".join(probes_d) + "endtask\n\n"
        + "task automatic sample_qn();\n" + "".join(probes_qn) + "endtask\n")

    print("scan capture: {} chains, {} flops traced through {}".format(
        len(chains), len(rows), " and ".join(str(n.path) for n in netlists)))
    for root in sorted(roots):
        print("scan capture: {} chain flops clocked from {}".format(roots[root], root))
    behind = sum(1 for row in rows if not row.endswith(" -1\n"))
    print("scan capture: {} clock gates, {} chain flops behind one".format(len(gate_flops), behind))
    for level, netlist in enumerate(netlists):
        clocking = {gate[-1] for gate in gate_flops if len(gate) == level + 1}
        idle = sorted(set(netlist.gates) - clocking)
        if idle:
            print("scan capture: {} clock gates in {} clock no chain flop, so capture does not check them: {}".format(
                len(idle), netlist.module, " ".join(idle)))
        sources = {}
        for name, gate in netlist.gates.items():
            kind, driver, parity = netlist.trace(gate["SE"])
            source = ("" if not parity else "~") + (driver if isinstance(driver, str) else driver[1])
            sources[source] = sources.get(source, 0) + 1
        print("scan capture: test enables of the {} clock gates in {}: {}".format(
            len(netlist.gates), netlist.module, ", ".join(
                "{} from {}".format(count, source) for source, count in sorted(sources.items()))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
