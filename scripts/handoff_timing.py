#!/usr/bin/env python3
import argparse
import concurrent.futures
import gzip
import os
import pathlib
import re
import shlex
import subprocess
import sys

MODES = ("func", "shift", "bist")
CORNERS = ("slow", "typical", "fast")
STA_FIGURES = ("setup", "hold", "unconstrained", "bounded", "untimed_ports", "setup_inner", "hold_inner")
FLOW_FIGURES = ("setup", "hold")
INNER_FIGURES = ("setup_inner", "hold_inner")
FLOW_LIMIT = 1.0
APPLIED_LIMIT = 0.1
# Two delay calculators leave residues that grow with a path's length: an
# arrival may differ by 1 ps or by this share of itself, whichever is more.
# The share is twice the largest seen in the first run of this check (0.125%
# at 926 ps, an accumulator's carry path at SS), not a bound derived apart.
ARRIVAL_SHARE = 0.0025
# share of the worst endpoints other than ports that both timers must list
INNER_OVERLAP = 0.8
# OpenSTA's slack where no path is timed is 1e30 seconds
UNTIMED = 1e20
FLOW_DIR = pathlib.Path(__file__).resolve().parent.parent / "flow"

CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
FALL_ARC = re.compile(r"^\s*timing_type\s*:\s*combinational_fall\s*;")
OPEN_WHEN = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;')


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return path.open()


def mend_liberty(path, folder):
    """Copy of a Liberty file whose clock gates keep their rising edge with SE held at 1.

    The kit's ICG cells put the condition of an open gate on the CLK to GCLK
    combinational_fall arc. OpenSTA takes that condition as false once SE is
    set by case analysis and then drops the default arc too, so no rising
    edge passes a gate held open in shift. The condition is left out of the
    copy. Files without clock gates are read in place.
    """
    with open_text(path) as stream:
        lines = stream.readlines()
    if not any(CELL.match(line) and CELL.match(line).group(1).startswith("ICG") for line in lines):
        return path, 0
    kept = []
    mended = 0
    cell = ""
    group = None
    depth = 0
    for line in lines:
        match = CELL.match(line)
        if match and group is None:
            cell = match.group(1)
        if group is None and TIMING.match(line):
            group = [line]
            depth = line.count("{") - line.count("}")
            continue
        if group is None:
            kept.append(line)
            continue
        group.append((depth, line))
        depth += line.count("{") - line.count("}")
        if depth > 0:
            continue
        head, body = group[0], group[1:]
        fall = cell.startswith("ICG") and any(level == 1 and FALL_ARC.match(text) for level, text in body)
        kept.append(head)
        for level, text in body:
            if fall and level == 1 and OPEN_WHEN.match(text):
                mended += 1
                continue
            kept.append(text)
        group = None
    if group is not None:
        raise ValueError(f"{path}: timing group not closed")
    if not mended:
        raise ValueError(f"{path}: clock gates without an arc to mend")
    copy = folder / path.name.removesuffix(".gz")
    folder.mkdir(parents=True, exist_ok=True)
    copy.write_text("".join(kept))
    return copy, mended


def read_figures(path):
    figures = {}
    if not path.is_file():
        return figures
    for line in path.read_text().splitlines():
        key, _, value = line.replace("\t", " ").partition(" ")
        figures[key] = float(value)
    return figures


def session_problems(log, sdc):
    """Errors of a session, and warnings that point at its constraints."""
    problems = []
    name = pathlib.Path(sdc).name
    for line in log.read_text(errors="replace").splitlines():
        if re.match(r"^(Error|\[ERROR)", line) or (re.match(r"^(Warning|\[WARNING)", line) and name in line):
            problems.append(line.strip())
    return problems


def run_session(command, script, environment, figure_names, out, name, timeout):
    out.mkdir(parents=True, exist_ok=True)
    figures = out / f"{name}.figures"
    log = out / f"{name}.log"
    figures.unlink(missing_ok=True)
    environment = dict(os.environ, FIGURES=str(figures), **environment)
    problems = []
    try:
        with log.open("w") as stream:
            status = subprocess.run([*command, str(script)], env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
        if status:
            problems.append(f"{command[0]} exited with {status}")
    except subprocess.TimeoutExpired:
        problems.append(f"{command[0]} ran over {timeout} s")
    except OSError as error:
        problems.append(f"{command[0]} did not start: {error}")
    if log.is_file():
        problems.extend(session_problems(log, environment["MODE_SDC"]))
    found = read_figures(figures)
    missing = [key for key in figure_names if key not in found]
    for key in ("setup", "hold"):
        if key in found and abs(found[key]) > UNTIMED:
            problems.append(f"no {key} path timed")
            del found[key]
    if missing:
        problems.append(f"no {', '.join(missing)} in {figures}")
    return found, problems, log


def read_endpoints(path):
    """Endpoint rows of a session: (check, kind, endpoint) -> figures in ps."""
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["check", "kind", "endpoint", "start", "slack", "arrival", "required",
                                               "clock"]:
        raise ValueError(f"{path}: not an endpoint table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 8 or fields[0] not in ("setup", "hold") or fields[1] not in ("inner", "port"):
            raise ValueError(f"{path}:{number}: unreadable line")
        rows[fields[0], fields[1], fields[2]] = dict(start=fields[3], **dict(zip(("slack", "arrival", "required", "clock"),
                                                                           map(float, fields[4:]))))
    return rows


def compare_endpoints(sta, model):
    """Largest differences between two sessions' endpoint tables, and what does not match."""
    problems = []
    gaps = {}
    for check in ("setup", "hold"):
        ports = [{key[2] for key in table if key[:2] == (check, "port")} for table in (sta, model)]
        if ports[0] != ports[1]:
            problems.append(f"{check}: {len(ports[0] ^ ports[1])} output ports timed by one session only")
        inner = [{key[2] for key in table if key[:2] == (check, "inner")} for table in (sta, model)]
        if not inner[0] or len(inner[0] & inner[1]) < INNER_OVERLAP * min(len(inner[0]), len(inner[1])):
            problems.append(f"{check}: {len(inner[0] & inner[1])} of {len(inner[0])} worst endpoints in both sessions")
    common = sorted(set(sta) & set(model))

    def largest(keys, figure):
        if not keys:
            return 0.0, "-"
        key = max(keys, key=lambda key: abs(sta[key][figure] - model[key][figure]))
        return sta[key][figure] - model[key][figure], key[2]

    def over(keys, figure):
        allowed = {key: max(FLOW_LIMIT, ARRIVAL_SHARE * abs(sta[key][figure])) for key in keys}
        return [f"{figure} at {key[2]} ({key[0]}) {sta[key][figure] - model[key][figure]:+.2f} ps of "
                f"{sta[key][figure]:.1f} ps, over {allowed[key]:.2f} ps"
                for key in keys if abs(sta[key][figure] - model[key][figure]) > allowed[key]]

    inner = [key for key in common if key[1] == "inner"]
    ports = [key for key in common if key[1] == "port"]
    # Arrivals of worst paths from the same register. A path from an input
    # port counts from the reference arrival of the port's budget, which the
    # timers take from different sides, as at output ports.
    same = [key for key in common if sta[key]["start"] == model[key]["start"]]
    registers = [key for key in same if "/" in sta[key]["start"]]
    from_ports = [key for key in same if "/" not in sta[key]["start"]]
    gaps["arrival"] = largest(registers, "arrival")
    gaps["input arrival"] = largest(from_ports, "arrival")
    gaps["input slack"] = largest(from_ports, "slack")
    gaps["clock"] = largest(inner, "clock")
    gaps["required"] = largest(inner, "required")
    gaps["port slack"] = largest(ports, "slack")
    gaps["port reference"] = largest(ports, "clock")
    gaps["endpoints"] = (len(common), "")
    gaps["other start"] = (len(common) - len(same), "")
    if len(same) < INNER_OVERLAP * len(common):
        problems.append(f"{len(same)} of {len(common)} endpoints have worst paths from the same start")
    problems += over(registers, "arrival") + over(inner, "clock")
    return gaps, problems


def difference(figures, reference):
    if all(key in figures and key in reference for key in FLOW_FIGURES):
        return max(abs(figures[key] - reference[key]) for key in FLOW_FIGURES)
    return None


def main():
    parser = argparse.ArgumentParser(description="Time a hand-off folder in OpenSTA and in the flow's timer, "
                                                 "and compare with the flow's final timing.")
    parser.add_argument("folder", type=pathlib.Path, help="hand-off folder of one level, named after the design")
    parser.add_argument("--flow", type=pathlib.Path, required=True,
                        help="the flow's final timing sessions: flow_MODE_CORNER.tsv and applied_MODE_CORNER.sdc")
    parser.add_argument("--slow-libs", required=True, help="kit Liberty of the slow corner")
    parser.add_argument("--typical-libs", required=True, help="kit Liberty of the typical corner")
    parser.add_argument("--fast-libs", required=True, help="kit Liberty of the fast corner")
    parser.add_argument("--lefs", required=True, help="kit LEFs: technology, cells and macros")
    parser.add_argument("--block", type=pathlib.Path, action="append", default=[],
                        help="hand-off folder of a block, whose LEF and func view of each corner are read")
    parser.add_argument("--flow-timer", required=True, help="command line of the flow's timer, without the script")
    parser.add_argument("--timer-model", type=pathlib.Path, required=True,
                        help="script that sets the flow's timer to OpenSTA's delay model, for the model session")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    args = parser.parse_args()

    folder = args.folder.resolve()
    design = folder.name
    out = args.out.resolve()
    kit = {"slow": args.slow_libs.split(), "typical": args.typical_libs.split(), "fast": args.fast_libs.split()}
    failures = []

    def handoff_sdc(mode, corner):
        return folder / f"{design}_{mode}_{corner}.sdc"

    blocks = [block.resolve() for block in args.block]
    required = [folder / f"{design}.v", folder / f"{design}.spef", *args.lefs.split(),
                *(handoff_sdc(mode, corner) for mode in MODES for corner in CORNERS),
                *(args.flow / f"applied_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS),
                *(block / f"{block.name}.lef" for block in blocks),
                *(block / f"{block.name}_{corner}.lib" for block in blocks for corner in CORNERS),
                *(lib for corner in CORNERS for lib in kit[corner]), args.timer_model]
    failures.extend(f"missing {path}" for path in required if not pathlib.Path(path).is_file())
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    # kit Liberty as timed by each session
    sta_libs = {}
    flow_libs = {}
    mended = {}
    for corner in CORNERS:
        views = [str(block / f"{block.name}_{corner}.lib") for block in blocks]
        flow_libs[corner] = kit[corner] + views
        sta_libs[corner] = []
        for lib in kit[corner]:
            try:
                copy, count = mend_liberty(pathlib.Path(lib), out / "liberty")
            except (OSError, ValueError) as error:
                failures.append(f"Liberty copy: {error}")
                continue
            if count:
                mended[copy.name] = count
            sta_libs[corner].append(str(copy))
        sta_libs[corner] += views
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    lefs = " ".join([*args.lefs.split(), *(str(block / f"{block.name}.lef") for block in blocks)])

    sta = ["sta", "-threads", "1", "-no_init", "-no_splash", "-exit"]
    timer = shlex.split(args.flow_timer)
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode in MODES:
            for corner in CORNERS:
                common = dict(HANDOFF_DIR=str(folder), DESIGN=design)
                handoff = str(handoff_sdc(mode, corner))
                applied = str((args.flow / f"applied_{mode}_{corner}.sdc").resolve())
                sessions[mode, corner, "timer"] = pool.submit(
                    run_session, timer, FLOW_DIR / "handoff_flow_timing.tcl",
                    dict(common, MODE_SDC=handoff, CORNER_LIBS=" ".join(flow_libs[corner]), LEFS=lefs, THREADS="1"),
                    FLOW_FIGURES, out, f"timer_{mode}_{corner}", args.timeout)
                sessions[mode, corner, "model"] = pool.submit(
                    run_session, timer, FLOW_DIR / "handoff_flow_timing.tcl",
                    dict(common, MODE_SDC=handoff, CORNER_LIBS=" ".join(flow_libs[corner]), LEFS=lefs, THREADS="1",
                         TIMER_MODEL=str(args.timer_model.resolve())),
                    FLOW_FIGURES + INNER_FIGURES, out, f"model_{mode}_{corner}", args.timeout)
                sessions[mode, corner, "sta"] = pool.submit(
                    run_session, sta, FLOW_DIR / "handoff_timing.tcl",
                    dict(common, MODE_SDC=handoff, CORNER_LIBS=" ".join(sta_libs[corner])),
                    STA_FIGURES, out, f"handoff_{mode}_{corner}", args.timeout)
                sessions[mode, corner, "applied"] = pool.submit(
                    run_session, sta, FLOW_DIR / "handoff_timing.tcl",
                    dict(common, MODE_SDC=applied, CORNER_LIBS=" ".join(sta_libs[corner])),
                    STA_FIGURES, out, f"applied_{mode}_{corner}", args.timeout)

    rows = []
    comparisons = []
    for mode in MODES:
        for corner in CORNERS:
            case = f"{mode} {corner}"
            results = {}
            for kind, label in (("timer", "flow timer"), ("model", "flow timer, OpenSTA's model"), ("sta", "OpenSTA"),
                                ("applied", "flow constraints in OpenSTA")):
                results[kind], problems, log = sessions[mode, corner, kind].result()
                failures.extend(f"{case} {label}: {problem} ({log})" for problem in problems)
            timer_figures, model, handoff, applied = results["timer"], results["model"], results["sta"], results["applied"]
            flow_tsv = args.flow / f"flow_{mode}_{corner}.tsv"
            flow = read_figures(flow_tsv)
            failures.extend(f"{case}: no flow {key} in {flow_tsv}" for key in FLOW_FIGURES if key not in flow)

            if handoff.get("unconstrained", 0):
                failures.append(f"{case}: {int(handoff['unconstrained'])} unconstrained endpoints "
                                f"({out / f'handoff_{mode}_{corner}.unconstrained'})")
            if handoff.get("untimed_ports", 0):
                failures.append(f"{case}: {int(handoff['untimed_ports'])} ports without a setup or hold path")
            timer_gap = difference(timer_figures, flow)
            sta_gap = difference(handoff, flow)
            applied_gap = difference(handoff, applied)
            if timer_gap is not None and timer_gap > FLOW_LIMIT:
                failures.append(f"{case}: flow timer on the hand-off {timer_gap:.2f} ps from the flow")
            if applied_gap is not None and applied_gap > APPLIED_LIMIT:
                failures.append(f"{case}: hand-off SDC {applied_gap:.2f} ps from the flow's constraints in OpenSTA")
            # OpenSTA against the flow's timer set to OpenSTA's delay model, endpoint by endpoint
            try:
                gaps, problems = compare_endpoints(read_endpoints(out / f"handoff_{mode}_{corner}.endpoints"),
                                                   read_endpoints(out / f"model_{mode}_{corner}.endpoints"))
            except (OSError, ValueError) as error:
                gaps, problems = {}, [str(error)]
            failures.extend(f"{case} OpenSTA against the model session: {problem}" for problem in problems)
            comparisons.append((case, gaps))

            def shown(figures, key, digits=1):
                return f"{figures[key]:.{digits}f}" if key in figures else "-"

            def gap(value):
                return "-" if value is None else f"{value:.2f}"

            rows.append([mode, corner, shown(handoff, "setup"), shown(handoff, "hold"),
                         shown(handoff, "unconstrained", 0), shown(handoff, "untimed_ports", 0),
                         shown(handoff, "bounded", 0), shown(timer_figures, "setup"), shown(timer_figures, "hold"),
                         shown(flow, "setup"), shown(flow, "hold"), gap(timer_gap), gap(sta_gap), gap(applied_gap),
                         shown(model, "setup"), shown(model, "hold"), gap(difference(handoff, model)),
                         *(f"{gaps[figure][0]:+.2f}" if figure in gaps else "-"
                           for figure in ("arrival", "clock", "required", "port slack"))])

    header = ["mode", "corner", "setup", "hold", "unconstrained", "untimed ports", "max delay only",
              "timer setup", "timer hold", "flow setup", "flow hold", "timer - flow", "OpenSTA - flow",
              "OpenSTA - flow SDC", "model setup", "model hold", "OpenSTA - model", "arrival", "clock",
              "required", "port slack"]
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    lines = [f"{design}: hand-off folder timed in OpenSTA and in the flow's timer, against the flow's final timing (ps)",
             ""]
    for row in [header, *rows]:
        lines.append("  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines += ["",
              "setup, hold, unconstrained, untimed ports: OpenSTA on the hand-off folder with the corner's SDC.",
              "Unconstrained endpoints leave out those whose every path is a max delay path from an unclocked",
              "port (max delay only, listed in handoff_MODE_CORNER.bounded). Untimed ports have no setup path,",
              "or no hold path and no hold false path. timer: the flow's timer on the hand-off folder. flow: the",
              "flow's final timing session on the final database. Differences are the larger of setup and hold.",
              f"timer - flow fails over {FLOW_LIMIT:.0f} ps, OpenSTA - flow SDC (the flow's applied constraints",
              f"read in OpenSTA) over {APPLIED_LIMIT} ps, and OpenSTA - flow is reported only.",
              "",
              "",
              "model: the flow's timer on the hand-off folder with OpenSTA's model of a gate's inputs (one at a",
              "time, not switching together). OpenSTA and the model session are compared endpoint by endpoint",
              "on every output port and the worst endpoints that are not ports, for setup and hold. arrival",
              "(data arrival, endpoints whose worst paths start at the same register in both) and clock",
              "(capture clock arrival, endpoints other than ports) fail over 1 ps or",
              f"{100 * ARRIVAL_SHARE:.2f}% of the arrival, whichever is more. required (required time, endpoints",
              "other than ports), input arrival and slack (paths from input ports, whose budgets count from a",
              "reference arrival) and port slack (output ports) are the largest differences, reported only.",
              "Each is OpenSTA less the model session.",
              "",
              "OpenSTA reads copies of the kit's sequential Liberty without the open-gate condition on the ICG",
              "cells' CLK to GCLK fall arc:"]
    lines += [f"  {name}: {count} arcs" for name, count in sorted(mended.items())]
    table = "\n".join(lines) + "\n"
    print(table)

    details = ["", "Largest endpoint differences, OpenSTA less the flow's timer with OpenSTA's model (ps):"]
    for case, gaps in comparisons:
        if gaps:
            details.append(f"  {case}: {int(gaps['endpoints'][0])} endpoints, {int(gaps['other start'][0])} with worst "
                           "paths from other starts; " + "; ".join(
                f"{figure} {gaps[figure][0]:+.2f} at {gaps[figure][1]}"
                for figure in ("arrival", "clock", "required", "input arrival", "input slack", "port slack",
                               "port reference")))
    out.mkdir(parents=True, exist_ok=True)
    (out / "table.txt").write_text(table + "\n".join(details) + "\n")
    print("\n".join(details))

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{design}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
