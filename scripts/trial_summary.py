#!/usr/bin/env python3
"""Endpoint slacks of a trial layout by unit, endpoint group and clock gate, for its run record."""

import argparse
import collections
import re
import sys

KINDS = ("register", "macro", "output", "gate")
GATES = 24


def group_of(endpoint):
    name = re.sub(r"/\w+$", "", endpoint)
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def read_slacks(path):
    entries = []
    untimed = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or fields[1] not in KINDS:
                sys.exit(f"trial_summary: {path}:{number}: can't read: {line.rstrip()}")
            endpoint, kind, slack = fields
            # scan inputs of the flops are timed in shift, against the scan clock
            if kind == "register" and re.search(r"/(SE|SI)$", endpoint):
                continue
            if slack == "untimed":
                untimed.append((endpoint, kind))
                continue
            try:
                entries.append((endpoint, kind, float(slack)))
            except ValueError:
                sys.exit(f"trial_summary: {path}:{number}: can't read the slack: {line.rstrip()}")
    return entries, untimed


def print_table(title, rows):
    print(f"\n{title} | endpoints | below 0 | below -50 | worst ps")
    for name, slacks in rows:
        print(f"{name} | {len(slacks)} | {sum(s < 0 for s in slacks)} | {sum(s < -50 for s in slacks)} | {min(slacks):.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slacks")
    parser.add_argument("--groups", type=int, default=20)
    args = parser.parse_args()

    entries, untimed = read_slacks(args.slacks)
    if not entries:
        sys.exit(f"trial_summary: no endpoint in {args.slacks}")
    gate_pins = collections.defaultdict(dict)
    for endpoint, kind, slack in entries:
        if kind == "gate":
            gate, pin = endpoint.rsplit("/", 1)
            gate_pins[gate][pin] = slack
    for endpoint, kind in untimed:
        if kind == "gate":
            gate, pin = endpoint.rsplit("/", 1)
            gate_pins[gate][pin] = None
    if len(gate_pins) != GATES or any(set(pins) != {"ENA", "SE"} for pins in gate_pins.values()):
        sys.exit(f"trial_summary: expected the enable and test enable of {GATES} clock gates, "
                 f"found {len(gate_pins)} gates in {args.slacks}")

    below_zero = [entry for entry in entries if entry[2] < 0]
    below_50 = [entry for entry in entries if entry[2] < -50]
    print(f"endpoints {len(entries)}, below 0 ps {len(below_zero)}, below -50 ps {len(below_50)}, "
          f"worst {min(slack for _, _, slack in entries):.1f} ps, untimed {len(untimed)}")

    kinds = collections.defaultdict(list)
    units = collections.defaultdict(list)
    groups = collections.defaultdict(list)
    for endpoint, kind, slack in entries:
        kinds[kind].append(slack)
        unit = endpoint.split(".")[0] if "." in endpoint else "ports"
        units[unit].append(slack)
        groups[group_of(endpoint)].append(slack)
    print_table("kind", [(kind, kinds[kind]) for kind in KINDS if kinds[kind]])
    print_table("unit", sorted(units.items(), key=lambda item: min(item[1])))
    failing = [(group, slacks) for group, slacks in groups.items() if min(slacks) < 0]
    print_table("group", sorted(failing, key=lambda item: min(item[1]))[:args.groups])
    print(f"\n{len(failing)} groups with an endpoint below 0 ps")

    print("\nclock gate | enable ps | test enable ps")
    for gate, pins in sorted(gate_pins.items(), key=lambda item: min(s for s in item[1].values() if s is not None)
                             if any(s is not None for s in item[1].values()) else float("inf")):
        cells = ["untimed" if pins[pin] is None else f"{pins[pin]:.1f}" for pin in ("ENA", "SE")]
        print(f"{gate} | {cells[0]} | {cells[1]}")


if __name__ == "__main__":
    main()
