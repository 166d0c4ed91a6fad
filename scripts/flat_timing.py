#!/usr/bin/env python3
import argparse
import pathlib
import sys

CLOCK_PAIRS = (("core_clk", "axi_clk"), ("axi_clk", "core_clk"))


class SummaryError(Exception):
    pass


def read_summary(path):
    fields = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        fields[key] = value.split()
    return fields


def field(summary, key, count):
    if key not in summary or len(summary[key]) != count:
        raise SummaryError(f"line '{key}' missing or not of {count} fields")
    return summary[key]


def slack_or_none(value):
    return None if value == "none" else float(value)


def print_table(header, rows, right):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    for row in [header, *rows]:
        cells = [str(cell).rjust(width) if column in right else str(cell).ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip())


def smallest(entries):
    known = [entry for entry in entries if entry[0] is not None]
    return min(known, key=lambda entry: entry[0]) if known else None


def main():
    parser = argparse.ArgumentParser(description="Table and verdict of the flat timing sessions.")
    parser.add_argument("--max-skew", type=float, default=120.0, help="core_clk skew limit in ps")
    parser.add_argument("summaries", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    rows = []
    details = []
    sram_lines = []
    crossing_rows = []
    crossings = {}
    failures = []
    for path in args.summaries:
        session = path.parent.name
        if not path.is_file():
            failures.append(f"{session}: no result, see {path.parent / 'flat.log'}")
            rows.append([*session.split("_", 1), "-", "-", "-", "-", "-", "-", "-"])
            continue
        summary = read_summary(path)
        try:
            mode, corner = field(summary, "mode", 1)[0], field(summary, "corner", 1)[0]
            setup, hold, skew = (float(field(summary, key, 1)[0]) for key in ("setup_wns", "hold_wns", "skew"))
            all_setup, all_hold = (float(field(summary, key, 1)[0]) for key in ("all_setup_wns", "all_hold_wns"))
            earliest, latest = field(summary, "earliest", 2), field(summary, "latest", 2)
            unclocked = int(field(summary, "unclocked", 1)[0])
            copies = int(field(summary, "copies", 1)[0])
            select_bits, select_pins = (int(value) for value in field(summary, "bist_select", 2))
            edge = {check: field(summary, f"crossing_{check}", 3) for check in ("setup", "hold")}
            sram = {(group, check): field(summary, f"{group}_{check}", 3)
                    for group in ("sram", "sram_datapath") for check in ("setup", "hold")}
            clocks = {(launch, capture, check): field(summary, f"clocks_{launch}_{capture}_{check}", 3)
                      for launch, capture in CLOCK_PAIRS for check in ("setup", "hold")}
        except (SummaryError, ValueError) as error:
            failures.append(f"{session}: unreadable summary {path}: {error}")
            rows.append([*session.split("_", 1), "-", "-", "-", "-", "-", "-", "-"])
            continue

        rows.append([mode, corner, f"{setup:.1f}", f"{hold:.1f}", f"{all_setup:.1f}", f"{all_hold:.1f}",
                     f"{skew:.1f}", f"{earliest[0]} ({earliest[1]})", f"{latest[0]} ({latest[1]})"])

        if setup < 0:
            failures.append(f"{mode} {corner}: setup {setup:.1f} ps")
        if hold < 0:
            failures.append(f"{mode} {corner}: hold {hold:.1f} ps")
        if skew > args.max_skew:
            failures.append(f"{mode} {corner}: core_clk skew {skew:.1f} ps over {args.max_skew:.1f}")
        if unclocked:
            failures.append(f"{mode} {corner}: {unclocked} core_clk registers without a clock arrival")

        for check in ("setup", "hold"):
            slack, start, end = edge[check]
            details.append(f"{mode:<6} {corner:<5} {check:<5} {slack:>8}  {start} -> {end}")
        if "srams" in summary:
            count, first, last = summary["srams"]
            details.append(f"{mode:<6} {corner:<5} SRAM clock pins {count}, arrivals {first} to {last} ps")

        # BIST select register held in every copy, and the SRAM pins left to the engine
        if mode == "bist":
            if not select_bits or select_bits % copies or not select_pins:
                failures.append(f"{mode} {corner}: BIST select held on {select_bits} bits "
                                f"({select_pins} pins) in {copies} copies")
            for check in ("setup", "hold"):
                if sram[("sram_datapath", check)][0] != "none":
                    failures.append(f"{mode} {corner}: SRAM {check} path from outside the BIST engine, "
                                    f"{' -> '.join(sram[('sram_datapath', check)][1:])}")
                if "/u_mbist." not in sram[("sram", check)][1].replace("\\", ""):
                    failures.append(f"{mode} {corner}: worst SRAM {check} path starts outside the BIST engine")
        elif select_bits:
            failures.append(f"{mode} {corner}: BIST select held outside the bist mode")
        if mode == "func":
            for check in ("setup", "hold"):
                if sram[("sram_datapath", check)][0] == "none":
                    failures.append(f"{mode} {corner}: no SRAM {check} path from the datapath")
        for check in ("setup", "hold"):
            worst, datapath = sram[("sram", check)], sram[("sram_datapath", check)]
            sram_lines.append(f"{mode:<6} {corner:<5} {check:<5} {'all':<8} {worst[0]:>8}  {worst[1]} -> {worst[2]}")
            sram_lines.append(f"{'':<18} {'datapath':<8} {datapath[0]:>8}  {datapath[1]} -> {datapath[2]}")
        if select_bits:
            sram_lines.append(f"{mode:<6} {corner:<5} BIST select held on {select_pins} pins, "
                              f"{select_bits // copies} bit in each of {copies} copies")

        crossing_rows.append([mode, corner, *(clocks[(launch, capture, check)][0]
                                              for launch, capture in CLOCK_PAIRS for check in ("setup", "hold"))])
        for key, (slack, start, end) in clocks.items():
            crossings.setdefault(mode, {})[(*key, corner)] = (slack_or_none(slack), start, end)

    print_table(["mode", "corner", "setup wns (ps)", "hold wns (ps)", "with ports: setup", "hold",
                 "skew (ps)", "earliest register", "latest register"], rows, {2, 3, 4, 5, 6})
    print("\nSetup and hold are judged between registers. With ports, the budgets count from the mean")
    print("arrival over both levels, not over the top's own registers as at sign-off, and are not judged.")
    print("The wires are the layout flow's own extraction, not the sign-off extraction.")
    print("\nworst slack (ps) across a partition edge, and SRAM clock arrivals")
    for line in details:
        print(line)
    print("\nworst slack (ps) at the SRAM inputs, over all paths and from registers outside the BIST engine")
    for line in sram_lines:
        print(line)

    # Skew that the chip may add between the core_clk and axi_clk pins. An
    # axi_clk edge late by s takes s from core to AXI hold and AXI to core
    # setup, and an early one from core to AXI setup and AXI to core hold.
    print("\nworst slack (ps) between core_clk and axi_clk")
    print_table(["mode", "corner", "core->axi setup", "core->axi hold", "axi->core setup", "axi->core hold"],
                crossing_rows, {2, 3, 4, 5})
    skew_rows = []
    overall = {"later": [], "earlier": []}
    for mode, slacks in crossings.items():
        corners = sorted({key[3] for key in slacks})
        limits = {}
        for direction, checks in (("later", (("core_clk", "axi_clk", "hold"), ("axi_clk", "core_clk", "setup"))),
                                  ("earlier", (("core_clk", "axi_clk", "setup"), ("axi_clk", "core_clk", "hold")))):
            entries = [(slacks[(*check, corner)][0], f"{check[0]}->{check[1]} {check[2]} {corner}")
                       for check in checks for corner in corners]
            limits[direction] = smallest(entries)
            if limits[direction] is None:
                failures.append(f"{mode}: no path between core_clk and axi_clk bounds an axi_clk {direction} "
                                "than core_clk")
            else:
                overall[direction].append((limits[direction][0], f"{mode} {limits[direction][1]}"))
        skew_rows.append([mode, *(f"{limits[direction][0]:.1f} ({limits[direction][1]})" if limits[direction] else "-"
                                  for direction in ("later", "earlier"))])
    print("\nskew (ps) that the chip may add between the core_clk and axi_clk pins, after the")
    print("clocks' uncertainty, from the worst of both corners")
    print_table(["mode", "axi_clk later (limit)", "axi_clk earlier (limit)"], skew_rows, set())
    allowed = {direction: smallest(entries) for direction, entries in overall.items()}
    if len(crossing_rows) < len(args.summaries):
        print("allowed: not derived, since some sessions gave no result")
    elif all(allowed.values()):
        print(f"allowed: axi_clk up to {allowed['later'][0]:.1f} ps later ({allowed['later'][1]}) and "
              f"{allowed['earlier'][0]:.1f} ps earlier ({allowed['earlier'][1]}) than core_clk")

    if failures:
        print("\nflat timing: FAIL")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print(f"\nflat timing: PASS (setup and hold met between registers, core_clk skew within {args.max_skew:.1f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
