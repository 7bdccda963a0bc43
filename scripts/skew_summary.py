#!/usr/bin/env python3
"""Clock skew over every mode and corner, registers and macros, and the slew at the
macros' clock pins, against their limits."""

import argparse
import re
import sys

NUMBER = r"(-?\d+\.\d)"
CLOCK = re.compile(rf"^clock (\S+) mode (\S+) corner (\S+) registers (\d+) latency_ps {NUMBER} {NUMBER} {NUMBER} skew_ps {NUMBER}$")
MACROS = re.compile(rf"^macros (\S+) mode (\S+) corner (\S+) pins (\d+) latency_ps {NUMBER} {NUMBER} {NUMBER}$")
SINKS = re.compile(rf"^sinks (\S+) mode (\S+) corner (\S+) registers (\d+) macros (\d+) latency_ps {NUMBER} {NUMBER} {NUMBER} skew_ps {NUMBER}$")
EXTREME = re.compile(rf"^(early|late) (\S+) {NUMBER} \S+$")
SLEW = re.compile(rf"^macro_slew mode (\S+) corner (\S+) pins (\d+) slew_ps {NUMBER} {NUMBER} at (\S+)$")
REGISTERS = re.compile(rf"^registers mode (\S+) corner (\S+) count (\d+) latency_ps {NUMBER} {NUMBER} {NUMBER} skew_ps {NUMBER}$")


def read_report(path):
    clocks, macros, sinks, total, slew = {}, {}, {}, None, None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"skew_summary: {error}")
    for number, line in enumerate(lines, 1):
        if match := CLOCK.match(line):
            clocks[match[1]] = match.groups()
        elif match := MACROS.match(line):
            macros[match[1]] = match.groups()
        elif match := SINKS.match(line):
            sinks[match[1]] = match.groups()
        elif match := REGISTERS.match(line):
            total = match.groups()
        elif match := SLEW.match(line):
            slew = match.groups()
        elif not EXTREME.match(line):
            sys.exit(f"skew_summary: {path}:{number}: unparsed line: {line[:80]}")
    if total is None or not sinks:
        sys.exit(f"skew_summary: {path} has no sink summary")
    missing = set(clocks) - set(sinks)
    if missing:
        sys.exit(f"skew_summary: {path} has no sink summary for {' '.join(sorted(missing))}")
    if slew is None:
        sys.exit(f"skew_summary: {path} has no macro clock slew")
    return clocks, macros, sinks, total, slew


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--macro-slew-limit-ps", type=float, required=True)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    print(f"{'mode':6} {'corner':6} {'clock':14} {'sinks':10} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}  (ps)")
    worst = None
    slews = []
    for path in args.reports:
        clocks, macros, sinks, _, slew = read_report(path)
        slews.append(slew)
        for clock, row in sorted(sinks.items(), key=lambda item: (item[0] == "all", item[0])):
            _, mode, corner, registers, blocks, low, mean, high, skew = row
            if clock in clocks:
                c = clocks[clock]
                print(f"{mode:6} {corner:6} {clock:14} {'registers':10} {c[3]:>6} {c[4]:>7} {c[5]:>7} {c[6]:>7} {c[7]:>7}")
            if clock in macros:
                m = macros[clock]
                print(f"{mode:6} {corner:6} {clock:14} {'macros':10} {m[3]:>6} {m[4]:>7} {m[5]:>7} {m[6]:>7} {'-':>7}")
            count = int(registers) + int(blocks)
            print(f"{mode:6} {corner:6} {clock:14} {'all sinks':10} {count:>6} {low:>7} {mean:>7} {high:>7} {skew:>7}")
            if worst is None or float(skew) > worst[0]:
                worst = (float(skew), clock, mode, corner)

    print()
    print(f"{'mode':6} {'corner':6} {'macro clock pins':>16} {'least slew':>11} {'most slew':>10}  (ps)  worst pin")
    for mode, corner, pins, low, high, pin in slews:
        print(f"{mode:6} {corner:6} {pins:>16} {low:>11} {high:>10}        {pin}")
    worst_slew = max(slews, key=lambda row: float(row[4]))

    skew_met = worst[0] <= args.limit_ps
    slew_met = float(worst_slew[4]) <= args.macro_slew_limit_ps
    verdict = "PASS" if skew_met and slew_met else "FAIL"
    print(f"{verdict} worst skew over registers and macros {worst[0]:.1f} ps ({worst[1]}, {worst[2]}, {worst[3]}), limit {args.limit_ps:.0f} ps; "
          f"macro clock slew at most {float(worst_slew[4]):.1f} ps ({worst_slew[0]}, {worst_slew[1]}), limit {args.macro_slew_limit_ps:.0f} ps")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
