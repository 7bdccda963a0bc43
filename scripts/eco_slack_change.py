"""Endpoints whose slack moved between two layouts, and the worst ones of each."""

import argparse
import json
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"eco_slack_change: {path}: unparsed line {line.strip()}")
            values = []
            for field in fields[1:]:
                values.append(None if field in ("INF", "-INF", "inf") else float(field))
            slacks[fields[0].replace("\\", "")] = values
    if not slacks:
        sys.exit(f"eco_slack_change: {path} holds no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--patch", required=True, help="the ECO's patch, for the endpoints of the changed cones")
    parser.add_argument("--limit-ps", type=float, default=5.0)
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    before = read(args.before)
    after = read(args.after)
    with open(args.patch) as handle:
        patch = json.load(handle)
    changed = {f"{item['inst']}/{item['pin']}" for item in patch["rewired"]}
    changed |= {f"{flop['name']}/D" for flop in patch["flops"]}

    for index, kind in enumerate(("setup", "hold")):
        for label, slacks in (("before", before), ("after", after)):
            ranked = sorted((values[index], name) for name, values in slacks.items() if values[index] is not None)
            print(f"worst {args.worst} {kind} endpoints {label}:")
            for slack, name in ranked[:args.worst]:
                mark = " (changed cone)" if name in changed else ""
                print(f"  {slack:9.2f} {name}{mark}")
    moved = []
    for name, values in sorted(after.items()):
        if name not in before or name in changed or name.endswith("/SI"):
            continue
        for index, kind in enumerate(("setup", "hold")):
            old, new = before[name][index], values[index]
            if old is None or new is None:
                continue
            if abs(new - old) > args.limit_ps:
                moved.append((kind, name, old, new))
    scan_moved = [name for name in after if name.endswith("/SI") and name in before and
                  any(a is not None and b is not None and abs(a - b) > args.limit_ps
                      for a, b in zip(before[name], after[name]))]
    print(f"endpoints outside the changed cones with setup or hold moved by more than {args.limit_ps} ps: {len(moved)}")
    for kind, name, old, new in moved:
        print(f"  {kind} {name}: {old:.2f} -> {new:.2f} ps")
    print(f"shift inputs (SI) moved by more than {args.limit_ps} ps: {len(scan_moved)}")
    for name in scan_moved[:40]:
        print(f"  {name}: {before[name]} -> {after[name]}")
    print(f"endpoints: {len(before)} before, {len(after)} after, {len(set(after) - set(before))} new")


if __name__ == "__main__":
    main()
