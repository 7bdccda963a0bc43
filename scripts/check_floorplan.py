#!/usr/bin/env python3
"""Holds a placed jpp_slice to its floorplan and scan targets."""

import argparse
import glob
import math
import os
import re
import sys
import tkinter


def read_settings(path):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")

    def value(name):
        return tcl.getvar(name)

    def words(name):
        return list(tcl.splitlist(tcl.getvar(name)))

    settings = {
        "utilization": {k: float(v) for k, v in zip(*[iter(words("start_utilization"))] * 2)},
        "die_size": [float(v) for v in words("die_size")],
        "aspect": float(value("die_aspect")),
        "margin": float(value("core_margin")),
        "weights": {k: float(v) for k, v in zip(*[iter(words("channel_weights"))] * 2)},
        "macro_master": value("macro_master"),
        "macro_pattern": value("macro_name_pattern"),
        "halo": [float(v) for v in words("macro_halo")],
        "heights": int(value("macro_heights")),
        "gap": float(value("macro_gap")),
        "columns": [],
        "pin_edges": list(zip(*[iter(words("pin_edges"))] * 2)),
        "clock_pin_span": float(value("clock_pin_span")),
        "signal_layers": words("signal_layers"),
        "clock_layers": words("clock_layers"),
        "supply_layers": words("supply_layers"),
        "chains": int(value("scan_chains")),
        "scan_in": value("scan_in_port"),
        "scan_out": value("scan_out_port"),
    }
    for column in tcl.splitlist(value("macro_columns")):
        third, rows, orient = tcl.splitlist(column)
        settings["columns"].append((int(third), [int(r) for r in tcl.splitlist(rows)], orient))
    return settings


def read_lefs(lef_dir, macro_master):
    masters = {}
    files = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))
    files.append(os.path.join(lef_dir, macro_master + ".lef"))
    for path in files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "routed_layers": set()}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
                continue
            body.append(line)
    return design


def parse_section(design, section, body):
    for text in statements(body):
        if not text.startswith("-"):
            continue
        words = text.replace("\\", "").split()
        name = words[1]
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            design["components"][name] = {
                "master": words[2],
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
            }
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", text)
            design["pins"][name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
            }
        elif section == "NETS":
            head = re.split(r"\+ ", text, maxsplit=1)
            terms = re.findall(r"\( (\S+) (\S+) \)", head[0])
            design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in terms]
            if len(head) > 1:
                for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", head[1]):
                    design["routed_layers"].add(layer)


DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def layer_number(layer):
    return int(layer[1:])


class Check:
    def __init__(self):
        self.failures = []

    def figure(self, text):
        print(text)

    def require(self, condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            self.failures.append(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--start-def", required=True, help="DEF right after the scan swap")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--chains", help="chain list written by the stitch")
    parser.add_argument("--revision", default="base", help="revision whose starting utilization applies")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lefs(args.lef_dir, settings["macro_master"])
    placed = read_def(args.placed)
    start = read_def(args.start_def)
    check = Check()

    units = placed["units"]
    die = [v / units for v in placed["die"]]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    margin = settings["margin"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # outline
    aspect = die_width / die_height
    check.figure(f"die {die_width:.3f} x {die_height:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
    check.require(abs(aspect / settings["aspect"] - 1) <= 0.02 and die_width > die_height,
                  f"outline {aspect:.4f}:1, long edges north and south (plan {settings['aspect']}:1 within 2%)")
    frozen_width, frozen_height = settings["die_size"]
    check.require(die[0] == 0 and die[1] == 0 and abs(die_width - frozen_width) < 0.0005
                  and abs(die_height - frozen_height) < 0.0005,
                  f"die at the origin and {die_width:.3f} x {die_height:.3f} um (frozen {frozen_width:.3f} x {frozen_height:.3f})")

    def area(master):
        width, height = masters[master]["size"]
        return width * height

    def missing_masters(design):
        return sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})

    for design, label in ((start, "start"), (placed, "placed")):
        unknown = missing_masters(design)
        check.require(not unknown, f"{label} DEF: every master has a LEF ({', '.join(unknown[:5]) or 'none missing'})")
    if check.failures:
        return finish(check)

    # starting utilization, taps left out
    macro_area = sum(area(c["master"]) for c in start["components"].values()
                     if masters[c["master"]]["class"].startswith("BLOCK"))
    cell_area = sum(area(c["master"]) for c in start["components"].values()
                    if masters[c["master"]]["class"] == "CORE")
    utilization = cell_area / (core_area - macro_area)
    planned = settings["utilization"].get(args.revision)
    check.require(planned is not None and abs(utilization - planned) <= 0.02,
                  f"starting utilization {100 * utilization:.2f}% = {cell_area:.1f} / ({core_area:.1f} - {macro_area:.1f}) um2"
                  f" (plan for {args.revision} {100 * (planned or 0):.0f}% within 2 points)")

    # macros
    macros = {n: c for n, c in placed["components"].items() if c["master"] == settings["macro_master"]}
    width, height = masters[settings["macro_master"]]["size"]
    expected = settings["heights"] * len(settings["columns"])
    check.require(len(macros) == expected, f"{len(macros)} macros, {expected} planned")
    column_x = {}
    pitch = height + settings["gap"]
    column_bottom = core[3] - settings["heights"] * pitch + settings["gap"]
    for name, macro in sorted(macros.items()):
        match = re.search(settings["macro_pattern"], name)
        if not match:
            check.require(False, f"macro {name} matches {settings['macro_pattern']}")
            continue
        row, third = int(match.group(1)), int(match.group(2))
        plan = [(index, rows.index(row), orient) for index, (t, rows, orient) in enumerate(settings["columns"])
                if t == third and row in rows]
        if not plan:
            check.require(False, f"macro {name} has a planned column")
            continue
        column, level, orient = plan[0]
        x, y = macro["x"] / units, macro["y"] / units
        column_x.setdefault(column, []).append(x)
        grid = 0.001
        on_grid = all(abs(v / grid - round(v / grid)) < 1e-6 for v in (x, y))
        right_height = abs(y - (column_bottom + level * pitch)) < 0.0005
        turned = DEF_ORIENT.get(macro["orient"], macro["orient"])
        check.require(turned == orient and right_height and on_grid and macro["status"] in ("FIXED", "FIRM", "PLACED"),
                      f"macro row {row} third {third}: column {column} height {level} at ({x:.3f}, {y:.3f}) {macro['orient']}"
                      f" = {turned} (plan {orient}, y {column_bottom + level * pitch:.3f}, on the 1 nm grid)")
    xs = [sorted(set(round(v, 3) for v in column_x.get(c, []))) for c in range(len(settings["columns"]))]
    check.require(all(len(v) == 1 for v in xs), "each column stands at one x")
    if all(len(v) == 1 for v in xs):
        left = [v[0] for v in xs]
        check.require(abs(left[0] - core[0]) < 0.0005 and abs(left[-1] + width - core[2]) < 0.0005,
                      f"outer columns flush with the core ({left[0]:.3f}, {left[-1] + width:.3f})")
        touching = all(abs(left[i] + width - left[i + 1]) < 0.0005 for i in (1, 3))
        check.require(touching, "neighbouring pairs touch")
        channels = [left[i + 1] - left[i] - width for i in (0, 2, 4)]
        weights = list(settings["weights"].values())
        spare = sum(channels)
        shares = [spare * w / sum(weights) for w in weights]
        check.require(all(abs(c - s) <= 0.5 for c, s in zip(channels, shares)),
                      "channels " + ", ".join(f"{n} {c:.2f} um" for n, c in zip(settings["weights"], channels))
                      + " (plan " + ", ".join(f"{s:.2f}" for s in shares) + ")")

    # halos: no row and no cell within them
    halo_x, halo_y = settings["halo"]
    keepouts = []
    for macro in macros.values():
        x, y = macro["x"] / units, macro["y"] / units
        keepouts.append((x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y))

    def overlaps(a, b):
        return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6

    site_width, row_height = 0.054, 0.27
    rows_in_halo = 0
    for x, y, count, step in placed["rows"]:
        box = (x / units, y / units, x / units + count * step / units, y / units + row_height)
        rows_in_halo += any(overlaps(box, k) for k in keepouts)
    cells_in_halo = 0
    for component in placed["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        box = (component["x"] / units, component["y"] / units,
               component["x"] / units + master["size"][0], component["y"] / units + master["size"][1])
        cells_in_halo += any(overlaps(box, k) for k in keepouts)
    check.require(rows_in_halo == 0 and cells_in_halo == 0,
                  f"macro halo {halo_x} x {halo_y} um: {rows_in_halo} rows and {cells_in_halo} cells inside")

    # regions and their density
    bottom = min(k[1] + halo_y for k in keepouts) if keepouts else core[3]
    regions = {"band": (core[0], core[1], core[2], bottom)}
    if all(len(v) == 1 for v in xs):
        left = [v[0] for v in xs]
        for name, (a, b) in zip(settings["weights"], ((0, 1), (2, 3), (4, 5))):
            regions[name] = (left[a] + width, bottom, left[b], core[3])
    used = {name: 0.0 for name in regions}
    total = 0.0
    unplaced = 0
    for component in placed["components"].values():
        master = masters[component["master"]]
        if master["class"] != "CORE":
            continue
        if component["x"] is None:
            unplaced += 1
            continue
        size = area(component["master"])
        total += size
        cx = component["x"] / units + master["size"][0] / 2
        cy = component["y"] / units + master["size"][1] / 2
        for name, box in regions.items():
            if box[0] <= cx < box[2] and box[1] <= cy < box[3]:
                used[name] += size
                break
    check.require(unplaced == 0, f"{unplaced} cells unplaced")
    check.figure(f"placed utilization {100 * total / (core_area - macro_area):.1f}% of the free core, "
                 f"{100 * (total + macro_area) / core_area:.1f}% with macros")
    for name, box in regions.items():
        size = (box[2] - box[0]) * (box[3] - box[1])
        check.figure(f"region {name:6s} {box[2] - box[0]:7.2f} x {box[3] - box[1]:7.2f} um, "
                     f"cells {used[name]:8.1f} um2, density {100 * used[name] / size:5.1f}%")
    check.require(len(regions) == 4, "density reported for channel x, centre, channel z and band")

    # pins on their edges
    misplaced = []
    centre = regions.get("centre")
    for pin, where in sorted(placed["pins"].items()):
        if pin in ("VDD", "VSS"):
            continue
        plan = next((edge for pattern, edge in settings["pin_edges"] if fnmatch(pin, pattern)), None)
        if where["x"] is None:
            misplaced.append(f"{pin} unplaced")
            continue
        x, y = where["x"] / units, where["y"] / units
        edge = ("west" if abs(x - die[0]) < 0.2 else "east" if abs(x - die[2]) < 0.2
                else "south" if abs(y - die[1]) < 0.2 else "north" if abs(y - die[3]) < 0.2 else "inside")
        fits = edge == plan
        if plan == "north" and centre:
            fits = fits and centre[0] <= x <= centre[2]
        if "*" not in next(p for p, e in settings["pin_edges"] if fnmatch(pin, p)) and plan == "west":
            fits = fits and y <= core[1] + settings["clock_pin_span"]
        if not where["layer"] or layer_number(where["layer"]) > layer_number(settings["signal_layers"][1]):
            fits = False
        if not fits:
            misplaced.append(f"{pin} on {edge} at ({x:.2f}, {y:.2f}) {where['layer']}, plan {plan}")
    check.require(not misplaced, f"{len(placed['pins']) - 2} ports on their planned edges and layers"
                  + ("".join("\n        " + m for m in misplaced[:10])))

    # routing layers
    low, high = settings["signal_layers"]
    check.require(layer_number(low) >= 1 and high == "M7", f"signal layers {low} to {high}")
    clock_low, clock_high = settings["clock_layers"]
    check.require(layer_number(clock_high) <= 7, f"clock layers {clock_low} to {clock_high}")
    check.require(settings["supply_layers"] == ["M8", "M9"], "M8 and M9 carry supplies only")
    above = sorted(l for l in placed["routed_layers"] if layer_number(l) > 7)
    check.require(not above, f"no signal wire above M7 ({', '.join(above) or 'none'})")

    # scan chains
    scan_chains(check, settings, placed, masters)
    return finish(check)


def fnmatch(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def scan_chains(check, settings, design, masters):
    components = design["components"]
    flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    loads = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            loads.setdefault(net, []).append((inst, pin))
            drivers.setdefault((inst, pin), net)
    # unused spare flops, their clock tied low, are in no chain
    spares = {f for f in flops if f.startswith("spare_") and drivers.get((f, "CLK"), "").startswith("spare_tie_")}
    if spares:
        check.figure(f"{len(spares)} unused spare flops (clock tied low) left out of the chains")
    flops -= spares
    port_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                port_net[pin] = net
    stitched = any((f, "SI") in drivers for f in flops)
    if not stitched:
        check.figure(f"scan chains not stitched yet ({len(flops)} scan flops)")
        return

    def next_stage(net, seen):
        # scan inputs and scan output ports reached from a net through buffers and inverters
        found = []
        for inst, pin in loads.get(net, []):
            master = components[inst]["master"]
            if pin == "SI" and inst in flops:
                found.append(("flop", inst))
            elif re.match(r"(BUF|HB|INV|CKINV)", master) and inst not in seen:
                seen.add(inst)
                out = drivers.get((inst, "Y"))
                if out:
                    found.extend(next_stage(out, seen))
        for port, pnet in port_net.items():
            if pnet == net and port.startswith(settings["scan_out"] + "["):
                found.append(("port", port))
        return found

    covered = set()
    lengths = []
    broken = []
    for chain in range(settings["chains"]):
        port = f"{settings['scan_in']}[{chain}]"
        net = port_net.get(port)
        length = 0
        end = None
        stage = next_stage(net, set()) if net else []
        while True:
            flop_steps = [s for s in stage if s[0] == "flop"]
            port_steps = [s for s in stage if s[0] == "port"]
            if len(flop_steps) == 1 and not port_steps:
                flop = flop_steps[0][1]
                if flop in covered:
                    broken.append(f"chain {chain} reaches {flop} twice")
                    break
                covered.add(flop)
                length += 1
                stage = next_stage(drivers.get((flop, "QN")), set())
            elif len(port_steps) == 1 and not flop_steps:
                end = port_steps[0][1]
                break
            else:
                broken.append(f"chain {chain} forks or stops after {length} flops")
                break
        if end != f"{settings['scan_out']}[{chain}]":
            broken.append(f"chain {chain} ends at {end}")
        lengths.append(length)
    check.figure("chain lengths " + " ".join(str(n) for n in lengths))
    check.require(not broken, f"{settings['chains']} chains from {settings['scan_in']}[i] to {settings['scan_out']}[i]"
                  + "".join("\n        " + b for b in broken[:10]))
    check.require(covered == flops, f"chains cover {len(covered)} of {len(flops)} scan flops")
    check.require(lengths and max(lengths) - min(lengths) <= 1, f"chains balanced ({min(lengths)} to {max(lengths)})")


def finish(check):
    if check.failures:
        print(f"floorplan check: {len(check.failures)} failed")
        return 1
    print("floorplan check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
