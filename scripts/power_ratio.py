#!/usr/bin/env python3
"""Idle against full-load standard-cell power, from the timer's two power reports."""

import argparse
import re
import sys

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
NUMBER = r"([-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
ROW = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}%$")


def read_report(path):
    """Total power in W of each group of a report_power table."""
    groups = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"power_ratio: {error}")
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or set(line) == {"-"} or line.startswith("Group") or line.startswith("Power"):
            continue
        match = ROW.match(line)
        if match and match.group(1) in GROUPS:
            groups[match.group(1)] = float(match.group(5))
        elif re.fullmatch(r"(\d+(\.\d+)?%\s*)+", line):
            continue
        else:
            sys.exit(f"power_ratio: {path}:{number}: unparsed line: {line[:80]}")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        sys.exit(f"power_ratio: {path} lacks the rows {missing}")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--load", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest idle share of load, 0 to 1")
    args = parser.parse_args()

    # Standard cells are every group but the macros.
    figures = {}
    print(f"{'window':8} {'sequential':>11} {'combinational':>14} {'clock':>8} {'cells':>8} {'macros':>8}  (mW)")
    for window, path in (("load", args.load), ("idle", args.idle)):
        groups = read_report(path)
        cells = groups["Total"] - groups["Macro"]
        if abs(cells - (groups["Sequential"] + groups["Combinational"] + groups["Clock"] + groups["Pad"])) > 1e-3 * groups["Total"]:
            sys.exit(f"power_ratio: the groups of {path} do not add up to its total")
        figures[window] = cells
        print(f"{window:8} {1e3 * groups['Sequential']:11.3f} {1e3 * groups['Combinational']:14.3f} "
              f"{1e3 * groups['Clock']:8.3f} {1e3 * cells:8.3f} {1e3 * groups['Macro']:8.3f}")
    if figures["load"] <= 0:
        sys.exit("power_ratio: no standard-cell power under load")

    ratio = figures["idle"] / figures["load"]
    verdict = "PASS" if ratio <= args.limit else "FAIL"
    print(f"{verdict} idle {1e3 * figures['idle']:.3f} mW, load {1e3 * figures['load']:.3f} mW, "
          f"ratio {100 * ratio:.1f}%, limit {100 * args.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
