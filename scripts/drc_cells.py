#!/usr/bin/env python3
"""Finds the cells under DRC markers and runs abutting cells alone through the deck."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

GATE_LAYER = (7, 0)
SWAPPED = {"E", "W", "FE", "FW"}


def fail(message):
    sys.exit(f"drc_cells: {message}")


def parse_box(text):
    try:
        left, bottom, right, top = (float(v) for v in text.split(","))
    except ValueError:
        fail(f"box '{text}' is not LEFT,BOTTOM,RIGHT,TOP in um")
    return db.DBox(left, bottom, right, top)


def lef_files(platform):
    files = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not files:
        fail(f"no LEF in {platform}/lef")
    return files


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# placed instances of the DEF
def read_components(path, sizes):
    instances = []
    units = None
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as def_file:
        inside = False
        statement = ""
        for line in def_file:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            match = pattern.search(statement)
            statement = ""
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                fail(f"{master} of {name} has no SIZE in the LEF")
            width, height = sizes[master]
            if orient in SWAPPED:
                width, height = height, width
            left, bottom = int(x) / units, int(y) / units
            instances.append({"name": name, "master": master, "orient": orient, "size": sizes[master],
                              "box": db.DBox(left, bottom, left + width, bottom + height)})
    if units is None or not instances:
        fail(f"no placed components in {path}")
    return instances


def value_box(value):
    if value.is_box():
        return value.box()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    return None


def read_markers(paths, rule):
    markers = []
    for path in paths:
        report = rdb.ReportDatabase("")
        report.load(path)
        for category in report.each_category():
            if category.name() != rule:
                continue
            for item in report.each_item_per_category(category.rdb_id()):
                for value in item.each_value():
                    box = value_box(value)
                    if box is not None:
                        markers.append((os.path.basename(path), box))
    return markers


# Markers that touch or nearly touch form one spot.
def group_spots(markers, gap):
    spots = []
    for source, box in sorted(markers, key=lambda m: (m[1].left, m[1].bottom)):
        for spot in spots:
            if spot["box"].enlarged(gap, gap).overlaps(box):
                spot["box"] += box
                spot["markers"].append(box)
                spot["sources"].add(source)
                break
        else:
            spots.append({"box": box.dup(), "markers": [box], "sources": {source}})
    return spots


def gate_shapes(layout, region):
    index = layout.find_layer(*GATE_LAYER)
    if index is None:
        fail(f"the GDS has no gate layer {GATE_LAYER[0]}/{GATE_LAYER[1]}")
    shapes = []
    top = layout.top_cell()
    iterator = top.begin_shapes_rec_overlapping(index, region)
    while not iterator.at_end():
        box = iterator.shape().dbbox().transformed(iterator.dtrans())
        owner = iterator.cell().name if iterator.cell().cell_index() != top.cell_index() else "-"
        shapes.append((box, owner))
        iterator.next()
    return sorted(shapes, key=lambda s: (s[0].left, s[0].bottom))


def owner_of(instances, shape):
    centre = shape.center()
    for instance in instances:
        if instance["box"].contains(centre):
            return instance["name"]
    return "-"


def report_spot(number, spot, instances, layout, halo):
    box = spot["box"]
    print(f"spot {number}: {len(spot['markers'])} markers in ({box.left:.3f}, {box.bottom:.3f}) - "
          f"({box.right:.3f}, {box.top:.3f}) um, from {', '.join(sorted(spot['sources']))}")

    under = [i for i in instances if i["box"].overlaps(box)]
    rows = sorted({round(i["box"].bottom, 4) for i in under})
    listed = []
    for row in rows:
        in_row = sorted((i for i in instances if round(i["box"].bottom, 4) == row
                         and i["box"].top > box.bottom and i["box"].bottom < box.top),
                        key=lambda i: i["box"].left)
        hit = [n for n, i in enumerate(in_row) if i["box"].overlaps(box)]
        if hit:
            listed += in_row[max(hit[0] - 1, 0):hit[-1] + 2]
    print(f"  {'instance':<58} {'master':<26} {'orient':<6} {'box (um)':<34} under")
    for instance in listed:
        b = instance["box"]
        flag = "yes" if instance["box"].overlaps(box) else "neighbour"
        print(f"  {instance['name']:<58} {instance['master']:<26} {instance['orient']:<6} "
              f"({b.left:.3f}, {b.bottom:.3f}) - ({b.right:.3f}, {b.top:.3f})  {flag}")

    if layout is None:
        return listed
    window = box.enlarged(halo, 0)
    shapes = gate_shapes(layout, window)
    print(f"  gate shapes ({GATE_LAYER[0]}/{GATE_LAYER[1]}) within {halo} um across the spot:")
    nearby = [i for i in instances if i["box"].overlaps(window.enlarged(0, 0.3))]
    if not shapes:
        print("    none")
    for shape, owner in shapes:
        print(f"    x {shape.left:.3f} - {shape.right:.3f}  y {shape.bottom:.4f} - {shape.top:.4f}  "
              f"in {owner_of(nearby, shape):<40} cell {owner}")
    edges = sorted({round(s.left, 4) for s, _ in shapes} | {round(s.right, 4) for s, _ in shapes})
    inside = [e for e in edges if box.left - 1e-4 <= e <= box.right + 1e-4]
    if inside:
        print(f"  gate edges bounding the markers: {', '.join(f'{e:.3f}' for e in inside)} um")
    return listed


def command_cells(args):
    sizes = read_sizes(lef_files(args.platform))
    if args.box:
        markers = [("box", parse_box(box)) for box in args.box]
    else:
        missing = [p for p in args.markers if not os.path.exists(p)]
        if missing:
            fail(f"no marker database {missing[0]}")
        markers = read_markers(args.markers, args.rule)
        if args.near:
            near = parse_box(args.near)
            markers = [m for m in markers if m[1].overlaps(near)]
        if not markers:
            fail(f"no {args.rule} markers in {', '.join(args.markers)}"
                 + (f" within {args.near}" if args.near else ""))
    instances = read_components(args.def_file, sizes)
    layout = None
    if args.gds:
        layout = db.Layout()
        layout.read(args.gds)
    print(f"{args.rule}: {len(markers)} markers, DEF {args.def_file}" + (f", GDS {args.gds}" if args.gds else ""))
    for number, spot in enumerate(group_spots(markers, args.gap), 1):
        report_spot(number, spot, instances, layout, args.halo)
    return 0


# The deck and its -rd values as the sign-off command line gave them
def deck_command(args):
    if args.deck:
        return args.deck, {}
    with open(args.drc_command) as command_file:
        words = shlex.split(command_file.read())
    try:
        deck = words[words.index("-r") + 1]
    except (ValueError, IndexError):
        fail(f"no '-r DECK' in {args.drc_command}")
    values = {}
    for n, word in enumerate(words):
        if word == "-rd" and n + 1 < len(words) and "=" in words[n + 1]:
            key, value = words[n + 1].split("=", 1)
            values[key] = value
    return deck, values


def run_deck(deck, values, gds, report, top):
    values = dict(values)
    values.update(input=gds, in_gds=gds, report=report, report_file=report, top_cell=top, topcell=top)
    command = ["klayout", "-b", "-r", deck]
    for key, value in values.items():
        command += ["-rd", f"{key}={value}"]
    log = report + ".log"
    with open(log, "w") as log_file:
        try:
            done = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            fail("klayout is not on the PATH")
    if done.returncode != 0 or not os.path.exists(report):
        fail(f"the deck failed on {gds} (exit {done.returncode}), see {log}")


def count_markers(report):
    counts = {}
    boxes = {}
    database = rdb.ReportDatabase("")
    database.load(report)
    for category in database.each_category():
        for item in database.each_item_per_category(category.rdb_id()):
            for value in item.each_value():
                counts[category.name()] = counts.get(category.name(), 0) + 1
                box = value_box(value)
                if box is not None:
                    boxes.setdefault(category.name(), []).append(box)
    return counts, boxes


def load_cells(paths):
    sources = {}
    libraries = []
    for path in paths:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        for cell in library.each_cell():
            sources.setdefault(cell.name, cell)
    return sources, libraries


# DEF gives the lower left of the turned LEF outline, which can differ from the GDS extent.
def placement(instance):
    box = instance["box"]
    rotations = {"N": db.DTrans.R0, "S": db.DTrans.R180, "FN": db.DTrans.M90, "FS": db.DTrans.M0}
    if instance["orient"] not in rotations:
        fail(f"{instance['name']} stands {instance['orient']}, and only row orientations are placed")
    rotation = rotations[instance["orient"]]
    outline = db.DBox(0, 0, *instance["size"]).transformed(db.DTrans(rotation))
    return db.DTrans(rotation, db.DVector(box.left - outline.left, box.bottom - outline.bottom))


def write_test(path, picks, sources, name):
    layout = db.Layout()
    layout.dbu = next(iter(sources.values())).layout().dbu
    top = layout.create_cell(name)
    for instance in picks:
        source = sources.get(instance["master"])
        if source is None:
            fail(f"no layout of {instance['master']} in the cell GDS")
        target = layout.cell(layout.cell_by_name(instance["master"])) if layout.has_cell(instance["master"]) \
            else layout.create_cell(instance["master"])
        if target.is_empty():
            target.copy_tree(source)
        top.insert(db.DCellInstArray(target.cell_index(), placement(instance)))
    layout.write(path)


def command_pair(args):
    sizes = read_sizes(lef_files(args.platform))
    instances = {i["name"]: i for i in read_components(args.def_file, sizes)}
    if len(args.instances) < 2:
        fail("the test needs at least two instances")
    picks = []
    for name in args.instances:
        if name not in instances:
            fail(f"no instance {name} in {args.def_file}")
        picks.append(instances[name])
    cell_gds = args.cell_gds or sorted(glob.glob(os.path.join(args.platform, "gds", "*.gds")))
    if not cell_gds:
        fail("no cell GDS given or found in the platform")
    # The cells live only as long as their layouts, so those are kept here.
    sources, libraries = load_cells(cell_gds)
    deck, values = deck_command(args)
    os.makedirs(args.out, exist_ok=True)

    # The cells together as placed, and each alone at the same spot
    tests = [("together", picks)] + [(f"alone_{n}", [pick]) for n, pick in enumerate(picks, 1)]
    found = {}
    for label, chosen in tests:
        gds = os.path.join(args.out, f"{label}.gds")
        report = os.path.join(args.out, f"{label}.lyrdb")
        write_test(gds, chosen, sources, label)
        run_deck(deck, values, gds, report, label)
        counts, boxes = count_markers(report)
        found[label] = counts.get(args.rule, 0)
        names = ", ".join(f"{i['name']} ({i['master']} {i['orient']})" for i in chosen)
        print(f"{label}: {names}")
        print(f"  {args.rule}: {found[label]} markers" + "".join(
            f"\n    ({b.left:.3f}, {b.bottom:.3f}) - ({b.right:.3f}, {b.top:.3f})"
            for b in sorted(boxes.get(args.rule, []), key=lambda b: (b.left, b.bottom))))
        others = {k: v for k, v in counts.items() if k != args.rule}
        if others:
            print("  other rules: " + ", ".join(f"{k} {v}" for k, v in sorted(others.items())))

    if found["together"] and not any(found[label] for label, _ in tests[1:]):
        print(f"verdict: {args.rule} comes from the abutment, each cell alone is clean")
    elif found["together"]:
        print(f"verdict: {args.rule} is in a cell's own layout")
    else:
        print(f"verdict: the cells alone give no {args.rule}, so the layout around them takes part")
    return 0


def command_deck(args):
    deck, values = deck_command(args)
    os.makedirs(args.out, exist_ok=True)
    gds = args.gds
    if args.clip:
        layout = db.Layout()
        layout.read(args.gds)
        clipped = layout.clip(layout.top_cell(), parse_box(args.clip))
        if not isinstance(clipped, db.Cell):
            clipped = layout.cell(clipped)
        clipped.name = "window"
        gds = os.path.join(args.out, "window.gds")
        options = db.SaveLayoutOptions()
        options.add_cell(clipped.cell_index())
        layout.write(gds, options)
    report = os.path.join(args.out, "window.lyrdb")
    run_deck(deck, values, gds, report, "window")
    counts, boxes = count_markers(report)
    print(f"deck on {gds}: {sum(counts.values())} markers")
    for rule, count in sorted(counts.items()):
        print(f"  {rule:<24} {count}")
    for box in sorted(boxes.get(args.rule, []), key=lambda b: (b.left, b.bottom)):
        print(f"  {args.rule} ({box.left:.3f}, {box.bottom:.3f}) - ({box.right:.3f}, {box.top:.3f})")
    return 0


def add_deck_options(parser):
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--deck", help="KLayout DRC deck")
    source.add_argument("--drc-command", help="sign-off's command line of one window (.log.cmd), for the deck and its values")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"),
                        help="kit platform folder with lef/ and gds/ (default: $PLATFORM_DIR)")
    parser.add_argument("--rule", default="GATE.S.1")
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells", help="instances and gate shapes under markers")
    cells.add_argument("--def", dest="def_file", required=True)
    cells.add_argument("--gds", help="layout GDS, for the gate shapes")
    where = cells.add_mutually_exclusive_group(required=True)
    where.add_argument("--box", action="append", help="marker box LEFT,BOTTOM,RIGHT,TOP in um")
    where.add_argument("--markers", nargs="+", help="marker databases (.lyrdb)")
    cells.add_argument("--near", help="only markers overlapping this box")
    cells.add_argument("--gap", type=float, default=0.2, help="markers closer than this form one spot (um)")
    cells.add_argument("--halo", type=float, default=0.15, help="gate shapes this far beside a spot are listed (um)")

    pair = commands.add_parser("pair", help="the named instances alone, as placed, through the deck")
    pair.add_argument("--def", dest="def_file", required=True)
    pair.add_argument("--instances", nargs="+", required=True, help="two or more abutting instances")
    pair.add_argument("--cell-gds", nargs="+", help="GDS with the cell layouts (default: the platform's)")
    pair.add_argument("--out", required=True)
    add_deck_options(pair)

    deck = commands.add_parser("deck", help="a GDS, or a window of it, through the deck")
    deck.add_argument("--gds", required=True)
    deck.add_argument("--clip", help="window LEFT,BOTTOM,RIGHT,TOP in um")
    deck.add_argument("--out", required=True)
    add_deck_options(deck)

    args = parser.parse_args()
    if args.command in ("cells", "pair") and not args.platform:
        fail("no platform folder: give --platform or set PLATFORM_DIR")
    return {"cells": command_cells, "pair": command_pair, "deck": command_deck}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
