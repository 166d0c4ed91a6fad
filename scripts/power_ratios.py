#!/usr/bin/env python3
"""Standard-cell power of each load and its ratio to full load, from report_power."""

import argparse
import re
import sys
from pathlib import Path

WINDOW_NAMES = ["{}.window", "{}.window.txt", "{}_window.txt", "{}.txt"]
TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power-dir", type=Path, required=True)
    parser.add_argument("--activity-dir", type=Path, required=True)
    parser.add_argument("--full", default="workload")
    parser.add_argument("--half", default="half")
    parser.add_argument("--idle", default="idle")
    parser.add_argument("--idle-max-pct", type=float, required=True)
    parser.add_argument("--half-max-pct", type=float, required=True)
    parser.add_argument("--min-annotated-pct", type=float, required=True)
    parser.add_argument("--sram-mw", nargs="+", required=True, metavar="CELL=MW")
    parser.add_argument("--sram-off-mw", type=float, required=True)
    parser.add_argument("--report", type=Path, required=True)
    return parser.parse_args()


def read_instances(path):
    powers = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            continue
        try:
            total = float(fields[3])
        except ValueError:
            continue
        powers[fields[4].replace("\\", "")] = total
    return powers


def read_srams(path):
    srams = {}
    for line in path.read_text().splitlines():
        name, cell, duty, origin = line.split("\t")
        srams[name.replace("\\", "")] = (cell, float(duty), origin)
    return srams


def annotated_share(path):
    counts = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^(\w+)\s+(\d+)$", line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
    total = sum(counts.values())
    if total == 0:
        return 0.0, counts
    return 100.0 * (total - counts.get("unannotated", 0)) / total, counts


def read_window(activity_dir, load):
    for pattern in WINDOW_NAMES:
        path = activity_dir / pattern.format(load)
        if path.is_file():
            break
    else:
        return None, None, "no window file ({})".format(", ".join(p.format(load) for p in WINDOW_NAMES))
    numbers = []
    notes = []
    for line in path.read_text().splitlines():
        found = False
        for token in re.split(r"[\s=:,]+", line.strip()):
            try:
                numbers.append(float(token))
                found = True
            except ValueError:
                pass
        if not found and line.strip():
            notes.append(line.strip())
    if len(numbers) < 2 or numbers[1] <= numbers[0]:
        return None, None, "{} gives no start and end in ns".format(path)
    return (numbers[0], numbers[1]), notes, str(path)


def time_unit_ns(text):
    match = re.match(r"^\s*(\d+)\s*([a-z]+)\s*$", text)
    if not match or match.group(2) not in TIME_UNITS:
        return None
    return int(match.group(1)) * TIME_UNITS[match.group(2)]


def saif_span_ns(path):
    header = {}
    with open(path, errors="replace") as file:
        for line in file:
            if "(INSTANCE" in line:
                break
            match = re.match(r"^\s*\((\w+)\s+(.*?)\s*\)\s*$", line)
            if match:
                header[match.group(1)] = match.group(2).strip('"')
    unit = time_unit_ns(header.get("TIMESCALE", ""))
    if unit is None or "DURATION" not in header:
        return None, header
    return float(header["DURATION"]) * unit, header


def vcd_span_ns(path):
    header = {}
    unit = None
    first = None
    with open(path, errors="replace") as file:
        text = ""
        for line in file:
            text += line
            if "$enddefinitions" in line:
                break
        match = re.search(r"\$timescale\s+(.*?)\s*\$end", text, re.S)
        if match:
            unit = time_unit_ns(match.group(1).replace(" ", ""))
            header["TIMESCALE"] = match.group(1).strip()
        for line in file:
            if line.startswith("#"):
                first = int(line[1:])
                break
    with open(path, "rb") as file:
        file.seek(0, 2)
        file.seek(max(0, file.tell() - (1 << 16)))
        stamps = re.findall(rb"^#(\d+)", file.read(), re.M)
    if unit is None or first is None or not stamps:
        return None, header
    return (int(stamps[-1]) - first) * unit, header


def summarize(args, load, sram_mw):
    """Power of one load by level, or the reason that it can't be judged."""
    folder = args.power_dir / load
    needed = [folder / name for name in ("instances.rpt", "srams.tsv", "annotation.rpt", "inputs.txt")]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        log = args.power_dir / (load + ".log")
        stops = [line for line in log.read_text(errors="replace").splitlines()
                 if line.startswith(("FAIL", "Error"))] if log.is_file() else []
        return {"error": stops[-1] if stops else "missing " + ", ".join(missing)}
    inputs = dict(line.split(" ", 1) if " " in line else (line, "")
                  for line in (folder / "inputs.txt").read_text().splitlines())
    activity = Path(inputs["activity"])
    result = {"activity": str(activity), "scope": inputs["scope"], "top_spef": inputs.get("top_spef", "")}
    problems = []

    window, notes, window_file = read_window(args.activity_dir, load)
    result["notes"] = notes or []
    if window is None:
        problems.append(window_file)
    else:
        result["window"] = window
        span, header = saif_span_ns(activity) if activity.suffix == ".saif" else vcd_span_ns(activity)
        result["program"] = header.get("PROGRAM_NAME", "")
        length = window[1] - window[0]
        if span is None:
            problems.append("{} has no readable duration".format(activity))
        elif abs(span - length) > 0.01 * length:
            problems.append("{} covers {:.1f} ns, its window {:.1f} ns".format(activity.name, span, length))

    share, counts = annotated_share(folder / "annotation.rpt")
    result["annotated_pct"] = share
    if share < args.min_annotated_pct:
        problems.append("{:.1f}% of pins annotated, below {:.0f}%".format(share, args.min_annotated_pct))

    powers = read_instances(folder / "instances.rpt")
    srams = read_srams(folder / "srams.tsv")
    levels = {}
    for name, power in powers.items():
        if name in srams:
            continue
        level = name.split("/", 1)[0] if "/" in name else "top"
        levels[level] = levels.get(level, 0.0) + power * 1e3
    result["levels"] = levels
    result["cells_mw"] = sum(levels.values())
    result["sram_liberty_mw"] = sum(powers.get(name, 0.0) for name in srams) * 1e3
    result["sram_rate_mw"] = sum(duty * sram_mw[cell] + (1.0 - duty) * args.sram_off_mw
                                 for cell, duty, _ in srams.values())
    result["srams"] = len(srams)
    result["sram_unannotated"] = sum(1 for _, _, origin in srams.values() if origin not in ("saif", "vcd"))
    result["problems"] = problems
    return result


def main():
    args = parse_args()
    sram_mw = {}
    for item in args.sram_mw:
        cell, value = item.split("=")
        sram_mw[cell] = float(value)

    loads = [args.full, args.half, args.idle]
    results = {load: summarize(args, load, sram_mw) for load in loads}
    lines = ["power at the typical corner, standard cells apart from the SRAMs", ""]
    failures = []
    for load in loads:
        result = results[load]
        if "error" in result:
            failures.append("{}: {}".format(load, result["error"]))
            continue
        window = result.get("window")
        lines.append("{:9s} activity {} (scope {}{})".format(
            load, result["activity"], result["scope"],
            ", " + result["program"] if result.get("program") else ""))
        if window:
            lines.append("{:9s} window {:.3f} to {:.3f} ns".format("", *window))
        for note in result["notes"]:
            lines.append("{:9s} {}".format("", note))
        if not result["top_spef"]:
            lines.append("{:9s} top wires: no SPEF read, pin loads only".format(""))
        for problem in result["problems"]:
            failures.append("{}: {}".format(load, problem))
    judged = [load for load in loads if "error" not in results[load]]

    if judged:
        lines.append("")
        lines.append("{:28s}".format("mW") + "".join("{:>12s}".format(load) for load in judged))
        level_names = sorted({name for load in judged for name in results[load]["levels"]},
                             key=lambda name: (name != "top", name))
        rows = [("pins annotated, %", lambda r: r["annotated_pct"], "{:12.1f}")]
        rows += [("top cells" if name == "top" else name, lambda r, n=name: r["levels"].get(n, 0.0), "{:12.2f}")
                 for name in level_names]
        rows += [("standard cells", lambda r: r["cells_mw"], "{:12.2f}"),
                 ("SRAMs, Liberty", lambda r: r["sram_liberty_mw"], "{:12.2f}"),
                 ("SRAMs, at access rate", lambda r: r["sram_rate_mw"], "{:12.2f}")]
        for label, value, form in rows:
            lines.append("{:28s}".format(label) + "".join(form.format(value(results[load])) for load in judged))
        if args.full in judged:
            full = results[args.full]["cells_mw"]
            lines.append("{:28s}".format("standard cells / full, %") +
                         "".join("{:12.1f}".format(100.0 * results[load]["cells_mw"] / full if full else 0.0)
                                 for load in judged))
        for load in judged:
            if results[load]["sram_unannotated"]:
                lines.append("{}: {} of {} SRAM enables have no activity of their own".format(
                    load, results[load]["sram_unannotated"], results[load]["srams"]))
        lines.append("pins annotated: those with an activity of their own, at least {:.0f}% wanted".format(
            args.min_annotated_pct))
        lines.append("SRAMs at access rate: {} mW accessed every cycle, {} mW disabled".format(
            ", ".join("{} {}".format(cell, value) for cell, value in sram_mw.items()), args.sram_off_mw))

    lines.append("")
    for load, limit in ((args.idle, args.idle_max_pct), (args.half, args.half_max_pct)):
        if load not in judged or args.full not in judged or not results[args.full]["cells_mw"]:
            failures.append("{} / {}: not computed".format(load, args.full))
            continue
        ratio = 100.0 * results[load]["cells_mw"] / results[args.full]["cells_mw"]
        verdict = "ok" if ratio <= limit else "over"
        lines.append("{:>8s} / {:8s} {:6.1f}%   limit {:.0f}%   {}".format(load, args.full, ratio, limit, verdict))
        if ratio > limit:
            failures.append("{} at {:.1f}% of {}, limit {:.0f}%".format(load, ratio, args.full, limit))

    for failure in failures:
        lines.append("  " + failure)
    lines.append("FAIL power ratios" if failures else "PASS power ratios")
    text = "\n".join(lines) + "\n"
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
