#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MODES = ("func", "shift", "bist")
COMMON = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+_common\.sdc)\]$")
HELPER = re.compile(r"^source /opt/signoff/sdc\.tcl$")
REFERENCE = re.compile(r"^(\s*)set outside \[at_mean_arrival (\S+)\]\s*$")
APPLIED = re.compile(r"^set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\](.*) \[get_ports \{(.+)\}\]$")
APPLIED_PIN = re.compile(r"-reference_pin \[get_pins \{(.+?)\}\]")


class Unresolved(Exception):
    pass


def applied_references(path):
    """{clock: {pin}} and {port: pin} of the port delays that a timing session applied."""
    pins, ports = {}, {}
    for line in path.read_text().splitlines():
        match = APPLIED.match(line)
        if not match:
            continue
        direction, clock, options, port = match.groups()
        found = APPLIED_PIN.search(options)
        if not found:
            raise Unresolved(f"{path}: {direction} delay of {port} on {clock} has no reference pin")
        pins.setdefault(clock, set()).add(found.group(1))
        ports[port] = found.group(1)
    if not pins:
        raise Unresolved(f"{path}: no port delay")
    for clock, found in pins.items():
        if len(found) != 1:
            raise Unresolved(f"{path}: {clock} budgets name {len(found)} reference pins: {sorted(found)}")
    return {clock: next(iter(found)) for clock, found in pins.items()}, ports


def closing_brace(text, start):
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise Unresolved(f"unbalanced braces after: {text[start:start + 60]!r}")


def dedent(body):
    lines = body.strip("\n").split("\n")
    return "\n".join(line[2:] if line.startswith("  ") else line for line in lines) + "\n"


def flatten(path):
    """The mode file with the common file inlined and the helper's source dropped."""
    lines = []
    for line in path.read_text().splitlines():
        match = COMMON.match(line.strip())
        if match:
            lines.extend(flatten(path.parent / match.group(1)).splitlines())
        elif HELPER.match(line.strip()):
            continue
        elif re.match(r"^\s*source\b", line):
            raise Unresolved(f"{path}: can't inline: {line.strip()}")
        else:
            lines.append(line)
    return "\n".join(lines) + "\n"


def condition_value(condition, names):
    """An if condition made of [info exists NAME] alone, or None."""
    terms = re.split(r"\s*(\|\||&&)\s*", condition.strip())
    expression = []
    for term in terms:
        if term in ("||", "&&"):
            expression.append("or" if term == "||" else "and")
            continue
        match = re.fullmatch(r"(!?)\[info exists (\w+)\]", term)
        if not match:
            return None
        value = match.group(2) in names
        expression.append(str(not value if match.group(1) else value))
    return eval(" ".join(expression))


def prune_branches(text):
    """Keep the taken branch of an if on [info exists ...] whose branches hold a budget."""
    names = set()
    output = []
    position = 0
    for match in re.finditer(r"^(set (\w+) |if \{)", text, re.M):
        if match.start() < position:
            continue
        if match.group(2):
            names.add(match.group(2))
            continue
        condition_end = closing_brace(text, match.end() - 1)
        body_start = text.index("{", condition_end + 1)
        body_end = closing_brace(text, body_start)
        end = body_end + 1
        other = ""
        rest = re.match(r" else \{", text[end:])
        if rest:
            other_start = end + rest.end() - 1
            other_end = closing_brace(text, other_start)
            other = text[other_start + 1:other_end]
            end = other_end + 1
        body = text[body_start + 1:body_end]
        if "at_mean_arrival" not in body + other:
            continue
        value = condition_value(text[match.end():condition_end], names)
        if value is None:
            raise Unresolved(f"can't decide: if {{{text[match.end():condition_end]}}}")
        output.append(text[position:match.start()])
        output.append(dedent(body if value else other))
        position = end + 1 if text[end:end + 1] == "\n" else end
    output.append(text[position:])
    return "".join(output)


def unroll_loops(text):
    """Unroll a foreach whose body picks a reference for a clock held in a loop variable."""
    pattern = re.compile(r"^foreach \{([\w ]+)\} \[list ((?:[^\]\\]|\\\n)+)\] \{", re.M)
    output = []
    position = 0
    for match in pattern.finditer(text):
        body_end = closing_brace(text, match.end() - 1)
        body = text[match.end():body_end]
        if not re.search(r"at_mean_arrival \$", body):
            continue
        names = match.group(1).split()
        values = match.group(2).replace("\\\n", " ").split()
        if len(values) % len(names):
            raise Unresolved(f"foreach {{{match.group(1)}}}: {len(values)} values for {len(names)} names")
        output.append(text[position:match.start()])
        for first in range(0, len(values), len(names)):
            step = dict(zip(names, values[first:first + len(names)]))
            label = " ".join(f"{name} {value}" for name, value in step.items())
            expanded = body
            for name, value in step.items():
                expanded = re.sub(rf"\${name}\b", lambda _: value, expanded)
            output.append(f"# {label}\n" + dedent(expanded))
        end = body_end + 1
        position = end + 1 if text[end:end + 1] == "\n" else end
    output.append(text[position:])
    return "".join(output)


def resolve_budgets(text, references):
    """Write each budget's clock and reference pin out in place of $outside."""
    lines = []
    clock = None
    for number, line in enumerate(text.splitlines(), 1):
        match = REFERENCE.match(line)
        if match:
            clock = match.group(2)
            if clock.startswith("$"):
                raise Unresolved(f"line {number}: reference for a clock in a variable: {line.strip()}")
            if clock not in references:
                raise Unresolved(f"line {number}: no reference pin picked for {clock}")
            continue
        if "at_mean_arrival" in line or "mean_clock_arrival" in line:
            raise Unresolved(f"line {number}: unresolved: {line.strip()}")
        if "{*}$outside" in line:
            if not re.match(r"^\s*set_(input|output)_delay ", line):
                raise Unresolved(f"line {number}: budget outside a port delay: {line.strip()}")
            if clock is None:
                raise Unresolved(f"line {number}: budget ahead of its reference: {line.strip()}")
            words = f"-clock {clock} -reference_pin [get_pins {{{references[clock]}}}]"
            line = line.replace("{*}$outside", words)
        elif "$outside" in line:
            raise Unresolved(f"line {number}: unresolved: {line.strip()}")
        lines.append(line)
    return "\n".join(lines) + "\n"


def squeeze_blank_lines(text):
    return re.sub(r"\n{3,}", "\n\n", text).lstrip("\n")


def write_mode(design, mode, constraints, session_dir, corner, others, out_dir, suffix=""):
    references, ports = applied_references(session_dir / f"applied_{mode}_{corner}.sdc")
    notes = []
    for other in others:
        other_references, other_ports = applied_references(session_dir / f"applied_{mode}_{other}.sdc")
        if set(other_ports) != set(ports):
            raise Unresolved(f"{design} {mode}: {corner} and {other} budget different ports")
        for clock, pin in sorted(references.items()):
            if other_references.get(clock) != pin:
                notes.append(f"{design} {mode} {clock}: {corner} picks {pin}, {other} picks {other_references.get(clock)}")

    source = constraints / f"{design}_{mode}.sdc"
    text = unroll_loops(prune_branches(flatten(source)))
    text = resolve_budgets(text, references)
    lead = (f"# written by scripts/handoff_sdc.py from {source.name}, with each port budget counted from the register\n"
            f"# nearest the mean clock arrival of the final layout at the {corner} corner\n\n")
    out = out_dir / f"{design}_{mode}{suffix}.sdc"
    out.write_text(lead + squeeze_blank_lines(text))
    return out, references, notes


def main():
    parser = argparse.ArgumentParser(description="Stand-alone hand-off SDCs from the committed constraints.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--constraints", type=pathlib.Path, default=pathlib.Path("constraints"))
    parser.add_argument("--sessions", type=pathlib.Path, required=True,
                        help="folder with the timing sessions' applied_MODE_CORNER.sdc")
    parser.add_argument("--corner", default="slow", help="corner whose reference pins are written")
    parser.add_argument("--compare", nargs="*", default=["fast"], help="corners whose picks are compared")
    parser.add_argument("--per-corner", action="store_true",
                        help="also write DESIGN_MODE_CORNER.sdc with each corner's own picks")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    table = []
    notes = []
    try:
        for mode in MODES:
            out, references, differences = write_mode(args.design, mode, args.constraints, args.sessions,
                                                      args.corner, args.compare, args.out)
            notes.extend(differences)
            table.extend(f"{args.design}\t{mode}\t{clock}\t{pin}" for clock, pin in sorted(references.items()))
            print(f"wrote {out}")
            if args.per_corner:
                for corner in [args.corner, *args.compare]:
                    out, _, _ = write_mode(args.design, mode, args.constraints, args.sessions, corner, [],
                                           args.out, f"_{corner}")
                    print(f"wrote {out}")
    except (Unresolved, OSError) as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        return 1

    (args.out / "reference_pins.tsv").write_text("\n".join(table) + "\n")
    (args.out / "corner_picks.txt").write_text("".join(f"{note}\n" for note in notes))
    for note in notes:
        print(note)
    if not notes:
        print(f"{args.design}: {args.corner} and {' '.join(args.compare)} pick the same reference pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
