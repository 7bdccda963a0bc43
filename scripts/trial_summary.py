#!/usr/bin/env python3
"""Endpoint slacks of a trial layout by unit and endpoint group, for its run record."""

import argparse
import collections
import re
import sys


def group_of(endpoint):
    name = re.sub(r"/\w+$", "", endpoint)
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slacks")
    parser.add_argument("--groups", type=int, default=20)
    args = parser.parse_args()

    entries = []
    with open(args.slacks) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"trial_summary: {args.slacks}:{number}: can't read: {line.rstrip()}")
            # scan inputs are timed in shift, against the scan clock
            if re.search(r"/(SE|SI)$", fields[0]):
                continue
            entries.append((fields[0], float(fields[1])))
    if not entries:
        sys.exit(f"trial_summary: no endpoint in {args.slacks}")

    below_zero = [entry for entry in entries if entry[1] < 0]
    below_50 = [entry for entry in entries if entry[1] < -50]
    print(f"endpoints {len(entries)}, below 0 ps {len(below_zero)}, below -50 ps {len(below_50)}, "
          f"worst {min(slack for _, slack in entries):.1f} ps")

    units = collections.defaultdict(list)
    groups = collections.defaultdict(list)
    for endpoint, slack in entries:
        unit = endpoint.split(".")[0] if "." in endpoint else "ports"
        units[unit].append(slack)
        groups[group_of(endpoint)].append(slack)
    print("\nunit | endpoints | below 0 | below -50 | worst ps")
    for unit, slacks in sorted(units.items(), key=lambda item: min(item[1])):
        print(f"{unit} | {len(slacks)} | {sum(s < 0 for s in slacks)} | {sum(s < -50 for s in slacks)} | {min(slacks):.1f}")
    print("\ngroup | endpoints | below 0 | below -50 | worst ps")
    failing = [(group, slacks) for group, slacks in groups.items() if min(slacks) < 0]
    for group, slacks in sorted(failing, key=lambda item: min(item[1]))[:args.groups]:
        print(f"{group} | {len(slacks)} | {sum(s < 0 for s in slacks)} | {sum(s < -50 for s in slacks)} | {min(slacks):.1f}")
    print(f"\n{len(failing)} groups with an endpoint below 0 ps")


if __name__ == "__main__":
    main()
