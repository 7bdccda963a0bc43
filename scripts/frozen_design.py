#!/usr/bin/env python3
"""Compare the macros and the supply wiring of a layout with those of its start layout."""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+.*\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def sections(path):
    """The statements of COMPONENTS and the nets of SPECIALNETS, one string each."""
    components, special = [], []
    section, statement = None, []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"frozen_design: {error}")
    for line in lines:
        text = line.strip()
        if text.startswith("COMPONENTS "):
            section = components
        elif text.startswith("SPECIALNETS "):
            section = special
        elif text.startswith("END "):
            section = None
        elif section is not None:
            statement.append(text)
            if text.endswith(";"):
                section.append(" ".join(statement))
                statement = []
    if not components or not special:
        sys.exit(f"frozen_design: {path} has no COMPONENTS or no SPECIALNETS")
    return components, special


def read_layout(path, masters):
    components, special = sections(path)
    macros = {}
    for statement in components:
        fields = statement.split()
        if len(fields) < 3 or fields[2] not in masters:
            continue
        match = COMPONENT.match(statement)
        if not match:
            sys.exit(f"frozen_design: {path}: unparsed macro {fields[1]}")
        name, master, status, x, y, orientation = match.groups()
        macros[name] = (master, status, int(x), int(y), orientation)

    # Each wire or via of a supply net, as written, grouped by net and layer
    wiring = collections.defaultdict(list)
    for statement in special:
        name = statement.split()[1]
        routed = statement.find("+ ROUTED ")
        if routed < 0:
            sys.exit(f"frozen_design: {path}: supply net {name} has no wiring")
        body = statement[routed + len("+ ROUTED "):].rstrip(" ;")
        body = re.split(r"\s+\+\s+USE\s", body)[0]
        for segment in re.split(r"\s+NEW\s+", body):
            layer = segment.split()[0]
            wiring[name, layer].append(" ".join(segment.split()))
    return macros, wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the frozen start layout")
    parser.add_argument("--macro", action="append", required=True, help="macro master name")
    parser.add_argument("layout", help="DEF of the layout held to the start")
    args = parser.parse_args()

    start_macros, start_wiring = read_layout(args.start, args.macro)
    macros, wiring = read_layout(args.layout, args.macro)
    differences = []

    print(f"macros: {len(start_macros)} in the start layout, {len(macros)} in this one")
    if not start_macros:
        sys.exit("frozen_design: the start layout has no macro of the masters given")
    for name in sorted(set(start_macros) | set(macros)):
        before, after = start_macros.get(name), macros.get(name)
        if before != after:
            differences.append(f"macro {name}: {before} in the start layout, {after} in this one")

    print(f"{'net':6} {'layer':6} {'start':>8} {'this':>8}")
    for key in sorted(set(start_wiring) | set(wiring)):
        before, after = sorted(start_wiring.get(key, [])), sorted(wiring.get(key, []))
        print(f"{key[0]:6} {key[1]:6} {len(before):>8} {len(after):>8}")
        if before != after:
            missing = sorted(set(before) - set(after))
            added = sorted(set(after) - set(before))
            first = f"missing '{missing[0]}'" if missing else f"added '{added[0]}'" if added else "repeated shapes differ"
            differences.append(f"supply {key[0]} on {key[1]}: {len(before)} shapes in the start layout, "
                               f"{len(after)} in this one, first {first}")

    for difference in differences:
        print(difference)
    shapes = sum(len(value) for value in wiring.values())
    if differences:
        print(f"FAIL {len(differences)} differences, first: {differences[0]}")
        return 1
    print(f"PASS macros {len(macros)} unchanged, supply shapes {shapes} unchanged on {len(wiring)} net layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
