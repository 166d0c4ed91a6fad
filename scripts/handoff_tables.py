#!/usr/bin/env python3
"""Power, cell-share and drop tables for the hand-off, from the check reports of the final netlists."""

import argparse
import datetime
import hashlib
import re
import subprocess
import sys
from pathlib import Path

LOADS = ("workload", "half", "idle")
LOAD_NAMES = {"workload": "full load", "half": "half load", "idle": "idle"}
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


class ReportError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--checks-dir", type=Path, required=True, help="folder of the check reports")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--netlist-copy", action="append", default=[], metavar="NETLIST=COPY",
                        help="take COPY, a byte copy kept by make handoff, for a final netlist whose folder "
                             "was rebuilt after the checks had read it")
    return parser.parse_args()


def read_lines(path):
    try:
        return path.read_text().splitlines()
    except OSError as error:
        raise ReportError("cannot read {}: {}".format(path, error.strerror))


def unparsed(path, number, line):
    raise ReportError("{}:{}: unparsed line: {}".format(path, number, line))


def final_stage(source, what):
    if not re.search(r"(^|/)final/final\.(v|odb|spef)$", what):
        raise ReportError("{}: {} is not a final routed view".format(source, what))


def written(path):
    stamp = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M UTC")


def numbers_row(line, count):
    match = re.match(r"^(.+?)\s+((?:{0}\s+){{{1}}}{0})$".format(NUMBER, count - 1), line)
    if not match:
        return None
    return match.group(1).strip(), [float(value) for value in match.group(2).split()]


def read_ratios(path):
    """The power check's summary: activity, power by level and load, SRAM figures, verdicts."""
    lines = read_lines(path)
    report = {"loads": {}, "levels": {}, "verdicts": {}, "sram_mw": {}}
    if not lines or lines[0] != "power at the typical corner, standard cells apart from the SRAMs":
        raise ReportError("{}: not a power ratios report".format(path))
    loads = None
    current = None
    for number, line in enumerate(lines[1:], 2):
        text = line.strip()
        if not text:
            continue
        match = re.match(r"^(\w+)\s+activity (\S+) \(scope (\S+?)(?:, \S+)?\)$", line)
        if match and loads is None:
            current = match.group(1)
            report["loads"][current] = {"activity": match.group(2), "scope": match.group(3)}
            continue
        match = re.match(r"^\s+window ({0}) to ({0}) ns$".format(NUMBER), line)
        if match and current and loads is None:
            report["loads"][current]["window"] = (float(match.group(1)), float(match.group(2)))
            continue
        if re.match(r"^\s+top wires: no SPEF read", line):
            raise ReportError("{}:{}: the top was read without its extraction".format(path, number))
        if text.startswith("mW "):
            loads = text.split()[1:]
            continue
        if loads is not None:
            row = numbers_row(text, len(loads))
            if row:
                label, values = row
                report["levels"][label] = dict(zip(loads, values))
                continue
        match = re.match(r"^SRAMs at access rate: (.+) mW accessed every cycle, ({}) mW disabled$".format(NUMBER), text)
        if match:
            for item in match.group(1).split(", "):
                cell, value = item.split()
                report["sram_mw"][cell] = float(value)
            report["sram_off_mw"] = float(match.group(2))
            continue
        if text.startswith("pins annotated: "):
            continue
        if re.match(r"^\w+: \d+ of \d+ SRAM enables have no activity of their own$", text):
            report.setdefault("sram_notes", []).append(text)
            continue
        match = re.match(r"^(\w+) / (\w+)\s+({0})%\s+limit ({0})%\s+(ok|over)$".format(NUMBER), text)
        if match:
            report["verdicts"][match.group(1)] = {"full": match.group(2), "pct": float(match.group(3)),
                                                  "limit": float(match.group(4)), "verdict": match.group(5)}
            continue
        if text in ("PASS power ratios", "FAIL power ratios"):
            report["result"] = text.split()[0]
            continue
        if line.startswith("  ") and report.get("verdicts"):
            raise ReportError("{}:{}: the power check failed: {}".format(path, number, text))
        unparsed(path, number, line)
    if "result" not in report:
        raise ReportError("{}: no verdict line".format(path))
    missing = [load for load in LOADS if load not in report["loads"] or load not in (loads or [])]
    if missing:
        raise ReportError("{}: no figures for {}".format(path, ", ".join(missing)))
    for label in ("top cells", "standard cells", "SRAMs, Liberty", "SRAMs, at access rate"):
        if label not in report["levels"]:
            raise ReportError("{}: no row '{}'".format(path, label))
    for load in ("half", "idle"):
        if load not in report["verdicts"]:
            raise ReportError("{}: no ratio for {}".format(path, load))
    if not report["sram_mw"]:
        raise ReportError("{}: no SRAM figures".format(path))
    return report


def read_inputs(path):
    inputs = {}
    for number, line in enumerate(read_lines(path), 1):
        match = re.match(r"^(\w+) (\S+)$", line)
        if not match:
            unparsed(path, number, line)
        inputs[match.group(1)] = match.group(2)
    for key in ("activity", "top_netlist", "top_spef", "part_netlist", "part_spef"):
        if key not in inputs:
            raise ReportError("{}: no {}".format(path, key))
        if key != "activity":
            final_stage(path, inputs[key])
    return inputs


def read_srams(path):
    srams = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if len(fields) != 4 or not re.match(r"^{}$".format(NUMBER), fields[2]):
            unparsed(path, number, line)
        srams[fields[0].replace("\\", "")] = (fields[1], float(fields[2]))
    if not srams:
        raise ReportError("{}: no SRAMs".format(path))
    return srams


def read_instances(path):
    """Total power of every instance in W."""
    powers = {}
    header = [r"^\s*Internal\s+Switching\s+Leakage\s+Total$",
              r"^\s*Power\s+Power\s+Power\s+Power \(Watts\)$",
              r"^-+$"]
    pattern = re.compile(r"^\s*(?:{0})\s+(?:{0})\s+(?:{0})\s+({0})\s+(\S+)$".format(NUMBER))
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                line = line.rstrip("\n")
                if number <= len(header):
                    if not re.match(header[number - 1], line):
                        unparsed(path, number, line)
                    continue
                match = pattern.match(line)
                if not match:
                    unparsed(path, number, line)
                powers[match.group(2).replace("\\", "")] = float(match.group(1))
    except OSError as error:
        raise ReportError("cannot read {}: {}".format(path, error.strerror))
    if not powers:
        raise ReportError("{}: no instances".format(path))
    return powers


def read_load(folder, ratios, load):
    """SRAM power by macro for one load, checked against the power check's summary."""
    inputs = read_inputs(folder / "inputs.txt")
    srams = read_srams(folder / "srams.tsv")
    powers = read_instances(folder / "instances.rpt")
    by_cell = {}
    levels = {}
    for name, power in powers.items():
        if name in srams:
            continue
        level = name.split("/", 1)[0] if "/" in name else "top cells"
        levels[level] = levels.get(level, 0.0) + power * 1e3
    for name, (cell, rate) in srams.items():
        if name not in powers:
            raise ReportError("{}: SRAM {} has no power".format(folder / "instances.rpt", name))
        if cell not in ratios["sram_mw"]:
            raise ReportError("{}: no figure for {}".format(folder / "srams.tsv", cell))
        entry = by_cell.setdefault(cell, {"count": 0, "rate": 0.0, "estimate": 0.0, "liberty": 0.0})
        entry["count"] += 1
        entry["rate"] += rate
        entry["estimate"] += rate * ratios["sram_mw"][cell] + (1.0 - rate) * ratios["sram_off_mw"]
        entry["liberty"] += powers[name] * 1e3

    # the summary must come from these same reports
    checks = [(label, levels.get(label, 0.0)) for label in ratios["levels"]
              if label == "top cells" or label.startswith("u_part")]
    checks += [("standard cells", sum(levels.values())),
               ("SRAMs, Liberty", sum(entry["liberty"] for entry in by_cell.values())),
               ("SRAMs, at access rate", sum(entry["estimate"] for entry in by_cell.values()))]
    for label, value in checks:
        stated = ratios["levels"][label][load]
        if abs(stated - value) > 0.006 + 1e-4 * abs(value):
            raise ReportError("{}: {} gives {:.2f} mW for {}, the power summary {:.2f}".format(
                folder, label, value, load, stated))
    return {"inputs": inputs, "srams": by_cell}


def read_shares(path, design):
    lines = read_lines(path)
    report = {"rows": {}, "notes": []}
    match = re.match(r"^gated flops and SLVT cells, (\S+) \((\S+)\)$", lines[0] if lines else "")
    if not match or match.group(1) != design:
        raise ReportError("{}: not a cell share report of {}".format(path, design))
    report["database"] = match.group(2)
    final_stage(path, report["database"])
    for number, line in enumerate(lines[1:], 2):
        text = line.strip()
        if text.startswith("level ") or not text:
            continue
        match = re.match(r"^(top cells|mvm_partition|whole design)\s+(\d+\s+)?(\d+)\s+(\d+)\s+(\d+)\s+({0})\s+(\d+)"
                         r"\s+(\d+)\s+({0})$".format(NUMBER), text)
        if match:
            report["rows"][match.group(1)] = {
                "copies": int(match.group(2)) if match.group(2) else None,
                "flops": int(match.group(3)), "gated": int(match.group(4)), "by_port": int(match.group(5)),
                "gated_pct": float(match.group(6)), "cells": int(match.group(7)), "slvt": int(match.group(8)),
                "slvt_pct": float(match.group(9))}
            continue
        match = re.match(r"^limits: at least ({0})% of flops behind a clock gate \(\S+\), at most ({0})% SLVT$"
                         .format(NUMBER), text)
        if match:
            report["gated_min"], report["slvt_max"] = float(match.group(1)), float(match.group(2))
            continue
        match = re.match(r"^left out of the cells: (\d+) tap, (\d+) fill$", text)
        if match:
            report["tap"], report["fill"] = int(match.group(1)), int(match.group(2))
            continue
        if re.match(r"^(flavors at this level|blocks apart|blocks in each \w+): .+$", text) or \
                re.match(r"^\d+ flops clocked straight from port \w+$", text):
            report["notes"].append(text)
            continue
        if text in ("PASS cell shares " + design, "FAIL cell shares " + design):
            report["result"] = text.split()[0]
            continue
        if line.startswith("  ") and "rows" in report:
            report.setdefault("failures", []).append(text)
            continue
        unparsed(path, number, line)
    for key in ("result", "gated_min", "slvt_max", "tap"):
        if key not in report:
            raise ReportError("{}: no {} line".format(path, key))
    return report


def read_drop(path, design):
    lines = read_lines(path)
    report = {"rows": {}, "failures": []}
    match = re.match(r"^static drop at ({0}) x (\w+) power, supply ({0}) V, (\S+) \((\S+)\)$".format(NUMBER),
                     lines[0] if lines else "")
    if not match or match.group(4) != design:
        raise ReportError("{}: not a drop report of {}".format(path, design))
    report["scale"], report["load"], report["supply"] = float(match.group(1)), match.group(2), float(match.group(3))
    report["database"] = match.group(5)
    final_stage(path, report["database"])
    for number, line in enumerate(lines[1:], 2):
        text = line.strip()
        if not text or text.startswith("level "):
            continue
        match = re.match(r"^cell power: .+ \(activity (\S+)\)$", text)
        if match:
            report["activity"] = match.group(1)
            continue
        match = re.match(r"^(SRAMs|fed at|partitions|cells from copy|drop mV is) ?:? ?(.*)$", text)
        if match:
            report.setdefault("notes", {})[match.group(1)] = match.group(2)
            continue
        match = re.match(r"^(\S+)\s+(VDD|VSS)\s+({0})\s+({0})\s+({0})\s+({0})\s+({0}|-)\s+({0})\s+(ok|over)$"
                         .format(NUMBER), text)
        if match:
            if match.group(1) != design:
                unparsed(path, number, line)
            report["rows"][match.group(2)] = {
                "power": float(match.group(3)), "drop_mv": float(match.group(4)), "drop_pct": float(match.group(5)),
                "cells_mv": float(match.group(6)),
                "parts_mv": None if match.group(7) == "-" else float(match.group(7)),
                "limit": float(match.group(8)), "verdict": match.group(9)}
            continue
        if re.match(r"^\d+ of \d+ instances without a power figure, taken as 0$", text):
            report["unpowered"] = text
            continue
        if text in ("PASS static drop " + design, "FAIL static drop " + design):
            report["result"] = text.split()[0]
            continue
        if line.startswith("  "):
            report["failures"].append(text)
            continue
        unparsed(path, number, line)
    if "result" not in report or set(report["rows"]) != {"VDD", "VSS"}:
        raise ReportError("{}: no verdict, or not both rails".format(path))
    if report["failures"] and not report["rows"]:
        raise ReportError("{}: {}".format(path, "; ".join(report["failures"])))
    return report


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise ReportError("cannot read {}: {}".format(path, error.strerror))
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        raise ReportError("git {} failed: {}".format(" ".join(words), result.stderr.strip()))
    return result.stdout.rstrip()


def stand_in(path, copies):
    """The file that answers for a final view: itself, or the copy of its folder's netlist."""
    for netlist, copy in copies.items():
        if path == netlist or Path(path).parent == Path(netlist).parent:
            return copy
    return path


def check_fresh(report, inputs, copies):
    """A report is stale when a view that it read has been written again since."""
    written_at = report.stat().st_mtime
    for path in inputs:
        source = Path(stand_in(path, copies))
        try:
            mtime = source.stat().st_mtime
        except OSError as error:
            raise ReportError("cannot read {}: {}".format(source, error.strerror))
        if mtime > written_at:
            raise ReportError("{} was written at {}, after {} ({}) had read it; run the checks again".format(
                source, written(source), report, written(report)))


def list_table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append("   * - " + str(row[0]))
        out.extend(("     - " + str(cell)).rstrip() for cell in row[1:])
    return out + [""]


def heading(text):
    return [text, "~" * len(text), ""]


def pct(part, whole):
    return "{:.1f}".format(100.0 * part / whole) if whole else "-"


def main():
    args = parse_args()
    checks = args.checks_dir
    try:
        ratios_path = checks / "power" / "ratios.rpt"
        ratios = read_ratios(ratios_path)
        loads = {load: read_load(checks / "power" / load, ratios, load) for load in LOADS}
        shares = {"part": read_shares(checks / "shares" / "part.rpt", "mvm_partition"),
                  "top": read_shares(checks / "shares" / "top.rpt", "levanzo_mvm")}
        drops = {"part": read_drop(checks / "ir_part" / "ir.rpt", "mvm_partition"),
                 "top": read_drop(checks / "ir_top" / "ir.rpt", "levanzo_mvm")}

        netlists = {}
        for load, data in loads.items():
            for key in ("top_netlist", "part_netlist"):
                netlists.setdefault(data["inputs"][key], set()).add(load)
        if len(netlists) != 2:
            raise ReportError("the three loads were not read on the same two netlists: {}".format(
                ", ".join(sorted(netlists))))
        copies = {}
        for item in args.netlist_copy:
            netlist, _, copy = item.partition("=")
            if netlist not in netlists or not copy:
                raise ReportError("--netlist-copy {}: names no netlist that the power check read".format(item))
            copies[netlist] = copy

        power_reports = [ratios_path] + [checks / "power" / load / "instances.rpt" for load in LOADS]
        for load in LOADS:
            inputs = loads[load]["inputs"]
            views = [inputs[key] for key in ("top_netlist", "top_spef", "part_netlist", "part_spef")]
            for report in power_reports:
                check_fresh(report, views, copies)
        for level in ("part", "top"):
            check_fresh(checks / "shares" / "{}.rpt".format(level), [shares[level]["database"]], copies)
            folder = "ir_part" if level == "part" else "ir_top"
            check_fresh(checks / folder / "ir.rpt", [drops[level]["database"]], copies)
        hashes = {path: sha256(Path(stand_in(path, copies))) for path in sorted(netlists)}
        if shares["top"]["rows"]["mvm_partition"] != shares["part"]["rows"]["mvm_partition"] | {"copies": 8}:
            raise ReportError("the top's share report counts the partition differently from the partition's own")

        commit = git("log", "-1", "--format=%h %s")
        changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()
                   if line[3:] != str(args.out)]
    except ReportError as error:
        print("handoff_tables: FAIL: {}".format(error), file=sys.stderr)
        return 1

    out = [".. generated by scripts/handoff_tables.py (make handoff-tables) from the reports in {}; do not edit"
           .format(checks), ""]
    out.append("These tables were generated at commit {}{}. They were read from the check reports named under "
               "each table, which were written from the final routed netlists below, and the netlists' sha256 "
               "sums identify the build. A hand-off made from the same build lists the same sums in its "
               "SHA256SUMS.".format(
                   commit.split()[0], ", with uncommitted changes to {}".format(
                       ", ".join(changed)) if changed else ""))
    out.append("")
    out += list_table(["Netlist", "sha256"], [[path, "``{}``".format(digest)] for path, digest in hashes.items()])
    for netlist, copy in copies.items():
        out.append("The folder of {} was built again after the checks had read it, so its sha256 and age are "
                   "taken from {}, given on the command line as the hand-off copy of the netlist that the "
                   "checks read.".format(netlist, copy))
        out.append("")

    # standard-cell power
    workload = ratios["loads"]["workload"]
    out += heading("Standard-cell power")
    annotated = ratios["levels"].get("pins annotated, %", {})
    out.append("Run: ``make check-power`` ({}, written {}, verdict {}). Power at the typical corner with the "
               "extraction of both levels, from the SAIF of three testbench runs on the final netlists, with "
               "{} of the pins annotated:".format(
                   ratios_path, written(ratios_path), ratios["result"],
                   " and ".join(sorted({"{:.1f}%".format(value) for value in annotated.values()})) or "none"))
    out.append("")
    for load in LOADS:
        window = ratios["loads"][load]["window"]
        out.append("- {}: ``{}``, {:,.3f} to {:,.3f} ns".format(
            LOAD_NAMES[load], ratios["loads"][load]["activity"], *window))
    out.append("")
    out.append("SRAMs are left out here and given below. The limits bind the whole block. The rows of each "
               "level are given for the integration's own budgets.")
    out.append("")
    levels = ratios["levels"]
    part_rows = sorted(label for label in levels if label.startswith("u_part"))
    rows = []

    def power_row(name, values):
        full = values["workload"]
        return [name] + ["{:.2f}".format(values[load]) for load in LOADS] + \
               [pct(values["half"], full), pct(values["idle"], full)]

    rows.append(power_row("top cells (levanzo_mvm)", levels["top cells"]))
    for label in part_rows:
        rows.append(power_row("{} (mvm_partition)".format(label.split(".")[0]), levels[label]))
    together = {load: sum(levels[label][load] for label in part_rows) for load in LOADS}
    rows.append(power_row("eight partitions", together))
    rows.append(power_row("whole block", levels["standard cells"]))
    half, idle = ratios["verdicts"]["half"], ratios["verdicts"]["idle"]
    rows.append(["limit, whole block", "", "", "", "{:.0f} ({})".format(half["limit"], half["verdict"]),
                 "{:.0f} ({})".format(idle["limit"], idle["verdict"])])
    out += list_table(["Level", "Full load (mW)", "Half load (mW)", "Idle (mW)", "Half / full (%)",
                       "Idle / full (%)"], rows)

    # SRAM power
    out += heading("SRAM power (estimate)")
    figures = ", ".join("{} mW for a {}".format(value, cell) for cell, value in ratios["sram_mw"].items())
    out.append("Run: ``make check-power``, as above, with the SRAM enables' activity from the same SAIF. "
               "The fakeram macros are the kit's stand-ins, with a typical view only, so both columns "
               "are estimates. The requirements' column takes {} accessed on every cycle and "
               "{} mW disabled, weighted by each macro's access rate. The Liberty column is the typical "
               "fakeram Liberty's internal, switching and leakage power at the same activity.".format(
                   figures, ratios["sram_off_mw"]))
    out.append("")
    for note in ratios.get("sram_notes", []):
        out.append("Note that the power check found {}.".format(note.replace(": ", " load: ", 1)))
        out.append("")
    rows = []
    for load in LOADS:
        for cell, entry in sorted(loads[load]["srams"].items()):
            rows.append([LOAD_NAMES[load], cell, entry["count"], "{:.3f}".format(entry["rate"] / entry["count"]),
                         "{:.2f}".format(entry["estimate"]), "{:.2f}".format(entry["liberty"])])
        rows.append([LOAD_NAMES[load], "all SRAMs", sum(e["count"] for e in loads[load]["srams"].values()), "",
                     "{:.2f}".format(levels["SRAMs, at access rate"][load]),
                     "{:.2f}".format(levels["SRAMs, Liberty"][load])])
    out += list_table(["Load", "Macro", "Count", "Mean access rate", "Requirements' figures (mW)",
                       "Liberty (mW)"], rows)
    out.append("The block's power is the sum of both tables:")
    out.append("")
    rows = []
    for load in LOADS:
        cells = levels["standard cells"][load]
        rows.append([LOAD_NAMES[load], "{:.2f}".format(cells),
                     "{:.2f}".format(cells + levels["SRAMs, at access rate"][load]),
                     "{:.2f}".format(cells + levels["SRAMs, Liberty"][load])])
    out += list_table(["Load", "Standard cells (mW)", "With SRAMs at the requirements' figures (mW)",
                       "With SRAMs from the Liberty (mW)"], rows)

    # clock gating and thresholds
    part, top = shares["part"], shares["top"]
    out += heading("Clock-gated flops and SLVT cells")
    out.append("Run: ``make check-shares`` ({}, written {}, on {}, verdict {}; and {}, written {}, on {}, "
               "verdict {}). A flop counts as "
               "gated when a clock gate drives its clock. Cells are the placed standard cells, tap and fill "
               "cells left out ({:,} and {:,} in a partition, {:,} and {:,} at the top), and SRAMs and "
               "partitions counted apart.".format(
                   checks / "shares" / "part.rpt", written(checks / "shares" / "part.rpt"), part["database"],
                   part["result"], checks / "shares" / "top.rpt", written(checks / "shares" / "top.rpt"),
                   top["database"], top["result"],
                   part["tap"], part["fill"], top["tap"], top["fill"]))
    out.append("")
    rows = []
    for label, row in (("top cells (levanzo_mvm)", top["rows"]["top cells"]),
                       ("one partition (mvm_partition)", part["rows"]["mvm_partition"]),
                       ("whole block, eight partitions and the top", top["rows"]["whole design"])):
        rows.append([label, "{:,}".format(row["flops"]), "{:,}".format(row["gated"]), "{:,}".format(row["by_port"]),
                     "{:.1f}".format(row["gated_pct"]), "{:,}".format(row["cells"]), "{:,}".format(row["slvt"]),
                     "{:.1f}".format(row["slvt_pct"])])
    rows.append(["limit", "", "", "", "at least {:.0f}".format(top["gated_min"]), "", "",
                 "at most {:.0f}".format(top["slvt_max"])])
    out += list_table(["Level", "Flops", "Gated", "Clocked from a port", "Gated (%)", "Cells", "SLVT",
                       "SLVT (%)"], rows)
    port_notes = [note for note in top["notes"] if "clocked straight from port" in note]
    if port_notes:
        out.append("The flops clocked from a port without a gate are at the top: {}.".format(
            ", ".join(re.sub(r" flops clocked straight from port (\w+)", r" on \1", note) for note in port_notes)))
        out.append("")

    # static drop
    out += heading("Static drop at {:g} x full load".format(drops["top"]["scale"]))
    out.append("Run: ``make check-ir`` ({}, written {}, on {}, verdict {}; and {}, written {}, on {}, "
               "verdict {}). Each cell draws "
               "{:g} times its full-load power from the workload run above, and each SRAM {:g} times the "
               "requirements' figure for access on every cycle, at a {:g} V supply. The partition is fed at "
               "its M6 pin straps and drawn by its copy of highest standard-cell power ({}). The top draws "
               "each partition copy along its M6 pins and is fed at the bump plan's points ({}). The two "
               "levels' drops add, so the last rows add the worst of each.".format(
                   checks / "ir_part" / "ir.rpt", written(checks / "ir_part" / "ir.rpt"), drops["part"]["database"],
                   drops["part"]["result"], checks / "ir_top" / "ir.rpt", written(checks / "ir_top" / "ir.rpt"),
                   drops["top"]["database"], drops["top"]["result"],
                   drops["top"]["scale"], drops["top"]["scale"], drops["top"]["supply"],
                   drops["part"]["notes"].get("cells from copy", "").split(",")[0],
                   drops["top"]["notes"].get("fed at", "")))
    out.append("")
    rows = []
    for level, design in (("part", "mvm_partition"), ("top", "levanzo_mvm")):
        for net in ("VDD", "VSS"):
            row = drops[level]["rows"][net]
            rows.append([design, net, "{:.1f}".format(row["power"]), "{:.2f}".format(row["drop_mv"]),
                         "{:.3f}".format(row["drop_pct"]),
                         "{:.2f}".format(row["parts_mv"]) if row["parts_mv"] is not None else "",
                         "{:.2f}".format(row["limit"]), row["verdict"]])
    for net in ("VDD", "VSS"):
        total = drops["part"]["rows"][net]["drop_pct"] + drops["top"]["rows"][net]["drop_pct"]
        limit = drops["part"]["rows"][net]["limit"] + drops["top"]["rows"][net]["limit"]
        millivolts = drops["part"]["rows"][net]["drop_mv"] + drops["top"]["rows"][net]["drop_mv"]
        rows.append(["both levels added", net, "", "{:.2f}".format(millivolts), "{:.3f}".format(total), "",
                     "{:.2f}".format(limit), "ok" if total <= limit else "over"])
    out += list_table(["Level", "Rail", "Power (mW)", "Worst drop (mV)", "Worst drop (%)",
                       "At the partitions' pins (mV)", "Limit (%)", "Verdict"], rows)
    for level in ("part", "top"):
        if "unpowered" in drops[level]:
            out.append("{}: {}.".format(drops[level]["database"], drops[level]["unpowered"]))
            out.append("")

    args.out.write_text("\n".join(out))
    print("handoff_tables: {} from {}".format(args.out, checks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
