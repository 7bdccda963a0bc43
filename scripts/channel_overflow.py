#!/usr/bin/env python3
"""Nets and cells in one channel's overflowing gcells at the first global route, two layouts side by side."""

import argparse
import collections
import glob
import os
import re
import sys
import tkinter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import channel_usage  # noqa: E402

NET_KINDS = (
    "gated macro clock",
    "macro clock from the tree",
    "macro gate enable",
    "macro gate scan enable",
    "clock tree",
    "hold pads",
    "macro inputs",
    "macro read data",
    "read mux outputs",
    "flop scan enable",
    "scan input on a data net",
    "other signal",
)

CELL_KINDS = (
    "macro clock gate",
    "other clock gate",
    "clock buffer",
    "hold buffer",
    "store control flop",
    "flop",
    "read mux",
    "buffer or inverter",
    "logic",
    "tap, fill or decap",
)

MACRO_INPUTS = ("wd_in", "addr_in", "ce_in", "we_in")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN")


def fail(message):
    sys.exit(f"channel_overflow: {message}")


def read_settings(flow_dir):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{os.path.join(flow_dir, 'settings.tcl')}}}")
    return tcl.getvar("macro_master"), re.compile(tcl.getvar("store_control_pattern"))


def unescape(name):
    return name.replace("\\", "")


def master_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    components = {}
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as def_file:
        inside = False
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = placed.match(line)
                if match:
                    name, master, x, y = match.groups()
                    components[unescape(name)] = (master, int(x), int(y))
    if not components:
        fail(f"no placed components in {path}")
    return components


def read_nets(path):
    nets = {}
    with open(path) as def_file:
        inside = False
        text = ""
        for line in def_file:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text += line
            if not line.rstrip().endswith(";"):
                continue
            header = text.split("+", 1)[0]
            words = header.split()
            if len(words) >= 2 and words[0] == "-":
                pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)]
                use = re.search(r"\+\s+USE\s+(\S+)", text)
                nets[unescape(words[1])] = (pins, use.group(1) if use else "SIGNAL")
            text = ""
    if not nets:
        fail(f"no nets in {path}")
    return nets


def read_congestion(path, units):
    cells = []
    entry = {}
    with open(path) as report:
        for line in report:
            text = line.strip()
            if text.startswith("violation type:"):
                entry = {"type": text.split(":", 1)[1].strip(), "nets": []}
            elif text.startswith("srcs:"):
                entry["nets"] = [word[4:] for word in text.split()[1:] if word.startswith("net:")]
            elif text.startswith("comment:"):
                match = re.search(r"capacity:(\d+)\s+usage:(\d+)", text)
                if not match:
                    fail(f"{path}: cannot parse '{text}'")
                entry.update(capacity=int(match.group(1)), usage=int(match.group(2)))
            elif text.startswith("bbox ="):
                values = [float(v) for v in re.findall(r"-?\d+\.\d+", text)[:4]]
                entry["box"] = tuple(round(v * units) for v in values)
                cells.append(entry)
                entry = {}
    return cells


def in_box(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def centre(cell):
    return (cell["box"][0] + cell["box"][2]) / 2, (cell["box"][1] + cell["box"][3]) / 2


class Layout:
    def __init__(self, def_file, macro_master, store_control, gate_pattern):
        self.components = read_components(def_file)
        self.nets = read_nets(def_file)
        self.macro_master = macro_master
        self.gates = {name for name in self.components if gate_pattern.search(name)}
        self.store_control = store_control

        # The read mux is every cell that takes a macro's read data.
        self.read_mux = set()
        for pins, _ in self.nets.values():
            if any(self.master(inst) == macro_master and pin.startswith("rd_out") for inst, pin in pins):
                self.read_mux |= {inst for inst, _ in pins if self.master(inst) != macro_master}
        self.kinds = {name: self.net_kind(pins, use) for name, (pins, use) in self.nets.items()}

    def master(self, inst):
        return self.components.get(inst, ("", 0, 0))[0]

    def net_kind(self, pins, use):
        on_macro = [(inst, pin) for inst, pin in pins if self.master(inst) == self.macro_master]
        on_gate = [(inst, pin) for inst, pin in pins if inst in self.gates]
        if any(pin == "clk" for _, pin in on_macro):
            return "gated macro clock" if any(pin == "GCLK" for _, pin in on_gate) else "macro clock from the tree"
        if any(pin == "ENA" for _, pin in on_gate):
            return "macro gate enable"
        if any(pin == "SE" for _, pin in on_gate):
            return "macro gate scan enable"
        if use == "CLOCK" or any(inst.startswith("clkbuf") for inst, _ in pins):
            return "clock tree"
        if any(re.match(r"hold(_branch)?\d+$", inst) for inst, _ in pins):
            return "hold pads"
        if any(pin.split("[")[0] in MACRO_INPUTS for _, pin in on_macro):
            return "macro inputs"
        if on_macro:
            return "macro read data"
        if any(inst in self.read_mux and pin in OUTPUT_PINS for inst, pin in pins):
            return "read mux outputs"
        if any(pin == "SE" and self.master(inst).startswith("SDF") for inst, pin in pins):
            return "flop scan enable"
        if any(pin == "SI" for _, pin in pins):
            return "scan input on a data net"
        return "other signal"

    def cell_kind(self, name):
        master = self.master(name)
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            return "tap, fill or decap"
        if name in self.gates:
            return "macro clock gate"
        if master.startswith("ICG"):
            return "other clock gate"
        if name.startswith(("clkbuf", "clkload")):
            return "clock buffer"
        if re.match(r"hold(_branch)?\d+$", name):
            return "hold buffer"
        if master.startswith(("SDF", "DFF")):
            return "store control flop" if self.store_control.search(name) else "flop"
        if name in self.read_mux:
            return "read mux"
        if master.startswith(("BUF", "INV", "HB")):
            return "buffer or inverter"
        return "logic"


def guide_names(path):
    names = []
    with open(path) as guides:
        net = None
        for line in guides:
            words = line.split()
            if net is None and len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif words == [")"]:
                names.append(unescape(net))
                net = None
    return names


# Gcells that each kind of net covers inside a box, on any layer
def coverage(boxes, names, kinds, box, die, size):
    covered = collections.defaultdict(set)
    for index, _, x1, y1, x2, y2 in boxes:
        if x2 <= box[0] or x1 >= box[2] or y2 <= box[1] or y1 >= box[3]:
            continue
        for gx in range((max(x1, box[0]) - die[0]) // size, (min(x2, box[2]) - 1 - die[0]) // size + 1):
            for gy in range((max(y1, box[1]) - die[1]) // size, (min(y2, box[3]) - 1 - die[1]) // size + 1):
                covered[index].add((gx, gy))
    counts = collections.Counter()
    for index, gcells in covered.items():
        counts[kinds.get(names[index], "other signal")] += len(gcells)
    return counts


def survey(files, args, settings, lef):
    def_file, congestion_file, guide_file = files
    macro_master, store_control = settings
    directions, order, macro_size = lef
    units, die, tracks, macros = channel_usage.read_def(def_file, macro_master, macro_size)
    channels = channel_usage.find_channels(macros, units)
    if args.channel not in channels:
        fail(f"no channel {args.channel}")
    box = channels[args.channel]
    band = (box[0], round(args.rows[0] * units), box[2], round(args.rows[1] * units))
    layout = Layout(def_file, macro_master, store_control, re.compile(args.gate_pattern))

    overflowing = [c for c in read_congestion(congestion_file, units) if in_box(*centre(c), box)]
    incidences = collections.Counter()
    distinct = collections.defaultdict(set)
    for cell in overflowing:
        for net in cell["nets"]:
            kind = layout.kinds.get(net, "other signal")
            incidences[kind] += 1
            distinct[kind].add(net)

    cells = {"channel": collections.Counter(), "band": collections.Counter(), "hot": collections.Counter()}
    for name, (_, x, y) in layout.components.items():
        if not in_box(x, y, box):
            continue
        kind = layout.cell_kind(name)
        cells["channel"][kind] += 1
        if in_box(x, y, band):
            cells["band"][kind] += 1
        if any(in_box(x, y, hot["box"]) for hot in overflowing):
            cells["hot"][kind] += 1

    layers = order[order.index(args.layers[0]):order.index(args.layers[1]) + 1]
    _, boxes = channel_usage.read_guides(guide_file, set(layers))
    grid = channel_usage.gcell_grid(boxes, die)
    names = guide_names(guide_file)
    usage = channel_usage.edge_usage(boxes, directions, grid, die)
    tracks_table = channel_usage.channel_table({"channel": box, "band": band}, layers, directions, tracks,
                                               usage, grid, die, args.adjustment)
    return {
        "units": units, "box": box, "band": band, "layout": layout, "overflowing": overflowing,
        "incidences": incidences, "distinct": distinct, "cells": cells,
        "coverage_channel": coverage(boxes, names, layout.kinds, box, die, grid[0]),
        "coverage_band": coverage(boxes, names, layout.kinds, band, die, grid[0]),
        "tracks": tracks_table,
    }


def room(def_file, box, band, sizes):
    components = read_components(def_file)
    totals = {"channel": collections.Counter(), "band": collections.Counter()}
    for name, (master, x, y) in components.items():
        if master not in sizes:
            continue
        width, height = sizes[master]
        kind = "free" if master.startswith(("FILLER", "DECAP")) else "tap" if master.startswith("TAPCELL") else "cells"
        for region, area in (("channel", box), ("band", band)):
            if in_box(x, y, area) and not master.startswith("fakeram"):
                totals[region][kind] += width * height
    return totals


def print_row(label, values, width=12):
    print(f"{label:<30}" + "".join(f"{v:>{width}}" for v in values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", nargs=3, metavar=("DEF", "CONGESTION", "GUIDE"), required=True)
    parser.add_argument("--after", nargs=3, metavar=("DEF", "CONGESTION", "GUIDE"), required=True)
    parser.add_argument("--labels", nargs=2, default=("before", "after"))
    parser.add_argument("--final", help="the later layout's routed DEF with fill, for the room left in the channel")
    parser.add_argument("--channel", default="X")
    parser.add_argument("--rows", nargs=2, type=float, default=(104.4, 144.4), metavar=("LOW", "HIGH"),
                        help="the band of the channel, in um, where most gcells overflow")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--flow-dir", default=os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")))
    parser.add_argument("--gate-pattern", default=r"\.u_macro_gate\.")
    parser.add_argument("--step", type=float, default=10.0, help="height of the row steps in um")
    args = parser.parse_args()

    macro_master, store_control = read_settings(args.flow_dir)
    _, bottom, top, adjustment = channel_usage.read_settings(args.flow_dir)
    args.layers, args.adjustment = (bottom, top), adjustment
    lef = channel_usage.read_lefs(args.lef_dir, macro_master)
    runs = [survey(files, args, (macro_master, store_control), lef) for files in (args.before, args.after)]
    units, box, band = runs[0]["units"], runs[0]["box"], runs[0]["band"]

    print(f"Channel {args.channel} ({box[0] / units:.3f}, {box[1] / units:.3f}) - ({box[2] / units:.3f}, {box[3] / units:.3f}) um, "
          f"band y {args.rows[0]:g} - {args.rows[1]:g} um, first global route")
    print_row("", args.labels)
    print_row("overflowing gcells", [len(run["overflowing"]) for run in runs])
    print_row("  horizontal", [sum(1 for c in run["overflowing"] if c["type"].startswith("Horizontal")) for run in runs])
    print_row("  vertical", [sum(1 for c in run["overflowing"] if c["type"].startswith("Vertical")) for run in runs])
    print_row("  in the band", [sum(1 for c in run["overflowing"] if in_box(*centre(c), band)) for run in runs])
    print_row("usage over capacity", [sum(c["usage"] - c["capacity"] for c in run["overflowing"]) for run in runs])
    print_row("macro clock gates", [len(run["layout"].gates) for run in runs])

    print(f"\noverflowing gcells by row ({args.step:g} um steps)")
    steps = [collections.Counter(int((centre(c)[1] - box[1]) // (args.step * units)) for c in run["overflowing"]) for run in runs]
    for step in sorted(set(steps[0]) | set(steps[1])):
        low = box[1] / units + step * args.step
        print_row(f"  y {low:6.1f} - {low + args.step:6.1f}", [steps[0][step], steps[1][step]])

    print("\nnets in the overflowing gcells (distinct nets / net-gcell incidences)")
    print_row("kind", [f"{label} nets" for label in args.labels] + [f"{label} incid." for label in args.labels] + ["change"], 18)
    for kind in NET_KINDS:
        nets = [len(run["distinct"][kind]) for run in runs]
        hits = [run["incidences"][kind] for run in runs]
        if any(nets):
            print_row(kind, nets + hits + [f"{hits[1] - hits[0]:+d}"], 18)
    hits = [sum(run["incidences"].values()) for run in runs]
    print_row("all", ["", ""] + hits + [f"{hits[1] - hits[0]:+d}"], 18)

    for region in ("channel", "band"):
        print(f"\ngcells of the {region} that each kind of net covers, from the route guides")
        print_row("kind", list(args.labels) + ["change"])
        for kind in NET_KINDS:
            values = [run[f"coverage_{region}"][kind] for run in runs]
            if any(values):
                print_row(kind, values + [f"{values[1] - values[0]:+d}"])
        values = [sum(run[f"coverage_{region}"].values()) for run in runs]
        print_row("all", values + [f"{values[1] - values[0]:+d}"])

    print("\ncells placed in the channel, in the band and in the overflowing gcells")
    print_row("kind", [f"{label} {where}" for label in args.labels for where in ("chan.", "band", "hot")], 17)
    for kind in CELL_KINDS:
        values = [run["cells"][where][kind] for run in runs for where in ("channel", "band", "hot")]
        if any(values):
            print_row(kind, values, 17)

    print("\nread mux cells by row of the channel")
    mux = []
    for run in runs:
        layout = run["layout"]
        mux.append(collections.Counter(
            int((layout.components[name][2] - box[1]) // (args.step * units))
            for name in layout.read_mux if in_box(*layout.components[name][1:], box)))
    for step in sorted(set(mux[0]) | set(mux[1])):
        low = box[1] / units + step * args.step
        print_row(f"  y {low:6.1f} - {low + args.step:6.1f}", [mux[0][step], mux[1][step]])

    print("\nguide usage against capacity by layer (mean over cuts / fullest cut)")
    print_row("layer", [f"{label} {where}" for label in args.labels for where in ("chan.", "band")], 17)
    for layer in range(len(runs[0]["tracks"]) // 2):
        rows = [run["tracks"][region * len(run["tracks"]) // 2 + layer] for run in runs for region in (0, 1)]
        print_row(rows[0]["layer"], [f"{row['ratio']:.3f}/{row['peak']:.3f}" for row in rows], 17)

    if args.final:
        sizes = master_sizes(args.lef_dir)
        totals = room(args.final, box, band, sizes)
        print(f"\nroom in {args.final} (um2 of core rows)")
        print_row("", ["channel", "band"])
        for kind, label in (("cells", "cells"), ("tap", "taps"), ("free", "fill and decap")):
            print_row(label, [f"{totals[region][kind]:.1f}" for region in ("channel", "band")])
        print_row("fill and decap share", [f"{100 * totals[r]['free'] / sum(totals[r].values()):.1f}%" for r in ("channel", "band")])


if __name__ == "__main__":
    main()
