#!/usr/bin/env python3
"""Bad copies of a layout with spare cells, for the spare check's negative runs."""

import argparse
import re
import sys


def island(name):
    match = re.match(r"spare_([^_]+)_", name)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--case", required=True,
                        choices=["untied", "loaded", "island_gone", "register_island", "too_few", "moved", "resized"])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = open(args.def_file).read().splitlines(keepends=True)
    islands = sorted({island(match) for line in lines for match in re.findall(r"^\s*- (spare_\S+) ", line)} - {None})
    if not islands:
        sys.exit("break_spares: no spare cell in the layout")

    # islands whose cells are taken out
    gone = set()
    if args.case == "island_gone":
        gone = {name for name in islands if name != "r0"}
    elif args.case == "register_island":
        gone = {"r0"}
    elif args.case == "too_few":
        gone = set(islands[: len(islands) * 2 // 3]) - {"r0"}

    output = []
    section = None
    changed = 0
    for line in lines:
        if re.match(r"^(COMPONENTS|NETS) ", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        if section == "COMPONENTS" and gone:
            match = re.match(r"^\s*- (spare_\S+) ", line)
            if match and island(match.group(1)) in gone:
                changed += 1
                continue
        if section == "COMPONENTS" and args.case in ("moved", "resized") and not changed:
            match = re.match(r"^(\s*- spare_\S+_nand2_0 )(\S+)(.*?\( )(-?\d+)( .*)$", line, re.S)
            if match:
                master = match.group(2).replace("NAND2x1_", "NAND2x2_") if args.case == "resized" else match.group(2)
                x = int(match.group(4)) + (54 if args.case == "moved" else 0)
                line = f"{match.group(1)}{master}{match.group(3)}{x}{match.group(5)}"
                changed += 1
        if section == "NETS" and args.case == "untied" and not changed:
            match = re.search(r" \( (spare_\S+_nand2_0) A \)", line)
            if match:
                line = line.replace(match.group(0), "", 1)
                changed += 1
        if section == "NETS" and args.case == "loaded" and not changed and re.match(r"^\s*- spare_tie_", line):
            name = re.match(r"^\s*- (spare_tie_([^_]+)_\d+) ", line).group(2)
            line = line.replace(" (", f" ( spare_{name}_nand2_0 Y ) (", 1)
            changed += 1
        output.append(line)
    if not changed:
        sys.exit(f"break_spares: case {args.case} changed nothing")
    with open(args.output, "w") as out:
        out.writelines(output)
    print(f"break_spares: {args.case}, {changed} lines changed or removed")


if __name__ == "__main__":
    main()
