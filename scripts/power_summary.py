#!/usr/bin/env python3
# ==============================================================================
# power_summary.py    Power tables from the power_groups.tcl tables
# ==============================================================================

import argparse
import collections
import csv
import sys
import tomllib

GROUPS = ["clock", "register", "logic", "hold_buffer", "macro", "physical"]
CHANGED = ["logic", "register", "hold_buffer"]
FLAVORS = ["R", "L", "SL"]


def read_table(path):
    rows = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows[row["instance"]] = row
    if not rows:
        sys.exit(f"power_summary: {path} has no rows")
    return rows


def number(text):
    return None if text == "-" else float(text)


def print_table(title, header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for line in lines:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)))
    print(rule)
    print()


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--typical", required=True, help="TT table, with the workload's activity")
    parser.add_argument("--slow", required=True, help="SS table, with slack")
    parser.add_argument("--fast", required=True, help="FF table")
    parser.add_argument("--limits", help="limits file whose [power.macro_mw] states macro power "
                        "on top of the macros' Liberty views")
    parser.add_argument("--slack-ps", type=float, nargs="+", default=[40, 100, 200],
                        help="setup slack at SS from which a cell is counted")
    args = parser.parse_args()

    typical = read_table(args.typical)
    slow = read_table(args.slow)
    fast = read_table(args.fast)
    if not (typical.keys() == slow.keys() == fast.keys()):
        sys.exit("power_summary: the three tables hold different instances")

    # Power by group on the workload
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for row in typical.values():
        entry = sums[row["group"]]
        entry[0] += 1
        for index, key in enumerate(["internal_w", "switching_w", "leakage_w", "total_w"], 1):
            entry[index] += float(row[key])
    lines = []
    total = [0, 0.0, 0.0, 0.0, 0.0]
    for group in GROUPS:
        entry = sums[group]
        lines.append([group, entry[0]] + [mw(value) for value in entry[1:]])
        total = [a + b for a, b in zip(total, entry)]
    lines.append(["all", total[0]] + [mw(value) for value in total[1:]])
    print_table("Power by group, TT, workload activity (mW)",
                ["group", "cells", "internal", "switching", "leakage", "total"], lines)
    if args.limits:
        with open(args.limits, "rb") as limits:
            stated = tomllib.load(limits)["power"]["macro_mw"]
        macros = [row["cell"] for row in typical.values() if row["group"] == "macro"]
        missing = sorted(set(cell for cell in macros if cell not in stated))
        if missing:
            sys.exit(f"power_summary: no stated power for {', '.join(missing)}")
        stated_mw = sum(stated[cell] for cell in macros)
        print(f"Stated power of the {len(macros)} macros on top: {stated_mw:.3f} mW, "
              f"so the total is {total[4] * 1e3 + stated_mw:.3f} mW")
        print()

    # Leakage by flavor and corner, standard cells
    lines = []
    for group in CHANGED + ["clock"]:
        for flavor in FLAVORS:
            picked = [name for name, row in typical.items() if row["group"] == group and row["flavor"] == flavor]
            if not picked:
                continue
            lines.append([group, flavor, len(picked)] +
                         [mw(sum(float(table[name]["leakage_w"]) for name in picked))
                          for table in (typical, slow, fast)])
    cells = [name for name, row in typical.items() if row["group"] in CHANGED + ["clock"]]
    lines.append(["all", "", len(cells)] +
                 [mw(sum(float(table[name]["leakage_w"]) for name in cells)) for table in (typical, slow, fast)])
    print_table("Leakage of the standard cells by group and flavor (mW)",
                ["group", "flavor", "cells", "TT", "SS", "FF"], lines)

    # What a slower flavor or a smaller drive would save
    lines = []
    for floor in args.slack_ps:
        for group in CHANGED:
            for label, change in [("RVT", "rvt"), ("one drive smaller", "smaller")]:
                count = 0
                saving = [0.0, 0.0, 0.0, 0.0]
                for name, row in typical.items():
                    if row["group"] != group or row[f"{change}_total_w"] == "-":
                        continue
                    slack = number(slow[name]["slack_ps"])
                    if slack is None or slack < floor:
                        continue
                    count += 1
                    saving[0] += float(row["total_w"]) - float(row[f"{change}_total_w"])
                    for index, table in enumerate((typical, slow, fast), 1):
                        saving[index] += float(table[name]["leakage_w"]) - float(table[name][f"{change}_leakage_w"])
                lines.append([f"{floor:g}", group, label, count] + [mw(value) for value in saving])
    print_table("Estimate of a round's saving, cells by their setup slack at SS (ps; a cell's slack is that "
                "of its worst output pin; power on the workload at TT, leakage at each corner, mW)",
                ["slack from", "group", "change", "cells", "power TT", "leakage TT", "leakage SS", "leakage FF"],
                lines)

if __name__ == "__main__":
    main()
