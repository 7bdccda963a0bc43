#!/usr/bin/env python3
"""Spare cells of a routed layout: reach, share, the register island, ties and loads.

Every standard cell must lie within --reach um (Manhattan, centre to centre)
of a spare gate or flop, the spares must come to --min-share to --max-share
of the other standard cells, at least --register-flops flops and
--register-gates gates must lie within --reach of every GATE_ENABLE and
STATUS flop, every spare input must be tied to a tie cell of its own island,
and no spare output may drive a load. With --placed, every spare must also
stand with the master, place and orientation that it had in that layout (the
stage that placed the spares), and none may be added or lost since.
"""

import argparse
import collections
import re
import sys

from layout_def import read_components, read_die, read_lef_pins, read_lef_sizes, read_net_pins

ANCHORS = ("u_control_regs.gate_enable", "u_status.sticky_error")
NOT_STANDARD = ("FILLER", "DECAP", "TAPCELL", "fakeram")


def island_of(name):
    match = re.match(r"spare_([^_]+)_", name)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, default=25.0)
    parser.add_argument("--min-share", type=float, default=0.01)
    parser.add_argument("--max-share", type=float, default=0.02)
    parser.add_argument("--register-flops", type=int, default=2)
    parser.add_argument("--register-gates", type=int, default=25)
    parser.add_argument("--placed", help="the layout in which the spares were placed")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    dbu, _ = read_die(args.def_file)
    components = read_components(args.def_file)
    failures = []
    report = []

    def centre(master, x, y):
        width, height = sizes[master]
        return (x / dbu + width / 2, y / dbu + height / 2)

    spares = {}
    cells = []
    anchors = []
    for name, master, x, y in components:
        if master.startswith(NOT_STANDARD):
            continue
        if name.startswith("spare_"):
            spares[name] = (master, centre(master, x, y))
            continue
        cells.append((name, centre(master, x, y)))
        if name.replace("\\", "").startswith(ANCHORS):
            anchors.append((name, centre(master, x, y)))
    if not spares:
        sys.exit("spare_check: no spare_* cell in the layout")
    if not anchors:
        sys.exit("spare_check: no GATE_ENABLE or STATUS flop in the layout")

    ties = {name for name, (master, _) in spares.items() if master.startswith("TIE")}
    logic = {name: value for name, value in spares.items() if name not in ties}

    # share, by kind
    kinds = collections.Counter(master for master, _ in spares.values())
    share = len(spares) / len(cells)
    report.append(f"standard cells {len(cells)}, spare cells {len(spares)} ({len(logic)} gates and flops, "
                  f"{len(ties)} ties), share {100 * share:.2f}%")
    report.extend(f"  {master} {count}" for master, count in sorted(kinds.items()))
    if not args.min_share <= share <= args.max_share:
        failures.append(f"share {100 * share:.2f}% outside {100 * args.min_share:.1f}..{100 * args.max_share:.1f}%")

    # reach: nearest spare gate or flop of every standard cell, on a coarse grid of spares
    bucket = args.reach
    grid = collections.defaultdict(list)
    for name, (_, (x, y)) in logic.items():
        grid[(int(x // bucket), int(y // bucket))].append((x, y))
    worst = (0.0, None)
    far = 0
    for name, (x, y) in cells:
        column, row = int(x // bucket), int(y // bucket)
        nearest = min((abs(x - sx) + abs(y - sy)
                       for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                       for sx, sy in grid.get((column + dx, row + dy), ())), default=float("inf"))
        if nearest > worst[0]:
            worst = (nearest, name)
        if nearest > args.reach:
            far += 1
    report.append(f"farthest standard cell from a spare gate or flop: {worst[0]:.1f} um ({worst[1]}); "
                  f"{far} cells beyond {args.reach} um")
    if far:
        failures.append(f"{far} standard cells lie beyond {args.reach} um of every spare")

    # the register fix beside GATE_ENABLE and STATUS
    near = collections.Counter()
    for name, (master, (x, y)) in logic.items():
        if all(abs(x - ax) + abs(y - ay) <= args.reach for _, (ax, ay) in anchors):
            near["flop" if master.startswith("SDF") else "gate"] += 1
    report.append(f"within {args.reach} um of all {len(anchors)} GATE_ENABLE and STATUS flops: "
                  f"{near['flop']} spare flops, {near['gate']} spare gates")
    if near["flop"] < args.register_flops or near["gate"] < args.register_gates:
        failures.append(f"register fix: {near['flop']} flops and {near['gate']} gates within reach, "
                        f"{args.register_flops} and {args.register_gates} needed")

    # ties and loads
    directions = read_lef_pins(args.lef, {master for master, _ in spares.values()})
    connected = collections.defaultdict(dict)
    nets = read_net_pins(args.def_file)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in spares:
                connected[instance][pin] = net
    untied = []
    loaded = []
    for name, (master, _) in sorted(spares.items()):
        for pin, direction in directions[master].items():
            net = connected[name].get(pin)
            if direction == "INPUT":
                drivers = [instance for instance, other in nets.get(net, ())
                           if instance in ties and directions[spares[instance][0]].get(other) == "OUTPUT"]
                if not drivers or any(island_of(driver) != island_of(name) for driver in drivers):
                    untied.append(f"{name}/{pin}")
            elif direction == "OUTPUT" and net is not None:
                others = [(instance, other) for instance, other in nets[net] if (instance, other) != (name, pin)]
                if name in ties:
                    others = [(instance, other) for instance, other in others
                              if instance in logic and island_of(instance) == island_of(name)
                              and directions[spares[instance][0]].get(other) == "INPUT"]
                    loads = [entry for entry in nets[net] if entry[0] not in spares or island_of(entry[0]) != island_of(name)]
                    if loads:
                        loaded.append(f"{name}/{pin}")
                elif others:
                    loaded.append(f"{name}/{pin}")
    report.append(f"untied spare inputs {len(untied)}, loaded spare outputs {len(loaded)}")
    report.extend(f"  untied {pin}" for pin in untied[:20])
    report.extend(f"  loaded {pin}" for pin in loaded[:20])
    if untied:
        failures.append(f"{len(untied)} spare inputs are not tied to a tie cell of their island")
    if loaded:
        failures.append(f"{len(loaded)} spare outputs drive a load")

    # masters and places against the placing stage
    if args.placed:
        def spare_places(path):
            places = {}
            with open(path) as stream:
                text = stream.read()
            section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
            if not section:
                sys.exit(f"spare_check: no COMPONENTS in {path}")
            for entry in section.group(1).split(";"):
                match = re.search(r"-\s+(spare_\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                                  entry, re.S)
                if match:
                    places[match.group(1)] = (match.group(2), int(match.group(4)), int(match.group(5)), match.group(6))
                elif re.search(r"-\s+spare_", entry):
                    sys.exit(f"spare_check: can't read the place of {entry.split()[1]} in {path}")
            return places
        placed = spare_places(args.placed)
        routed = spare_places(args.def_file)
        lost = sorted(set(placed) - set(routed))
        added = sorted(set(routed) - set(placed))
        changed = sorted(name for name in set(placed) & set(routed) if placed[name] != routed[name])
        report.append(f"against {args.placed}: {len(placed)} spares placed, {len(lost)} lost, {len(added)} added, "
                      f"{len(changed)} moved, resized or turned")
        report.extend(f"  {name}: {placed[name]} then {routed[name]}" for name in changed[:20])
        if not placed:
            failures.append(f"no spare in {args.placed}")
        if lost or added:
            failures.append(f"{len(lost)} spares lost and {len(added)} added since they were placed")
        if changed:
            failures.append(f"{len(changed)} spares moved or resized since they were placed")

    report.extend(f"FAIL {failure}" for failure in failures)
    if failures:
        report.append("FAIL " + "; ".join(failures))
    else:
        report.append(f"PASS share {100 * share:.2f}%, farthest cell {worst[0]:.1f} um, register island "
                      f"{near['flop']} flops and {near['gate']} gates, ties and loads clean")
    with open(args.output, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
