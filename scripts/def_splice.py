#!/usr/bin/env python3
"""Splice the wiring of listed nets from a routed DEF into a layout DEF.

Every other line of the layout DEF is kept as it is. Via definitions that the
spliced wiring uses and the layout lacks are added to its VIAS section.
"""

import argparse
import re
import sys


def net_statements(lines, start):
    """Map net name to (first line, last line) of its statement in a NETS section."""
    spans = {}
    index = start
    while not lines[index].startswith("END NETS"):
        line = lines[index].lstrip()
        if line.startswith("- "):
            name = line.split()[1]
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            spans[name] = (first, index)
        index += 1
    return spans, index


def section_start(lines, name):
    for index, line in enumerate(lines):
        if line.startswith(name + " "):
            return index
    raise ValueError(f"no {name} section")


def via_definitions(lines):
    """Map via name to its statement lines, and the index of END VIAS (or None)."""
    vias = {}
    try:
        start = section_start(lines, "VIAS")
    except ValueError:
        return vias, None
    index = start + 1
    while not lines[index].startswith("END VIAS"):
        if lines[index].lstrip().startswith("- "):
            name = lines[index].split()[1]
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            vias[name] = lines[first:index + 1]
        index += 1
    return vias, index


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="DEF to splice into")
    parser.add_argument("--routed", required=True, help="DEF with the routed nets")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        sys.exit("def_splice: no net listed")
    layout = open(args.layout).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)

    layout_spans, _ = net_statements(layout, section_start(layout, "NETS") + 1)
    routed_spans, _ = net_statements(routed, section_start(routed, "NETS") + 1)
    missing = [name for name in names if name not in layout_spans or name not in routed_spans]
    if missing:
        sys.exit(f"def_splice: nets missing from one of the files: {missing[:10]}")

    # Each routed statement must connect the same pins as the layout's.
    def pins(statement):
        return sorted(re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]))

    replacement = {}
    used_vias = set()
    for name in names:
        first, last = routed_spans[name]
        statement = "".join(routed[first:last + 1])
        layout_first, layout_last = layout_spans[name]
        if pins(statement) != pins("".join(layout[layout_first:layout_last + 1])):
            sys.exit(f"def_splice: {name} connects other pins in {args.routed}")
        if "ROUTED" not in statement and len(pins(statement)) > 1:
            sys.exit(f"def_splice: {name} has no wiring in {args.routed}")
        replacement[layout_first] = (layout_last, routed[first:last + 1])
        for token in re.findall(r"\)\s+(\S+)", statement):
            used_vias.add(token)

    layout_vias, vias_end = via_definitions(layout)
    routed_vias, _ = via_definitions(routed)
    added_vias = sorted(name for name in used_vias if name in routed_vias and name not in layout_vias)
    if added_vias and vias_end is None:
        sys.exit("def_splice: the layout has no VIAS section for the new via definitions")

    output = []
    index = 0
    while index < len(layout):
        line = layout[index]
        if index in replacement:
            last, text = replacement[index]
            output.extend(text)
            index = last + 1
            continue
        if index == vias_end and added_vias:
            for name in added_vias:
                output.extend(routed_vias[name])
        output.append(line)
        index += 1
    if added_vias:
        output = [re.sub(r"^VIAS (\d+) ;", lambda match: f"VIAS {int(match.group(1)) + len(added_vias)} ;", line)
                  if line.startswith("VIAS ") else line for line in output]
    with open(args.output, "w") as out:
        out.writelines(output)
    print(f"def_splice: {len(names)} nets spliced, {len(added_vias)} via definitions added")


if __name__ == "__main__":
    main()
