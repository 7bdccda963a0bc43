#!/usr/bin/env python3
"""Nets whose wiring differs between two DEF files of one layout, clock nets apart.

Fails when a clock net differs, or a net that differs is not among the
expected ones.
"""

import argparse
import re
import sys

from layout_def import sections, statements


def nets(path):
    result = {}
    for statement in statements(sections(path, "NETS")):
        words = statement.split()
        if len(words) > 1 and words[0] == "-":
            result[words[1]] = (" ".join(words), "+ USE CLOCK" in " ".join(words))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--expected", required=True, help="nets that may differ, one a line")
    parser.add_argument("--clock", help="clock nets that may differ, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    expected = {line.strip() for line in open(args.expected) if line.strip()}
    allowed_clocks = {line.strip() for line in open(args.clock) if line.strip()} if args.clock else set()
    start = nets(args.start)
    result = nets(args.result)
    if not start or not result:
        sys.exit("wiring_diff: no NETS section read")
    differ = sorted(name for name in result if start.get(name, (None,))[0] != result[name][0])
    removed = sorted(set(start) - set(result))
    clocks = [name for name in differ if (result[name][1] or (name in start and start[name][1]))
              and name not in allowed_clocks]
    unexpected = [name for name in differ if name not in expected and name not in clocks]
    lines = [f"nets in start {len(start)}, in result {len(result)}",
             f"differ {len(differ)} (expected {len([n for n in differ if n in expected])}, "
             f"clock {len(clocks)}, other {len(unexpected)}), removed {len(removed)}",
             f"intended clock nets that differ: {sorted(name for name in differ if name in allowed_clocks)}"]
    # layers whose shapes changed: those of the differing nets, before or after
    layers = set()
    for name in differ:
        for statement in (start.get(name, ("",))[0], result[name][0]):
            layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
            layers.update(re.findall(r"\b(VIA\d+|V\d+)\w*", statement))
    lines.append("layers of the differing nets' wiring: " + " ".join(sorted(layers)))
    lines += [f"clock {name}" for name in clocks]
    lines += [f"other {name}" for name in unexpected]
    lines += [f"removed {name}" for name in removed]
    lines += [f"expected {name}" for name in differ if name in expected]
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:2]))
    if clocks or unexpected or removed:
        sys.exit(f"wiring_diff: {len(clocks)} clock nets and {len(unexpected)} other nets differ, "
                 f"{len(removed)} removed; see {args.output}")


if __name__ == "__main__":
    main()
