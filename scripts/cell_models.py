#!/usr/bin/env python3
"""Zero-delay Verilog models of the combinational cells that netlists use, from Liberty."""

import argparse
import gzip
import re
import sys
from pathlib import Path


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", nargs="+", type=Path, required=True, help="Liberty files, .gz or plain")
    parser.add_argument("--netlist", nargs="+", type=Path, required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="macro modules, modelled elsewhere")
    parser.add_argument("--out", type=Path, required=True)
    return parser.parse_args()


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(path, cells):
    """Fills cells[name] with {'pins': [(name, direction, function)], 'sequential': bool}."""
    depth = 0
    cell = None
    pin = None
    cell_depth = pin_depth = -1
    with open_text(path) as file:
        for line in file:
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", stripped)
            if match and cell is None:
                cell = {"pins": [], "sequential": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None and pin is None:
                match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", stripped)
                if match and depth == cell_depth + 1:
                    pin = [match.group(1), None, None]
                    pin_depth = depth
                elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", stripped) and depth == cell_depth + 1:
                    cell["sequential"] = True
            elif pin is not None and depth == pin_depth + 1:
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?\s*;", stripped)
                if match:
                    pin[1] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"\s*;", stripped)
                if match:
                    pin[2] = match.group(1)

            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                cell["pins"].append(tuple(pin))
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None


class Expression:
    """Liberty function syntax into a Verilog expression."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        value = self.parse_or()
        if self.peek() is not None:
            raise ValueError("unparsed tail at '{}'".format(self.peek()))
        return value

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_not()]
        # adjacent factors are an AND as well
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", "^", ")", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return "~" + self.parse_not()
        value = self.parse_atom()
        while self.peek() == "'":
            self.take()
            value = "~" + value
        return value

    def parse_atom(self):
        token = self.take()
        if token == "(":
            value = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return value
        if token in ("0", "1"):
            return "1'b" + token
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError("unexpected '{}'".format(token))
        return token


def used_cells(netlists):
    """Module names instantiated in the netlists, with whether any instance has connections."""
    used = {}
    defined = set()
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w]*)\s*\((.?)")
    for path in netlists:
        with open(path, errors="replace") as file:
            for line in file:
                match = re.match(r"^\s*module\s+([A-Za-z_][\w]*)", line)
                if match:
                    defined.add(match.group(1))
                    continue
                match = pattern.match(line)
                if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                    connected = match.group(3) not in (")", "")
                    used[match.group(1)] = used.get(match.group(1), False) or connected
    return used, defined


def main():
    args = parse_args()
    cells = {}
    for lib in args.lib:
        if not lib.is_file():
            print("cell models: no file {}".format(lib), file=sys.stderr)
            return 1
        read_liberty(lib, cells)

    used, defined = used_cells(args.netlist)
    known = set(args.macros) | defined
    lines = []
    problems = []
    counts = {"combinational": 0, "empty": 0, "sequential": 0}
    for name in sorted(used):
        if name in known:
            continue
        cell = cells.get(name)
        if cell is None:
            if used[name]:
                problems.append("{}: not in the Liberty files and has connections".format(name))
            else:
                # fill, tap and decap cells carry no signal
                lines.append("module {} ();\nendmodule\n".format(name))
                counts["empty"] += 1
            continue
        # sequential cells have models of their own
        if cell["sequential"]:
            counts["sequential"] += 1
            continue
        ports = []
        body = []
        for pin, direction, function in cell["pins"]:
            if direction == "input":
                ports.append("input " + pin)
            elif direction == "output":
                ports.append("output " + pin)
                if function is None:
                    problems.append("{}: output {} has no function".format(name, pin))
                    continue
                try:
                    body.append("  assign {} = {};".format(pin, Expression(function).parse()))
                except ValueError as error:
                    problems.append("{}: function '{}' of {}: {}".format(name, function, pin, error))
        lines.append("module {} ({});\n{}\nendmodule\n".format(name, ", ".join(ports), "\n".join(body)))
        counts["combinational"] += 1

    for problem in problems:
        print("cell models: " + problem, file=sys.stderr)
    if problems:
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print("cell models: {} combinational, {} without signals, {} sequential left to their own models".format(
        counts["combinational"], counts["empty"], counts["sequential"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
