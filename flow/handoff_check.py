#!/usr/bin/env python3
"""Checks of the hand-off views against the RTL ports and the layout."""

import argparse
import math
import re
import statistics
import sys

CORNERS = ("ss", "tt", "ff")

INTERFACES = (
    ("clock, resets", re.compile(r"(clk|rst_n|ctrl_rst_n|ctrl_clk_en)$")),
    ("refill", re.compile(r"refill_")),
    ("request", re.compile(r"req_")),
    ("predicted record", re.compile(r"pred_")),
    ("AXI4-Lite", re.compile(r"axi_")),
    ("scan", re.compile(r"scan_")),
)


class CheckError(Exception):
    pass


def interface_of(port):
    for name, pattern in INTERFACES:
        if pattern.match(port):
            return name
    raise CheckError(f"port {port} belongs to no interface")


# RTL ports

def rtl_ports(path, top):
    text = open(path).read()
    header = re.search(r"module\s+%s\b\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);" % top, text, re.S)
    if not header:
        raise CheckError(f"{path}: no port list of module {top}")
    port_line = re.compile(r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?$")
    ports = {}
    for line in header.group(1).splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        match = port_line.match(line)
        if not match:
            raise CheckError(f"{path}: port line not understood: {line}")
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
            continue
        high, low = int(high), int(low)
        for bit in range(min(high, low), max(high, low) + 1):
            ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise CheckError(f"{path}: module {top} has no ports")
    return ports


def read_ports(path):
    ports = {}
    for line in open(path):
        name, direction = line.split()
        ports[name] = direction
    if not ports:
        raise CheckError(f"{path}: no ports")
    return ports


# DEF outline

def def_die(path):
    units = None
    with open(path) as layout:
        for line in layout:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if units is None:
                    raise CheckError(f"{path}: DIEAREA ahead of UNITS")
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
            if line.startswith("COMPONENTS"):
                break
    raise CheckError(f"{path}: no DIEAREA")


# LEF abstract

def lef_macro(path, top):
    macro = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro is not None:
                raise CheckError(f"{path}: more than one MACRO")
            macro = {"name": words[1], "size": None}
        elif macro is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "rects": []}
            pins[words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1].upper()
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None:
                raise CheckError(f"{path}:{number}: RECT without LAYER")
            pin["rects"].append((layer, *(float(value) for value in words[1:5])))
        elif pin is not None and words[0] == "END" and words[1:] and words[1] in pins:
            pin = None
            layer = None
    if macro is None or macro["name"] != top:
        raise CheckError(f"{path}: no MACRO {top}")
    if macro["size"] is None:
        raise CheckError(f"{path}: MACRO {top} has no SIZE")
    macro["pins"] = pins
    return macro


def edge_of(rect, width, height):
    layer, x0, y0, x1, y1 = rect
    touching = []
    if x0 <= 0.0005:
        touching.append("west")
    if x1 >= width - 0.0005:
        touching.append("east")
    if y0 <= 0.0005:
        touching.append("south")
    if y1 >= height - 0.0005:
        touching.append("north")
    return touching


def check_lef(args):
    ports = read_ports(args.ports)
    macro = lef_macro(args.lef, args.top)
    width, height = def_die(args.def_file)
    failures = []

    size = macro["size"]
    if abs(size[0] - width) > 0.0005 or abs(size[1] - height) > 0.0005:
        failures.append(f"size {size[0]} x {size[1]} um, layout die {width} x {height} um")

    pins = macro["pins"]
    for name, direction in ports.items():
        pin = pins.get(name)
        if pin is None:
            failures.append(f"port {name} has no pin")
        elif pin["direction"] != direction:
            failures.append(f"pin {name} is {pin['direction']}, the RTL has {direction}")
        elif not pin["rects"]:
            failures.append(f"pin {name} has no shape")
        elif not any(edge_of(rect, *size) for rect in pin["rects"]):
            failures.append(f"pin {name} does not reach the outline")

    supplies = {"VDD": "POWER", "VSS": "GROUND"}
    for name in sorted(set(pins) - set(ports)):
        if name not in supplies:
            failures.append(f"pin {name} is no port of the RTL")
    for name, use in supplies.items():
        pin = pins.get(name)
        if pin is None:
            failures.append(f"no supply pin {name}")
            continue
        layers = {rect[0] for rect in pin["rects"]}
        if pin["use"] != use or layers != {args.supply_layer}:
            failures.append(f"supply pin {name}: USE {pin['use']} on {sorted(layers)}, "
                            f"expected {use} on {args.supply_layer}")

    print(f"lef: {args.top} {size[0]} x {size[1]} um, {len(pins)} pins, {len(ports)} ports in the RTL")
    groups = {}
    for name in ports:
        pin = pins.get(name)
        if pin is None:
            continue
        group = groups.setdefault(interface_of(name), {"pins": 0, "edges": set(), "layers": set(),
                                                        "spans": {}})
        group["pins"] += 1
        for rect in pin["rects"]:
            group["layers"].add(rect[0])
            for edge in edge_of(rect, *size):
                group["edges"].add(edge)
                along = (rect[2], rect[4]) if edge in ("west", "east") else (rect[1], rect[3])
                low, high = group["spans"].get(edge, (along[0], along[1]))
                group["spans"][edge] = (min(low, along[0]), max(high, along[1]))
    for name, group in groups.items():
        spans = ", ".join(f"{edge} {low:.1f} to {high:.1f} um"
                          for edge, (low, high) in sorted(group["spans"].items()))
        print(f"lef: {name}: {group['pins']} pins on {'/'.join(sorted(group['layers']))}, {spans}")
    for name in supplies:
        if name in pins:
            rects = pins[name]["rects"]
            widths = sorted({round(rect[3] - rect[1], 3) for rect in rects})
            print(f"lef: {name}: {len(rects)} straps on {args.supply_layer}, {widths} um wide")
    return failures


# Liberty models

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty(path):
    tokens = liberty_tokens(open(path).read())
    position = 0

    def group(name, values):
        nonlocal position
        node = {"type": name, "args": values, "attrs": {}, "groups": []}
        while True:
            if position >= len(tokens):
                raise CheckError(f"{path}: group {name} is not closed")
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            word = token
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                node["attrs"][word] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(word, values))
                else:
                    if tokens[position] == ";":
                        position += 1
                    node["attrs"].setdefault(word, values)
            else:
                raise CheckError(f"{path}: unexpected {tokens[position]!r} after {word}")

    if tokens[:2] != ["library", "("]:
        raise CheckError(f"{path}: no library group")
    position = 2
    name = tokens[position].strip('"')
    position += 3
    library = group("library", [name])
    if position != len(tokens):
        raise CheckError(f"{path}: text after the library group")
    return library


def table_values(node):
    values = node["attrs"].get("values")
    if not values:
        raise CheckError(f"table {node['type']} without values")
    return [float(value) for row in values for value in row.split(",")]


def liberty_view(path, top):
    library = parse_liberty(path)
    cells = [cell for cell in library["groups"] if cell["type"] == "cell" and cell["args"] == [top]]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells named {top}")
    pins = {}
    for node in cells[0]["groups"]:
        if node["type"] == "pin":
            pins[node["args"][0]] = node
        elif node["type"] == "bus":
            for member in node["groups"]:
                if member["type"] == "pin":
                    pins[member["args"][0]] = member
    arcs = {}
    for name, pin in pins.items():
        for timing in pin["groups"]:
            attrs = timing["attrs"]
            if timing["type"] != "timing" or attrs.get("timing_type") != "rising_edge":
                continue
            side = "early" if "sdf_cond" in attrs else "late"
            delays = [value for table in timing["groups"] if table["type"] in ("cell_rise", "cell_fall")
                      for value in table_values(table)]
            if not delays:
                raise CheckError(f"{path}: {name} has a clock arc without delays")
            arcs[(name, attrs.get("related_pin"), side)] = min(delays)
    return {
        "time_unit": library["attrs"].get("time_unit"),
        "load_unit": library["attrs"].get("capacitive_load_unit"),
        "pins": pins,
        "arcs": arcs,
    }


def check_liberty(args):
    ports = read_ports(args.ports)
    failures = []
    views = {}
    for corner, path in zip(CORNERS, args.liberty):
        view = liberty_view(path, args.top)
        views[corner] = view
        pins = view["pins"]
        for name, direction in ports.items():
            pin = pins.get(name)
            if pin is None:
                failures.append(f"{corner}: port {name} has no pin")
            elif pin["attrs"].get("direction") != direction:
                failures.append(f"{corner}: pin {name} is {pin['attrs'].get('direction')}, the RTL has {direction}")
        for name in sorted(set(pins) - set(ports)):
            failures.append(f"{corner}: pin {name} is no port of the RTL")
        clock = pins.get(args.clock)
        if clock is not None and clock["attrs"].get("clock") != "true":
            failures.append(f"{corner}: {args.clock} is not marked as a clock")
        print(f"liberty: {corner}: {len(pins)} pins, {len(view['arcs'])} clock-to-output arcs, "
              f"time in {view['time_unit']}, load in {view['load_unit']}")

    units = {(view["time_unit"], str(view["load_unit"])) for view in views.values()}
    if len(units) != 1:
        failures.append(f"the corners differ in units: {sorted(units)}")
    time_unit = views["ss"]["time_unit"]
    scale = {"1ps": 1000.0, "1ns": 1.0}.get(time_unit)
    if scale is None:
        failures.append(f"time unit {time_unit} not understood")
        return failures

    # An arc that is not slowest at SS and fastest at FF means that a view
    # took another corner's delays.
    arcs = set(views["ss"]["arcs"])
    for corner in CORNERS[1:]:
        if set(views[corner]["arcs"]) != arcs:
            failures.append(f"{corner}: clock-to-output arcs differ from those at ss "
                            f"({len(views[corner]['arcs'])} against {len(arcs)})")
    if not arcs:
        failures.append("no clock-to-output arc")
        return failures
    out_of_order = []
    for arc in sorted(arcs):
        if not all(arc in views[corner]["arcs"] for corner in CORNERS):
            continue
        ss, tt, ff = (views[corner]["arcs"][arc] for corner in CORNERS)
        if not ss > tt > ff:
            out_of_order.append(f"{arc[0]} ({arc[2]}): ss {ss}, tt {tt}, ff {ff}")
    failures += [f"clock-to-output not ordered ss > tt > ff: {line}" for line in out_of_order[:20]]
    if len(out_of_order) > 20:
        failures.append(f"and {len(out_of_order) - 20} more arcs out of order")

    for side in ("late", "early"):
        shares = {}
        for corner in CORNERS:
            values = [delay for (pin, related, arc_side), delay in views[corner]["arcs"].items() if arc_side == side]
            if values:
                shares[corner] = statistics.median(values)
        if shares:
            print("liberty: median " + side + " clock-to-output " +
                  ", ".join(f"{corner} {value:.1f}" for corner, value in shares.items()) + f" ({time_unit})")

    # A view in the wrong unit is off by a factor of 1000 against the period.
    median_ss = statistics.median(views["ss"]["arcs"].values())
    period = args.period_ns * scale
    if not 0.05 * period < median_ss < 2 * period:
        failures.append(f"median clock-to-output at ss is {median_ss} {time_unit} against a period of "
                        f"{period} {time_unit}")
    return failures


# SDC copy for the models

def model_sdc(args):
    removed = 0
    for source in args.sdc:
        kept = []
        continued = False
        for line in open(source):
            dropped = continued or re.match(r"\s*set_driving_cell\b", line)
            continued = bool(dropped) and line.rstrip().endswith("\\")
            if dropped:
                removed += 1
            else:
                kept.append(line)
        # An unchanged copy keeps its date, so that the models are not written again.
        target = f"{args.out}/{source.rsplit('/', 1)[-1]}"
        try:
            unchanged = open(target).read() == "".join(kept)
        except FileNotFoundError:
            unchanged = False
        if not unchanged:
            with open(target, "w") as copy:
                copy.writelines(kept)
    if removed == 0:
        return ["no set_driving_cell line in the constraints"]
    print(f"model-sdc: {removed} set_driving_cell lines taken out of {len(args.sdc)} files")
    return []


# standalone constraints against the sign-off ones

BUDGET_NAMES = ("/opt/signoff", "set_port_budget", "at_mean_arrival", "mean_clock_arrival", "clock_arrival",
                "clock_tree_built")
GENERATOR = "flow/handoff_sdc.tcl"


def sdc_commands(path):
    """Logical lines of an SDC file, with their first line numbers."""
    commands = []
    pending = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if pending is None:
            pending = [number, line]
        else:
            pending[1] += " " + line.strip()
        if pending[1].endswith("\\"):
            pending[1] = pending[1][:-1].rstrip()
            continue
        commands.append(tuple(pending))
        pending = None
    if pending is not None:
        raise CheckError(f"{path}:{pending[0]}: continuation at the end of the file")
    return commands


def standalone_text(path):
    failures = []
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith(f"# Generated by {GENERATOR} from "):
        failures.append(f"{path}: the first line does not name {GENERATOR} and the layout")
    for number, line in enumerate(lines, 1):
        for name in BUDGET_NAMES:
            if name in line:
                failures.append(f"{path}:{number}: mentions {name}")
    delays = 0
    for number, command in sdc_commands(path):
        words = command.split()
        if words and words[0] in ("source", "proc", "package"):
            failures.append(f"{path}:{number}: {words[0]} in plain constraints")
        if words and words[0] in ("set_input_delay", "set_output_delay"):
            delays += 1
            if "-reference_pin" not in words:
                failures.append(f"{path}:{number}: {words[0]} without a reference register")
    if not delays:
        failures.append(f"{path}: no port delays")
    return failures


def read_slacks(path):
    worst = None
    references = set()
    slacks = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[:1] == ["worst"] and len(words) == 3:
            worst = (float(words[1]), float(words[2]))
        elif words[:1] == ["reference"] and len(words) == 3:
            references.add((words[1], words[2]))
        elif words[:1] in (["port"], ["pin"]) and len(words) == 4:
            slacks[words[1]] = (float(words[2]), float(words[3]))
        else:
            raise CheckError(f"{path}:{number}: line not understood")
    if worst is None or not slacks:
        raise CheckError(f"{path}: no worst slack or no pins")
    return worst, references, slacks


def difference(first, second):
    if first == second:
        return 0.0
    return abs(first - second)


def compare_pair(signoff_path, standalone_path, tolerance):
    (signoff_setup, signoff_hold), signoff_refs, signoff = read_slacks(signoff_path)
    (setup, hold), refs, standalone = read_slacks(standalone_path)
    failures = []
    notes = []
    if set(signoff) != set(standalone):
        failures.append(f"{len(set(signoff) ^ set(standalone))} ports or pins in one session only")
    offenders = []
    for name in sorted(set(signoff) & set(standalone)):
        for side, first, second in zip(("setup", "hold"), signoff[name], standalone[name]):
            gap = difference(first, second)
            offenders.append((gap, name, side, first, second))
    offenders.sort(key=lambda item: -item[0])
    pin_gap = offenders[0][0] if offenders else math.inf
    worst_gap = max(difference(signoff_setup, setup), difference(signoff_hold, hold))
    for gap, name, side, first, second in offenders:
        if gap <= tolerance or len(failures) >= 10:
            break
        failures.append(f"{name} {side} slack {first:.3f} ps in sign-off, {second:.3f} ps standalone")
    if worst_gap > tolerance:
        failures.append(f"worst slack differs by {worst_gap:.3f} ps")
    for clock, pin in sorted(signoff_refs - refs):
        others = sorted(other for other_clock, other in refs if other_clock == clock)
        notes.append(f"{clock} counts from {pin} in sign-off, from {', '.join(others) or 'nothing'} standalone")
    row = (signoff_setup, setup, signoff_hold, hold, max(worst_gap, pin_gap), len(signoff))
    return row, failures, notes


def check_sdc(args):
    failures = []
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            name = f"{mode}_{corner}"
            sdc = f"{args.sdc_dir}/{args.top}.{name}.sdc"
            try:
                failures += [f"{mode} {corner}: {failure}" for failure in standalone_text(sdc)]
                row, pair_failures, notes = compare_pair(f"{args.signoff_dir}/signoff_{name}.slacks",
                                                         f"{args.standalone_dir}/standalone_{name}.slacks",
                                                         args.tolerance_ps)
            except (CheckError, OSError, ValueError) as error:
                failures.append(f"{mode} {corner}: {error}")
                continue
            rows.append((mode, corner, *row))
            failures += [f"{mode} {corner}: {failure}" for failure in pair_failures]
            for note in notes:
                print(f"sdc: {mode} {corner}: {note}")

    print(f"sdc: worst slack in ps, and the largest difference over the worst slacks, every port and every "
          f"timing check pin (at most {args.tolerance_ps:g} ps)")
    header = ("mode", "corner", "setup signoff", "setup standalone", "hold signoff", "hold standalone",
              "difference", "pins")
    print("sdc: " + "  ".join(f"{title:>16}" if index > 1 else f"{title:<6}" for index, title in enumerate(header)))
    for mode, corner, signoff_setup, setup, signoff_hold, hold, gap, pins in rows:
        cells = [f"{mode:<6}", f"{corner:<6}"] + [f"{value:>16.3f}" for value in
                                                  (signoff_setup, setup, signoff_hold, hold, gap)]
        print("sdc: " + "  ".join(cells) + f"  {pins:>16}")
    expected = len(args.modes) * len(args.corners)
    if len(rows) != expected:
        failures.append(f"{len(rows)} of {expected} mode and corner pairs compared")
    return failures


def break_sdc(args):
    """Write a copy of standalone constraints with one known fault."""
    commands = sdc_commands(args.sdc)
    lines = [command for number, command in commands]
    done = None
    for index, command in enumerate(lines):
        words = command.split()
        if args.fault == "shift" and words[:1] == ["set_output_delay"] and "-max" in words:
            match = re.match(r"(set_output_delay) (\S+) (.*) \[get_ports \{([^{}]*)\}\]$", command)
            ports = match.group(4).split() if match else []
            if args.port not in ports:
                continue
            ports.remove(args.port)
            value = float(match.group(2))
            single = f"{match.group(1)} {value + args.shift_ps:.4f} {match.group(3)} [get_ports {{{args.port}}}]"
            rest = f"{match.group(1)} {match.group(2)} {match.group(3)} [get_ports {{{' '.join(ports)}}}]"
            lines[index:index + 1] = [rest, single] if ports else [single]
            done = f"output delay of {args.port} moved from {value:g} to {value + args.shift_ps:g} ps"
            break
        if args.fault == "drop" and words[:1] == ["set_input_delay"] and "-max" in words:
            del lines[index]
            done = f"dropped: {command[:160]}"
            break
    if args.fault == "sourced":
        lines.insert(1, "source /opt/signoff/sdc.tcl")
        done = "the budget script sourced at the top"
    if done is None:
        return [f"{args.sdc}: nothing to break for {args.fault}"]
    lines.insert(1, f"# Broken copy for the negative run, written by flow/handoff_check.py break-sdc: {done}")
    with open(args.out, "w") as copy:
        copy.write("\n".join(lines) + "\n")
    print(f"break-sdc: {done}")
    return []


# GDS

def check_gds(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        return [f"top cells {tops}, expected {args.top}"]
    width, height = def_die(args.def_file)
    box = layout.top_cell().dbbox()
    print(f"gds: {args.top} from ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
    if abs(box.left) > 0.0005 or abs(box.bottom) > 0.0005 or abs(box.width() - width) > 0.0005 \
            or abs(box.height() - height) > 0.0005:
        return [f"extent {box.width()} x {box.height()} um, layout die {width} x {height} um"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="jpp_slice")
    commands = parser.add_subparsers(dest="command", required=True)

    ports = commands.add_parser("ports", help="write the RTL's ports, one bit a line")
    ports.add_argument("rtl")
    ports.add_argument("output")

    lef = commands.add_parser("lef")
    lef.add_argument("--ports", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--supply-layer", default="M9")
    lef.add_argument("lef")

    liberty = commands.add_parser("liberty")
    liberty.add_argument("--ports", required=True)
    liberty.add_argument("--period-ns", type=float, required=True)
    liberty.add_argument("--clock", default="clk")
    liberty.add_argument("liberty", nargs=3, metavar="LIB", help="SS, TT and FF models")

    sdc = commands.add_parser("model-sdc", help="copy the constraints without their driving cells")
    sdc.add_argument("--out", required=True)
    sdc.add_argument("sdc", nargs="+")

    sdc_check = commands.add_parser("sdc", help="compare the standalone constraints' slack with the sign-off ones'")
    sdc_check.add_argument("--signoff-dir", required=True)
    sdc_check.add_argument("--standalone-dir", required=True)
    sdc_check.add_argument("--sdc-dir", required=True)
    sdc_check.add_argument("--modes", nargs="+", required=True)
    sdc_check.add_argument("--corners", nargs="+", default=list(CORNERS))
    sdc_check.add_argument("--tolerance-ps", type=float, default=1.0)

    broken = commands.add_parser("break-sdc", help="copy standalone constraints with one fault, for the negative run")
    broken.add_argument("--fault", choices=("shift", "drop", "sourced"), required=True)
    broken.add_argument("--port", default="req_ready")
    broken.add_argument("--shift-ps", type=float, default=5.0)
    broken.add_argument("--out", required=True)
    broken.add_argument("sdc")

    gds = commands.add_parser("gds")
    gds.add_argument("--def", dest="def_file", required=True)
    gds.add_argument("gds")

    args = parser.parse_args()
    try:
        if args.command == "ports":
            found = rtl_ports(args.rtl, args.top)
            with open(args.output, "w") as output:
                output.writelines(f"{name} {direction}\n" for name, direction in found.items())
            print(f"ports: {len(found)} port bits in {args.rtl}")
            failures = []
        else:
            failures = {"lef": check_lef, "liberty": check_liberty, "model-sdc": model_sdc,
                        "sdc": check_sdc, "break-sdc": break_sdc, "gds": check_gds}[args.command](args)
    except (CheckError, OSError, ValueError) as error:
        failures = [str(error)]
    for failure in failures:
        print(f"FAIL {args.command}: {failure}")
    if failures:
        sys.exit(1)
    if args.command in ("lef", "liberty", "sdc", "gds"):
        print(f"PASS {args.command}")


if __name__ == "__main__":
    main()
