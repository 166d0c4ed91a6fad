#!/usr/bin/env python3
import argparse
import pathlib
import sys


def read_summary(path):
    fields = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        fields[key] = value.split()
    return fields


def main():
    parser = argparse.ArgumentParser(description="Table and verdict of the flat timing sessions.")
    parser.add_argument("--max-skew", type=float, default=120.0, help="core_clk skew limit in ps")
    parser.add_argument("summaries", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    rows = []
    details = []
    failures = []
    for path in args.summaries:
        session = path.parent.name
        if not path.is_file():
            failures.append(f"{session}: no result, see {path.parent / 'flat.log'}")
            rows.append([*session.split("_", 1), "-", "-", "-", "-", "-", "-", "-"])
            continue
        summary = read_summary(path)
        mode, corner = summary["mode"][0], summary["corner"][0]
        setup, hold, skew = (float(summary[key][0]) for key in ("setup_wns", "hold_wns", "skew"))
        all_setup, all_hold = (float(summary[key][0]) for key in ("all_setup_wns", "all_hold_wns"))
        earliest, latest = summary["earliest"], summary["latest"]
        rows.append([mode, corner, f"{setup:.1f}", f"{hold:.1f}", f"{all_setup:.1f}", f"{all_hold:.1f}",
                     f"{skew:.1f}", f"{earliest[0]} ({earliest[1]})", f"{latest[0]} ({latest[1]})"])

        if setup < 0:
            failures.append(f"{mode} {corner}: setup {setup:.1f} ps")
        if hold < 0:
            failures.append(f"{mode} {corner}: hold {hold:.1f} ps")
        if skew > args.max_skew:
            failures.append(f"{mode} {corner}: core_clk skew {skew:.1f} ps over {args.max_skew:.1f}")
        if int(summary["unclocked"][0]):
            failures.append(f"{mode} {corner}: {summary['unclocked'][0]} core_clk registers without a clock arrival")

        for check in ("setup", "hold"):
            slack, start, end = summary[f"crossing_{check}"]
            details.append(f"{mode:<6} {corner:<5} {check:<5} {slack:>8}  {start} -> {end}")
        if "srams" in summary:
            count, first, last = summary["srams"]
            details.append(f"{mode:<6} {corner:<5} SRAM clock pins {count}, arrivals {first} to {last} ps")

    header = ["mode", "corner", "setup wns (ps)", "hold wns (ps)", "with ports: setup", "hold",
              "skew (ps)", "earliest register", "latest register"]
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    right = {2, 3, 4, 5, 6}
    for row in [header, *rows]:
        cells = [str(cell).rjust(width) if column in right else str(cell).ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip())
    print("\nSetup and hold are judged between registers. With ports, the budgets count from the mean")
    print("arrival over both levels, not over the top's own registers as at sign-off, and are not judged.")
    print("\nworst slack (ps) across a partition edge, and SRAM clock arrivals")
    for line in details:
        print(line)

    if failures:
        print("\nflat timing: FAIL")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print(f"\nflat timing: PASS (setup and hold met between registers, core_clk skew within {args.max_skew:.1f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
