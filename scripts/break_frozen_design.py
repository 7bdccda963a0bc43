#!/usr/bin/env python3
"""Copy a DEF with one macro moved by one site and one supply strap removed, to show the frozen-design check failing."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", required=True, help="macro master name")
    parser.add_argument("--site-width", type=int, required=True, help="site width in DEF units")
    parser.add_argument("--strap-layer", default="M8")
    parser.add_argument("--output", required=True)
    parser.add_argument("layout")
    args = parser.parse_args()

    moved = removed = None
    lines = open(args.layout).read().splitlines(keepends=True)
    for number, line in enumerate(lines):
        if moved is None and f" {args.macro} " in line:
            match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                x = int(match[1]) + args.site_width
                lines[number] = line[:match.start()] + f"( {x} {match[2]} )" + line[match.end():]
                moved = line.split()[1]
        if removed is None and line.lstrip().startswith(f"NEW {args.strap_layer} ") and "STRIPE" in line:
            removed = line.strip()
            lines[number] = ""
    if moved is None or removed is None:
        sys.exit(f"break_frozen_design: no {args.macro} placement or no {args.strap_layer} strap in {args.layout}")
    open(args.output, "w").writelines(lines)
    print(f"moved {moved} by {args.site_width} units, removed '{removed}'")


if __name__ == "__main__":
    sys.exit(main())
