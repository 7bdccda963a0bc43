#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist."""

import argparse
import collections
import re
import sys

import netlist

VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--macro", action="append", default=[], help="master of a macro, left out")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, 0 to 1")
    args = parser.parse_args()

    try:
        _, instances = netlist.read(args.netlist)
    except (OSError, netlist.NetlistError) as error:
        sys.exit(f"vt_mix: {error}")

    # Fill, decap and tap cells hold no logic and take the Vt of their
    # neighbours, so they are counted apart.
    counts = collections.Counter()
    physical = collections.Counter()
    macros = 0
    for master, name, _ in instances:
        if master in args.macro:
            macros += 1
            continue
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master)
        if not match:
            sys.exit(f"vt_mix: {name} is of {master}, which is no ASAP7 standard cell and no listed macro")
        vt = VT_NAMES[match.group(2)]
        if PHYSICAL.match(match.group(1)):
            physical[vt] += 1
        else:
            counts[vt] += 1

    total = sum(counts.values())
    if total == 0:
        sys.exit("vt_mix: no standard cells")
    print(f"{'Vt':6} {'cells':>8} {'share':>7} {'fill':>8}")
    for vt in VT_NAMES.values():
        print(f"{vt:6} {counts[vt]:8d} {100.0 * counts[vt] / total:6.1f}% {physical[vt]:8d}")
    print(f"{'total':6} {total:8d} {100.0:6.1f}% {sum(physical.values()):8d}")
    print(f"macros {macros}")

    share = counts["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} SLVT {100.0 * share:.1f}% of {total} cells "
          f"(RVT {100.0 * counts['RVT'] / total:.1f}%, LVT {100.0 * counts['LVT'] / total:.1f}%), "
          f"limit {100.0 * args.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
