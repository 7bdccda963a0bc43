#!/usr/bin/env python3
"""Global-route usage of the channels between the macro columns, from the route guides."""

import argparse
import bisect
import collections
import glob
import os
import re
import sys
import tkinter

CHANNELS = ("X", "centre", "Z")


def fail(message):
    sys.exit(f"channel_usage: {message}")


def read_settings(flow_dir):
    settings = os.path.join(flow_dir, "settings.tcl")
    route = os.path.join(flow_dir, "route.tcl")
    for path in (settings, route):
        if not os.path.exists(path):
            fail(f"no {path}")
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{settings}}}")
    macro = tcl.getvar("macro_master")
    bottom, top = tcl.splitlist(tcl.getvar("signal_layers"))

    with open(route) as script:
        match = re.search(r"^\s*set_global_routing_layer_adjustment\s.*\s([0-9.]+)\s*$", script.read(), re.MULTILINE)
    if not match:
        fail(f"no set_global_routing_layer_adjustment in {route}")
    return macro, bottom, top, float(match.group(1))


# routing directions from the technology LEF, macro sizes from the rest
def read_lefs(lef_dir, macro):
    directions = {}
    order = []
    size = None
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        with open(path) as lef:
            layer = name = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                    layer = None
                elif layer and words[0] == "DIRECTION":
                    directions[layer] = words[1]
                    order.append(layer)
                elif words[0] == "MACRO":
                    name = words[1]
                elif name == macro and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
    if size is None:
        fail(f"no SIZE of {macro} in the LEF files of {lef_dir}")
    return directions, order, size


def read_def(path, macro, macro_size):
    units = die = None
    tracks = collections.defaultdict(set)
    macros = []
    placed = re.compile(r"-\s+(\S+)\s+" + re.escape(macro) + r"\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as def_file:
        inside = False
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("TRACKS"):
                axis, start, _, count, _, step, _, layer = line.split()[1:9]
                tracks[(layer, axis)].update(int(start) + n * int(step) for n in range(int(count)))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = placed.search(line)
                if match:
                    name, x, y, orient = match.groups()
                    width, height = (round(v * units) for v in macro_size)
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((int(x), int(y), int(x) + width, int(y) + height))
    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")
    return units, die, {key: sorted(value) for key, value in tracks.items()}, macros


# Touching columns form one block, and the gaps between blocks are the channels.
def find_channels(macros, units):
    if not macros:
        fail("no macros in the DEF, so no channels")
    spans = sorted((left, right) for left, _, right, _ in macros)
    blocks = [list(spans[0])]
    for left, right in spans[1:]:
        if left <= blocks[-1][1]:
            blocks[-1][1] = max(blocks[-1][1], right)
        else:
            blocks.append([left, right])
    if len(blocks) != len(CHANNELS) + 1:
        fail(f"the macros form {len(blocks)} blocks, so the channels {', '.join(CHANNELS)} cannot be found")
    bottom = min(box[1] for box in macros)
    top = max(box[3] for box in macros)
    channels = {}
    for name, west, east in zip(CHANNELS, blocks, blocks[1:]):
        if east[0] - west[1] < units:
            fail(f"channel {name} is narrower than 1 um")
        channels[name] = (west[1], bottom, east[0], top)
    return channels


def read_guides(path, layers):
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        fail(f"guide file {path} is missing or empty")
    nets = 0
    boxes = []
    with open(path) as guides:
        net = None
        opened = False
        for number, line in enumerate(guides, 1):
            words = line.split()
            if not words:
                continue
            if net is None and len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif net is not None and not opened and words == ["("]:
                opened = True
            elif opened and words == [")"]:
                net = None
                opened = False
                nets += 1
            elif opened and len(words) == 5 and all(re.fullmatch(r"-?\d+", w) for w in words[:4]):
                if words[4] in layers:
                    boxes.append((nets, words[4], *(int(w) for w in words[:4])))
            else:
                fail(f"{path}:{number}: cannot parse '{line.rstrip()}'")
        if net is not None:
            fail(f"{path}: net {net} is not closed")
    if nets == 0:
        fail(f"no nets in {path}")
    return nets, boxes


# The gcell is the most common guide width. Every guide edge must lie on its
# grid or on the die edge, since the last gcell of a row or column takes the rest.
def gcell_grid(boxes, die):
    widths = collections.Counter(min(x2 - x1, y2 - y1) for _, _, x1, y1, x2, y2 in boxes)
    size = widths.most_common(1)[0][0]
    for _, layer, x1, y1, x2, y2 in boxes:
        for value, origin, end in ((x1, die[0], die[2]), (x2, die[0], die[2]), (y1, die[1], die[3]), (y2, die[1], die[3])):
            if value != end and (value - origin) % size:
                fail(f"guide {x1} {y1} {x2} {y2} {layer} is off the {size} gcell grid")
    return size, (die[2] - die[0]) // size, (die[3] - die[1]) // size


def gcell_span(low, high, origin, size, count):
    return range(min((low - origin) // size, count - 1), min((high - 1 - origin) // size, count - 1) + 1)


# Each net counts once on every gcell edge that its guides cross.
def edge_usage(boxes, directions, grid, die):
    size, columns_in_die, rows_in_die = grid
    usage = collections.Counter()
    for net, group in _by_net(boxes):
        crossed = set()
        for _, layer, x1, y1, x2, y2 in group:
            columns = gcell_span(x1, x2, die[0], size, columns_in_die)
            rows = gcell_span(y1, y2, die[1], size, rows_in_die)
            if directions[layer] == "HORIZONTAL":
                if len(rows) > 1:
                    fail(f"guide {x1} {y1} {x2} {y2} on {layer} runs against the layer's direction")
                crossed.update((layer, column, rows[0]) for column in columns[:-1])
            else:
                if len(columns) > 1:
                    fail(f"guide {x1} {y1} {x2} {y2} on {layer} runs against the layer's direction")
                crossed.update((layer, columns[0], row) for row in rows[:-1])
        usage.update(crossed)
    return usage


def _by_net(boxes):
    group = []
    for box in boxes:
        if group and box[0] != group[0][0]:
            yield group[0][0], group
            group = []
        group.append(box)
    if group:
        yield group[0][0], group


def count_between(positions, low, high):
    return bisect.bisect_left(positions, high) - bisect.bisect_left(positions, low)


def channel_table(channels, layers, directions, tracks, usage, grid, die, adjustment):
    size, columns_in_die, rows_in_die = grid
    rows = []
    for name, (left, bottom, right, top) in channels.items():
        columns = [i for i in range(columns_in_die) if left <= die[0] + (i + 0.5) * size <= right]
        lines = [j for j in range(rows_in_die) if bottom <= die[1] + (j + 0.5) * size <= top]
        for layer in layers:
            if directions[layer] == "HORIZONTAL":
                positions = tracks.get((layer, "Y"))
                cuts, spans = columns[:-1], lines
                key = lambda cut, span: (layer, cut, span)
                low = lambda span: die[1] + span * size
            else:
                positions = tracks.get((layer, "X"))
                cuts, spans = lines[:-1], columns
                key = lambda cut, span: (layer, span, cut)
                low = lambda span: die[0] + span * size
            if not positions:
                fail(f"{layer} has no tracks across its direction in the DEF")
            capacity = {span: count_between(positions, low(span), low(span) + size) * (1 - adjustment) for span in spans}
            per_cut = sum(capacity.values())
            if per_cut <= 0:
                fail(f"{layer} has no capacity in channel {name}")
            used = [sum(usage.get(key(cut, span), 0) for span in spans) for cut in cuts]
            if not cuts:
                fail(f"channel {name} holds no gcell edge on {layer}")
            rows.append({
                "channel": name, "layer": layer, "direction": directions[layer][0],
                "cuts": len(cuts), "usage": sum(used) / len(cuts), "capacity": per_cut,
                "ratio": sum(used) / (per_cut * len(cuts)), "peak": max(used) / per_cut,
            })
    return rows


def read_congestion(path, units):
    if not os.path.exists(path):
        fail(f"no congestion report {path}")
    cells = []
    entry = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if text.startswith("violation type:"):
                entry = {"type": text.split(":", 1)[1].strip()}
            elif text.startswith("srcs:"):
                continue
            elif text.startswith("comment:"):
                match = re.search(r"capacity:(\d+)\s+usage:(\d+)\s+congestion:(-?\d+)", text)
                if not match:
                    fail(f"{path}:{number}: cannot parse '{text}'")
                entry.update(capacity=int(match.group(1)), usage=int(match.group(2)))
            elif text.startswith("bbox ="):
                match = re.search(r"\(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)", text)
                if not match or "capacity" not in entry:
                    fail(f"{path}:{number}: cannot parse '{text}'")
                box = tuple(round(float(v) * units) for v in match.groups())
                cells.append(dict(entry, box=box))
                entry = {}
            elif text:
                fail(f"{path}:{number}: cannot parse '{text}'")
    return cells


def congestion_table(cells, channels):
    table = {}
    for name, (left, bottom, right, top) in channels.items():
        inside = [c for c in cells if left <= (c["box"][0] + c["box"][2]) / 2 <= right
                  and bottom <= (c["box"][1] + c["box"][3]) / 2 <= top]
        worst = max(inside, key=lambda c: (c["usage"] / c["capacity"] if c["capacity"] else float("inf"), c["usage"]),
                    default=None)
        largest = max(inside, key=lambda c: (c["usage"] - c["capacity"], c["usage"]), default=None)
        table[name] = (inside, worst, largest)
    return table


def gcell_keys(cells):
    return collections.Counter((c["type"], c["box"]) for c in cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF, for the macros and tracks")
    parser.add_argument("--guide", required=True, help="route guides written after the global route")
    parser.add_argument("--congestion", required=True, help="the global route's congestion report")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--flow-dir", default=os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")))
    parser.add_argument("--label", default="", help="run name for the report's title")
    parser.add_argument("--compare", help="another congestion report, whose gcell list must match")
    args = parser.parse_args()

    macro, bottom, top, adjustment = read_settings(args.flow_dir)
    directions, order, macro_size = read_lefs(args.lef_dir, macro)
    if bottom not in order or top not in order:
        fail(f"signal layers {bottom} to {top} are not routing layers of the LEF")
    layers = order[order.index(bottom):order.index(top) + 1]
    units, die, tracks, macros = read_def(args.def_file, macro, macro_size)
    channels = find_channels(macros, units)
    nets, boxes = read_guides(args.guide, set(layers))
    grid = gcell_grid(boxes, die)
    size = grid[0]
    usage = edge_usage(boxes, directions, grid, die)
    rows = channel_table(channels, layers, directions, tracks, usage, grid, die, adjustment)
    cells = read_congestion(args.congestion, units)
    congestion = congestion_table(cells, channels)

    print(f"Channel usage {args.label}".rstrip())
    print(f"guides {args.guide} ({nets} nets), DEF {args.def_file}, congestion {args.congestion}")
    print(f"Usage counts the nets whose guides cross each gcell edge ({size / units:.3f} um gcells) in the layer's "
          f"direction. Capacity is the DEF's tracks through that edge less the global-routing adjustment of "
          f"{adjustment:g}, so blockages and supply straps are not taken off. Both are given per cut across the "
          f"channel, averaged over its cuts, and peak is the fullest cut.")
    print()
    print(f"{'channel':<8} {'box (um)':<34} {'layer':<6} {'dir':<4} {'cuts':>5} {'usage':>8} {'capacity':>9} {'ratio':>6} {'peak':>6}")
    for row in rows:
        left, low, right, high = channels[row["channel"]]
        box = f"({left / units:.3f}, {low / units:.3f}) - ({right / units:.3f}, {high / units:.3f})"
        print(f"{row['channel']:<8} {box:<34} {row['layer']:<6} {row['direction']:<4} {row['cuts']:>5} "
              f"{row['usage']:>8.1f} {row['capacity']:>9.1f} {row['ratio']:>6.3f} {row['peak']:>6.3f}")
    print()
    print(f"overflowing gcells of the congestion report: {len(cells)} in all")
    print(f"{'channel':<8} {'gcells':>7} {'horizontal':>11} {'vertical':>9}  "
          f"{'worst usage/capacity':<38} largest overflow")

    def describe(cell):
        if cell is None:
            return "-"
        x = (cell["box"][0] + cell["box"][2]) / 2 / units
        y = (cell["box"][1] + cell["box"][3]) / 2 / units
        return f"{cell['usage']}/{cell['capacity']} {cell['type'].split()[0].lower()} at ({x:.2f}, {y:.2f})"

    for name, (inside, worst, largest) in congestion.items():
        horizontal = sum(1 for c in inside if c["type"].startswith("Horizontal"))
        print(f"{name:<8} {len(inside):>7} {horizontal:>11} {len(inside) - horizontal:>9}  "
              f"{describe(worst):<38} {describe(largest)}")

    if args.compare:
        other = read_congestion(args.compare, units)
        mine, theirs = gcell_keys(cells), gcell_keys(other)
        print()
        print(f"compared with {args.compare}: {len(cells)} and {len(other)} gcells, "
              f"{sum((mine & theirs).values())} in both")
        if mine != theirs:
            fail("the congestion reports list different gcells")
        print("the gcell lists are the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
