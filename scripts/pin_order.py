#!/usr/bin/env python3
"""Pin order of the top's edges, as a reStructuredText table, from its abstract and port list."""

import argparse
import re
import sys
from pathlib import Path

# who connects to each port at the chip level, first match wins
NEIGHBOURS = [
    (r"stream_", "memory controller (matrix stream)"),
    (r"slope_", "slope pipeline"),
    (r"applied_", "mirror driver (applied commands)"),
    (r"cmd_", "mirror driver (commands)"),
    (r"core_clk$|axi_clk$", "chip clocking"),
    (r"core_rst_n$|axi_rst_n$", "chip reset control"),
    (r"s_axi_", "AXI4-Lite register bus"),
    (r"tck$|tms$|tdi$|tdo$|trst_n$", "test access port"),
    (r"test_mode$|scan_en$|scan_in|scan_out", "scan tester"),
]

EDGE_NAMES = {"south": "South edge, west to east", "west": "West edge, south to north"}
TOLERANCE = 1e-4


class ParseError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True, help="the routed top's abstract")
    parser.add_argument("--netlist", type=Path, required=True, help="the routed top's netlist, for its port list")
    parser.add_argument("--design", default="levanzo_mvm")
    parser.add_argument("--out", type=Path, required=True)
    return parser.parse_args()


def read_port_list(path, design):
    """Every port bit of the module header, with its direction."""
    ports = {}
    in_module = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not in_module:
                if re.match(r"^module\s+{}\s*\(".format(re.escape(design)), text):
                    in_module = True
                continue
            if re.match(r"^\\?[\w\[\]]+\s*[,)]\s*;?$", text) or not text:
                continue
            match = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;$", text)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                        ports["{}[{}]".format(name, bit)] = direction
                continue
            if re.match(r"^(wire|supply[01]|assign)\b|^\w+\s+\\?\S+\s*\(", text):
                break
            raise ParseError("{}:{}: unparsed line in the port list: {}".format(path, number, text))
    if not in_module:
        raise ParseError("{}: no module {}".format(path, design))
    if not ports:
        raise ParseError("{}: module {} declares no ports".format(path, design))
    return ports


def read_lef(path, design):
    """Die size and every signal pin's direction, layer and rectangle."""
    lines = path.read_text().splitlines()
    size = None
    pins = {}
    index = 0

    def fail(message):
        raise ParseError("{}:{}: {}: {}".format(path, index + 1, message, lines[index].strip()))

    def skip_block(name, end=None):
        nonlocal index
        while index < len(lines) and lines[index].strip() != (end or "END {}".format(name)):
            index += 1
        if index == len(lines):
            raise ParseError("{}: block {} has no END".format(path, name))

    while index < len(lines):
        text = lines[index].strip()
        words = text.split()
        if not text or text.startswith("#"):
            pass
        elif words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and text.endswith(";"):
            pass
        elif words[0] == "UNITS":
            skip_block("UNITS")
        elif words[0] == "VIA" and len(words) == 2:
            skip_block(words[1])
        elif words[0] == "MACRO" and len(words) == 2:
            if words[1] != design:
                fail("a macro other than {}".format(design))
        elif words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE") and text.endswith(";"):
            pass
        elif words[0] == "SIZE":
            match = re.match(r"^SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;$", text)
            if not match:
                fail("unparsed size")
            size = (float(match.group(1)), float(match.group(2)))
        elif words[0] == "PIN" and len(words) == 2:
            name = words[1]
            pin = {"rects": [], "direction": None, "use": None}
            layer = None
            index += 1
            while index < len(lines) and lines[index].strip() != "END {}".format(name):
                text = lines[index].strip()
                match = re.match(r"^(DIRECTION|USE)\s+(\w+)\s*;$", text)
                if match:
                    pin[match.group(1).lower()] = match.group(2)
                elif text in ("PORT", "END"):
                    pass
                elif re.match(r"^LAYER\s+(\w+)\s*;$", text):
                    layer = text.split()[1]
                elif re.match(r"^RECT(\s+-?[\d.]+){4}\s*;$", text):
                    pin["rects"].append((layer, *map(float, text.split()[1:5])))
                elif text.startswith("VIA ") and pin["use"] in ("POWER", "GROUND"):
                    pass
                else:
                    fail("unparsed line in pin {}".format(name))
                index += 1
            if index == len(lines):
                raise ParseError("{}: pin {} has no END".format(path, name))
            if pin["use"] == "SIGNAL":
                pins[name] = pin
            elif pin["use"] not in ("POWER", "GROUND"):
                raise ParseError("{}: pin {} has no USE".format(path, name))
        elif words[0] == "OBS":
            skip_block("OBS", "END")
        elif text in ("END {}".format(design), "END LIBRARY"):
            pass
        else:
            fail("unparsed line")
        index += 1
    if size is None:
        raise ParseError("{}: no SIZE for {}".format(path, design))
    if not pins:
        raise ParseError("{}: no signal pins".format(path))
    return size, pins


def place(name, pin, size):
    """Edge, position along it and shape of a pin."""
    if len(pin["rects"]) != 1:
        raise ParseError("pin {} has {} shapes, one wanted".format(name, len(pin["rects"])))
    layer, x0, y0, x1, y1 = pin["rects"][0]
    width, height = size
    if abs(y0) < TOLERANCE:
        return "south", (x0 + x1) / 2, layer, (x1 - x0, y1 - y0)
    if abs(x0) < TOLERANCE:
        return "west", (y0 + y1) / 2, layer, (y1 - y0, x1 - x0)
    if abs(x1 - width) < TOLERANCE:
        return "east", (y0 + y1) / 2, layer, (y1 - y0, x1 - x0)
    if abs(y1 - height) < TOLERANCE:
        return "north", (x0 + x1) / 2, layer, (x1 - x0, y1 - y0)
    raise ParseError("pin {} lies on no edge of the die".format(name))


def split_name(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def neighbour(name):
    for pattern, who in NEIGHBOURS:
        if re.match(pattern, name):
            return who
    raise ParseError("port {} has no neighbour in the table of scripts/pin_order.py".format(name))


def runs(pins):
    """Groups a sorted edge into runs: buses stepping one bit a pin, alone or two interleaved."""
    result = []
    start = 0
    while start < len(pins):
        best = (1, 1, 0)
        for period in (1, 2):
            first = pins[start:start + period]
            if len(first) < period or any(pin["bit"] is None for pin in first):
                continue
            if period == 2 and (first[0]["base"] == first[1]["base"] or first[0]["bit"] != first[1]["bit"]):
                continue
            following = pins[start + period] if start + period < len(pins) else None
            if following is None or following["base"] != first[0]["base"]:
                continue
            step = following["bit"] - first[0]["bit"]
            if abs(step) != 1:
                continue
            pitch = pins[start + 1]["position"] - pins[start]["position"]
            repeats = 1
            while True:
                block = pins[start + repeats * period:start + (repeats + 1) * period]
                if len(block) < period:
                    break
                if any(pin["base"] != first[offset]["base"] or pin["bit"] != first[offset]["bit"] + repeats * step
                       for offset, pin in enumerate(block)):
                    break
                end = start + (repeats + 1) * period - 1
                if any(abs(pins[k + 1]["position"] - pins[k]["position"] - pitch) > TOLERANCE
                       for k in range(start + repeats * period - 1, end)):
                    break
                repeats += 1
            if repeats > 1 and repeats * period > best[0] * best[1]:
                best = (period, repeats, step)
        period, repeats, step = best
        result.append((pins[start:start + period * repeats], period, repeats, step))
        start += period * repeats
    return result


def describe(group, period, repeats, step):
    first = group[0]
    if repeats == 1:
        return first["name"]
    low = group[0]["bit"]
    high = low + (repeats - 1) * step
    if period == 1:
        return "{}[{}:{}]".format(first["base"], low, high)
    return "{}[n], {}[n] in turn, n = {} to {}".format(group[0]["base"], group[1]["base"], low, high)


def table(rows):
    header = ["First", "Pins", "Count", "Dir", "Centres (um)", "Pitch (um)", "Connects to"]
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append("   * - " + row[0])
        out.extend(("     - " + cell).rstrip() for cell in row[1:])
    return out


def main():
    args = parse_args()
    try:
        ports = read_port_list(args.netlist, args.design)
        size, pins = read_lef(args.lef, args.design)

        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        if missing or extra:
            raise ParseError("port list and abstract differ: {} ports without a pin ({}), {} pins not in the list ({})"
                             .format(len(missing), " ".join(missing[:4]), len(extra), " ".join(extra[:4])))

        edges = {}
        for name, pin in pins.items():
            direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[ports[name]]
            if pin["direction"] != direction:
                raise ParseError("pin {} is {} in the abstract and {} in the port list".format(
                    name, pin["direction"], ports[name]))
            edge, position, layer, shape = place(name, pin, size)
            base, bit = split_name(name)
            edges.setdefault(edge, []).append({"name": name, "base": base, "bit": bit, "position": position,
                                               "layer": layer, "shape": shape, "dir": ports[name][:-3] or "in",
                                               "neighbour": neighbour(name)})
        unexpected = sorted(set(edges) - set(EDGE_NAMES))
        if unexpected:
            raise ParseError("pins on the {} edge, where none are planned".format(" and ".join(unexpected)))
    except (OSError, ParseError) as error:
        print("pin_order: FAIL: {}".format(error), file=sys.stderr)
        return 1

    lines = [
        ".. generated by scripts/pin_order.py from {} (pin places) and the port list of {}; do not edit".format(
            args.lef, args.netlist),
        "",
    ]
    for edge in ("south", "west"):
        pins_here = sorted(edges.get(edge, []), key=lambda pin: pin["position"])
        layers = sorted({pin["layer"] for pin in pins_here})
        shapes = sorted({"{:.3f} x {:.3f}".format(*pin["shape"]) for pin in pins_here})
        lines += [EDGE_NAMES[edge], "~" * len(EDGE_NAMES[edge]), ""]
        lines.append("{:,} pins on {}, each {} um (along the edge by depth). Positions are pin centres, "
                     "measured from the die's south-west corner.".format(
                         len(pins_here), " and ".join(layers), " or ".join(shapes)))
        lines.append("")
        rows = []
        count = 1
        for group, period, repeats, step in runs(pins_here):
            first, last = group[0], group[-1]
            pitch = (group[1]["position"] - first["position"]) if len(group) > 1 else None
            rows.append([
                str(count),
                describe(group, period, repeats, step),
                str(len(group)),
                ", ".join(dict.fromkeys(pin["dir"] for pin in group)),
                "{:.3f}".format(first["position"]) if len(group) == 1 else
                "{:.3f} to {:.3f}".format(first["position"], last["position"]),
                "{:.3f}".format(pitch) if pitch is not None else "",
                first["neighbour"],
            ])
            count += len(group)
        lines += table(rows)
        lines.append("")
    args.out.write_text("\n".join(lines))
    print("pin_order: {} from {} pins ({})".format(
        args.out, len(pins), ", ".join("{} {}".format(edge, len(edges[edge])) for edge in sorted(edges))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
