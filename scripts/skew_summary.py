#!/usr/bin/env python3
"""Register clock skew over every mode and corner, against its limit."""

import argparse
import re
import sys

NUMBER = r"(-?\d+\.\d)"
CLOCK = re.compile(rf"^clock (\S+) mode (\S+) corner (\S+) registers (\d+) latency_ps {NUMBER} {NUMBER} {NUMBER} skew_ps {NUMBER}$")
MACROS = re.compile(rf"^macros mode (\S+) corner (\S+) pins (\d+) latency_ps {NUMBER} {NUMBER} {NUMBER}$")
EXTREME = re.compile(rf"^(early|late) {NUMBER} \S+$")
REGISTERS = re.compile(rf"^registers mode (\S+) corner (\S+) count (\d+) latency_ps {NUMBER} {NUMBER} {NUMBER} skew_ps {NUMBER}$")


def read_report(path):
    clocks, macros, total = [], None, None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"skew_summary: {error}")
    for number, line in enumerate(lines, 1):
        if match := CLOCK.match(line):
            clocks.append(match.groups())
        elif match := MACROS.match(line):
            macros = match.groups()
        elif match := REGISTERS.match(line):
            total = match.groups()
        elif not EXTREME.match(line):
            sys.exit(f"skew_summary: {path}:{number}: unparsed line: {line[:80]}")
    if total is None or not clocks:
        sys.exit(f"skew_summary: {path} has no register summary")
    return clocks, macros, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    print(f"{'mode':6} {'corner':6} {'sinks':14} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}  (ps)")
    worst = None
    for path in args.reports:
        clocks, macros, total = read_report(path)
        mode, corner, count, low, mean, high, skew = total
        for clock, _, _, members, c_low, c_mean, c_high, c_skew in clocks:
            print(f"{mode:6} {corner:6} {clock:14} {members:>6} {c_low:>7} {c_mean:>7} {c_high:>7} {c_skew:>7}")
        print(f"{mode:6} {corner:6} {'all registers':14} {count:>6} {low:>7} {mean:>7} {high:>7} {skew:>7}")
        if macros:
            print(f"{mode:6} {corner:6} {'macros':14} {macros[2]:>6} {macros[3]:>7} {macros[4]:>7} {macros[5]:>7} {'-':>7}")
        if worst is None or float(skew) > worst[0]:
            worst = (float(skew), mode, corner)

    verdict = "PASS" if worst[0] <= args.limit_ps else "FAIL"
    print(f"{verdict} worst register skew {worst[0]:.1f} ps ({worst[1]}, {worst[2]}), limit {args.limit_ps:.0f} ps")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
