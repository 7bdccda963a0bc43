"""Functional ECO patch: the cones of a new netlist that differ from a routed one, matched by register names."""

import argparse
import fnmatch
import collections
import gzip
import json
import random
import re
import sys

import netlist

CONSTANTS = {"1'b0": 0, "1'b1": 1}
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


def fail(message):
    sys.exit(f"eco_patch: {message}")


# Liberty

def groups(text, kind, start=0, end=None):
    """(name, body) of each group KIND (NAME) { ... } in text[start:end], at any depth."""
    end = len(text) if end is None else end
    pattern = re.compile(rf"\b{kind}\s*\(\s*\"?([^)\"]*?)\"?\s*\)\s*\{{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index, end)
            if not brace:
                raise ValueError(f"unbalanced group {kind} {match.group(1)}")
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        yield match.group(1), match.end(), index - 1
        position = index


def liberty_cells(paths):
    """Each cell's pins as {pin: (direction, function)} and whether it is sequential."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, start, end in groups(text, "cell"):
            pins = {}
            for kind in ("bus", "pin"):
                for pin_name, pin_start, pin_end in groups(text, kind, start, end):
                    if kind == "pin" and any(bus_start <= pin_start <= bus_end for bus_start, bus_end in
                                             pins.get("__buses__", [])):
                        continue
                    head = text[pin_start:pin_end]
                    head = re.sub(r"\b\w+\s*\([^)]*\)\s*\{.*", "", head, flags=re.S) if kind == "bus" else head
                    direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", text[pin_start:pin_end])
                    function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", head)
                    pins[pin_name] = (direction.group(1) if direction else None, function.group(1) if function else None)
                    if kind == "bus":
                        pins.setdefault("__buses__", []).append((pin_start, pin_end))
            pins.pop("__buses__", None)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", text[start:end]))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


TOKEN = re.compile(r"\s*(\(|\)|!|'|\*|&|\+|\||\^|[A-Za-z_]\w*|[01])")


def compile_function(text, mask):
    """A Liberty function as a Python function of a pin value dict, on bit vectors of width mask."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unparsed function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    # precedence: ' and ! highest, then * & and juxtaposition, then ^, then + |
    def primary():
        token = take()
        if token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(f"unbalanced {text!r}")
        elif token == "!":
            value = f"(M ^ {primary()})"
        elif token in ("0", "1"):
            value = "0" if token == "0" else "M"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    code = expression()
    if peek() is not None:
        raise ValueError(f"trailing tokens in {text!r}")
    return eval(f"lambda v: {code}", {"M": mask})


# Netlists

class Design:
    def __init__(self, path, cells, instances=None, ports_of=None):
        self.path = path
        if instances is None:
            self.module, instances = netlist.read(path)
        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for master, name, pins in instances:
            pins = expand_buses(pins)
            if master not in cells:
                if pins:
                    fail(f"{path}: no Liberty for {master} ({name})")
                continue
            info = cells[master]
            if not any(direction in ("input", "output") for direction, _ in info["pins"].values()):
                continue
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = pin_direction(info, pin)
                if direction == "output":
                    if net in self.drivers:
                        fail(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    fail(f"{path}: pin {pin} of {master} has no direction")
        self.inputs, self.outputs = ports_of if ports_of else ports(path)


def expand_buses(pins):
    """Bus pins connected to a concatenation become one pin a bit, most significant first."""
    expanded = {}
    for pin, net in pins.items():
        if net is not None and net.startswith("{"):
            parts = [netlist.plain(part.strip()) for part in net[1:-1].split(",")]
            for index, part in enumerate(parts):
                expanded[f"{pin}[{len(parts) - 1 - index}]"] = part
        else:
            expanded[pin] = net
    return expanded


def pin_direction(info, pin):
    entry = info["pins"].get(pin) or info["pins"].get(pin.split("[")[0])
    return entry[0] if entry else None


def ports(path):
    inputs, outputs = [], []
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        kind, _, high, low, names = match.groups()
        for name in (netlist.plain(part.strip()) for part in names.split(",")):
            if high is None:
                bits = [name]
            else:
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (inputs if kind == "input" else outputs).extend(bits)
    return inputs, outputs


def register_key(name):
    return SUFFIX.sub("", name)


# Signatures

class Simulation:
    """Bit-parallel simulation of a netlist from shared random sources."""

    def __init__(self, design, cells, sources, width, hold):
        self.design = design
        self.mask = (1 << width) - 1
        self.values = {}
        self.state = {}
        mask = self.mask
        functions = {}
        for net, constant in CONSTANTS.items():
            self.values[net] = mask if constant else 0
        for port in design.inputs:
            self.values[port] = hold.get(port, sources(("port", port)))
        # register outputs and macro outputs start the cones
        self.order = []
        pending = {}
        for name, (master, pins) in design.instances.items():
            info = cells[master]
            outputs = [pin for pin, net in pins.items() if net is not None and pin_direction(info, pin) == "output"]
            if info["sequential"] or self.is_macro(info):
                key = ("register", register_key(name)) if info["sequential"] else None
                for pin in outputs:
                    net = pins[pin]
                    if info["sequential"]:
                        state = sources(key)
                        self.state[name] = state
                        if pin == "QN":
                            self.values[net] = mask ^ state
                        elif pin in ("Q", "GCLK"):
                            self.values[net] = state
                        else:
                            fail(f"{design.path}: sequential output {master}/{pin}")
                    else:
                        self.values[net] = sources(("macro", name, pin))
                continue
            pending[name] = outputs
        # combinational cells in topological order
        ready = collections.deque()
        missing = {}
        for name in pending:
            master, pins = design.instances[name]
            inputs = [net for pin, net in pins.items()
                      if net is not None and pin_direction(cells[master], pin) == "input"]
            count = sum(1 for net in inputs if net not in self.values and net in design.drivers)
            missing[name] = count
            if count == 0:
                ready.append(name)
        waiting = collections.defaultdict(list)
        for name in pending:
            master, pins = design.instances[name]
            for pin, net in pins.items():
                if net is not None and pin_direction(cells[master], pin) == "input" \
                        and net not in self.values and net in design.drivers:
                    waiting[net].append(name)
        done = set()
        while ready:
            name = ready.popleft()
            if name in done:
                continue
            done.add(name)
            master, pins = design.instances[name]
            values = {}
            for pin, (direction, _) in cells[master]["pins"].items():
                if direction == "input":
                    net = pins.get(pin)
                    values[pin] = self.values.get(net, 0) if net is not None else 0
            for pin in pending[name]:
                key = (master, pin)
                if key not in functions:
                    function = cells[master]["pins"][pin][1]
                    if function is None:
                        fail(f"{master}/{pin} has no function")
                    functions[key] = compile_function(function, mask)
                net = pins[pin]
                self.values[net] = functions[key](values) & mask
                for load in waiting.get(net, ()):
                    missing[load] -= 1
                    if missing[load] == 0:
                        ready.append(load)
            self.order.append(name)
        if len(done) != len(pending):
            left = sorted(set(pending) - done)[:5]
            fail(f"{design.path}: {len(pending) - len(done)} cells in a loop or undriven, such as {left}")

    @staticmethod
    def is_macro(info):
        return not info["sequential"] and any(function is None and direction == "output"
                                              for direction, function in info["pins"].values())


def endpoints(design, cells):
    """Endpoint pins: data inputs of registers and macros, and output ports, keyed alike in both designs."""
    points = {}
    for name, (master, pins) in design.instances.items():
        info = cells[master]
        if info["sequential"]:
            key = register_key(name)
            # A clock gate's test enable is an endpoint too.
            for pin in ("D", "ENA", "SE") if "GCLK" in info["pins"] else ("D", "ENA"):
                if pins.get(pin) is not None or pin in pins:
                    points[("register", key, pin)] = (name, pin, pins.get(pin))
        elif Simulation.is_macro(info):
            for pin, net in pins.items():
                if pin_direction(info, pin) == "input" and pin != "clk":
                    points[("macro", name, pin)] = (name, pin, net)
    for port in design.outputs:
        points[("port", port)] = (None, port, port)
    return points


def make_sources(seed, width, buses):
    """Random source values by key, the same for both designs, with some groups of bits biased."""
    group = 512
    groups = width // group
    kinds = ["uniform", "uniform", "small", "low", "high", "small", "uniform", "low"]
    cache = {}

    def bus_of(key):
        name = key[-1] if key[0] in ("port", "register") else None
        if name is None:
            return None, None
        match = BUS_BIT.match(name)
        return (match.group(1), int(match.group(2))) if match else (name, 0)

    def value(key):
        if key in cache:
            return cache[key]
        generator = random.Random(f"{seed}:{key}")
        bus, bit = bus_of(key)
        total = 0
        for index in range(groups):
            kind = kinds[index % len(kinds)]
            shift = index * group
            bus_generator = random.Random(f"{seed}:{bus}:{index}")
            if kind == "small" and bus_generator.random() < 0.5:
                kind = "uniform"
            if kind == "uniform" or bus is None:
                bits = generator.getrandbits(group)
            elif kind == "small":
                bits = 0
                for lane in range(group):
                    word = bus_generator.randrange(32)
                    bits |= ((word >> bit) & 1) << lane
            else:
                probability = 0.1 if kind == "low" else 0.9
                bits = 0
                for lane in range(group):
                    bits |= (generator.random() < probability) << lane
            total |= bits << shift
        cache[key] = total
        return total

    return value


def drive_slopes(paths, masters, low_ff=5.76, high_ff=46.08):
    """Delay added per fF of load (ps/fF) of each master's output, from its rise table at the smallest slew,
    and the input capacitance (fF) of each pin of the masters."""
    slopes = {}
    capacitances = {}
    wanted = set(masters)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, start, end in groups(text, "cell"):
            if name not in wanted:
                continue
            for pin_name, pin_start, pin_end in groups(text, "pin", start, end):
                body = text[pin_start:pin_end]
                capacitance = re.search(r"\n\s*capacitance\s*:\s*([\d.]+)", body)
                if capacitance:
                    capacitances[f"{name}/{pin_name}"] = float(capacitance.group(1))
                for _, table_start, table_end in groups(text, "cell_rise", pin_start, pin_end):
                    table = text[table_start:table_end]
                    loads = [float(x) for x in re.search(r"index_2\s*\(\s*\"([^\"]*)\"", table).group(1).split(",")]
                    rows = re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1)
                    first = [float(x) for x in re.search(r"\"([^\"]*)\"", rows).group(1).split(",")]
                    low, high = loads.index(low_ff), loads.index(high_ff)
                    slopes[name] = (first[high] - first[low]) / (high_ff - low_ff)
                    break
    missing = wanted - slopes.keys()
    if missing:
        fail(f"no rise table at {low_ff} and {high_ff} fF for {sorted(missing)}")
    return slopes, capacitances


def tcl_value(value):
    """A JSON-like value as a Tcl word: dicts and lists as lists, strings in braces."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in sorted(value.items())) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if value is None:
        return "{}"
    text = str(value)
    if any(char in text for char in "{}\\") or text == "":
        if text == "":
            return "{}"
        raise ValueError(f"no Tcl word for {text!r}")
    return "{" + text + "}"


# Patch

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist of the start layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in the old design (scan_en=0)")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output ports left out of the comparison (pattern), such as inserted scan outputs")
    parser.add_argument("--keep-net", action="append", default=[],
                        help="start nets that the patch must not load or change (pattern)")
    parser.add_argument("--clock-buffer", action="append", default=[],
                        help="masters that drive clock leaves, for the skew budget")
    parser.add_argument("--flop-master", default="SDFHx1_ASAP7_75t_R", help="master of the new flops in the layout")
    parser.add_argument("--unused", action="append", default=[],
                        help="start cells that the comparison leaves out (pattern), such as unused spare cells")
    parser.add_argument("--complements", action="store_true",
                        help="take a start net of the complementary value through a new inverter")
    parser.add_argument("--tap-held", action="store_true",
                        help="new cells may read a held port, which the layout takes from its buffer tree")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--width", type=int, default=32768)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True, help="patch as JSON")
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    old = Design(args.old, cells)
    if args.unused:
        kept = [(master, name, pins) for name, (master, pins) in old.instances.items()
                if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.unused)]
        print(f"eco_patch: {len(old.instances) - len(kept)} unused start cells left out")
        old = Design(args.old, cells, kept, (old.inputs, old.outputs))
    new = Design(args.new, cells)
    width = args.width
    mask = (1 << width) - 1
    sources = make_sources(args.seed, width, None)
    hold = {}
    for item in args.hold:
        port, level = item.split("=")
        hold[port] = mask if level == "1" else 0
    old_sim = Simulation(old, cells, sources, width, hold)
    new_sim = Simulation(new, cells, sources, width, hold)

    # endpoints whose function differs, and new ones
    old_points = endpoints(old, cells)
    new_points = endpoints(new, cells)
    for points in (old_points, new_points):
        for key in [key for key in points if key[0] == "port"
                    and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.ignore_port)]:
            del points[key]
    changed = []
    for key, (name, pin, net) in sorted(new_points.items()):
        new_value = new_sim.values.get(net, 0) if net else 0
        if key not in old_points:
            changed.append(key)
            continue
        old_net = old_points[key][2]
        old_value = old_sim.values.get(old_net, 0) if old_net else 0
        if old_value != new_value:
            changed.append(key)
    lost = sorted(key for key in old_points if key not in new_points)
    if lost:
        fail(f"{len(lost)} endpoints of the start netlist are not in the new one, such as {lost[:3]}")

    # Old nets by value. Nets driven by a register or a plain gate come before
    # buffers and hold pads, so that the patch taps a net ahead of its delay.
    by_value = {}
    buffer_like = re.compile(r"^(BUF|HB)")
    # Input ports keep their single port buffer, so a tap goes behind it.
    input_ports = set(old.inputs)
    ranked = sorted(old_sim.values.items(),
                    key=lambda item: (item[0] in input_ports,
                                      bool(old.drivers.get(item[0]) and
                                           buffer_like.match(old.instances[old.drivers[item[0]][0]][0])), item[0]))
    for net, value in ranked:
        if net in CONSTANTS or net not in old.drivers:
            if net not in old.inputs:
                continue
        by_value.setdefault(value, net)

    # Map each net of the new cones onto a start net, or copy its driver.
    register_names = {}
    for name, (master, pins) in old.instances.items():
        if cells[master]["sequential"]:
            register_names[register_key(name)] = name
    mapped = {}
    added = {}
    new_flops = {}

    def patch_name(name):
        return args.prefix + re.sub(r"[^\w]", "_", name).strip("_")

    def map_net(net):
        if net in mapped:
            return mapped[net]
        if net in CONSTANTS:
            fail("constant connection in the new cones")
        value = new_sim.values.get(net)
        driver = new.drivers.get(net)
        if driver is not None:
            name, pin = driver
            master, pins = new.instances[name]
            if cells[master]["sequential"]:
                key = register_key(name)
                if key in register_names:
                    old_name = register_names[key]
                    old_master, old_pins = old.instances[old_name]
                    if pin not in old_pins:
                        fail(f"register {key} has no pin {pin} in the start netlist")
                    mapped[net] = old_pins[pin]
                    return mapped[net]
                new_flops[name] = key
                mapped[net] = patch_name(net)
                return mapped[net]
        if value is not None and value in by_value and value not in (0, mask):
            mapped[net] = by_value[value]
            return mapped[net]
        if args.complements and value is not None and (mask ^ value) in by_value and value not in (0, mask):
            mapped[net] = patch_name(net)
            inverter = patch_name(net) + "_inverse"
            added[inverter] = {"name": inverter, "master": "INVx1_ASAP7_75t_R",
                               "pins": {"A": by_value[mask ^ value], "Y": mapped[net]}}
            return mapped[net]
        if driver is None:
            if net in old.inputs:
                mapped[net] = net
                return net
            fail(f"new net {net} has no driver and no start net of its value")
        name, pin = driver
        master, pins = new.instances[name]
        mapped[net] = patch_name(net)
        if name not in added:
            added[name] = None
            connections = {}
            for cell_pin, cell_net in pins.items():
                if cell_net is None:
                    continue
                direction = pin_direction(cells[master], cell_pin)
                if direction == "output":
                    connections[cell_pin] = patch_name(cell_net)
                    mapped[cell_net] = patch_name(cell_net)
            for cell_pin, cell_net in pins.items():
                if cell_net is not None and pin_direction(cells[master], cell_pin) == "input":
                    connections[cell_pin] = map_net(cell_net)
            added[name] = {"name": patch_name(name), "master": master, "pins": connections}
        return mapped[net]

    rewired = []
    for key in changed:
        name, pin, net = new_points[key]
        target = map_net(net) if net else None
        if key in old_points:
            old_name, old_pin, old_net = old_points[key]
            rewired.append({"inst": old_name, "pin": old_pin, "from": old_net, "to": target})
    flops = []
    for name, key in sorted(new_flops.items()):
        master, pins = new.instances[name]
        connections = {}
        for pin, net in pins.items():
            if pin == "CLK" or net is None:
                continue
            connections[pin] = map_net(net) if pin == "D" else patch_name(net)
        flops.append({"name": name, "register": key, "master": master, "pins": connections})

    # Sweep the start cells that are left without a load.
    removed = []
    loads = {net: set(pins) for net, pins in old.loads.items()}
    for item in rewired:
        if item["from"] is not None:
            loads.get(item["from"], set()).discard((item["inst"], item["pin"]))
    for cell in added.values():
        for pin, net in cell["pins"].items():
            if pin_direction(cells[cell["master"]], pin) == "input" and net in old.drivers:
                loads.setdefault(net, set()).add((cell["name"], pin))
    for flop in flops:
        net = flop["pins"].get("D")
        if net in old.drivers:
            loads.setdefault(net, set()).add((flop["name"], "D"))
    output_ports = set(old.outputs)
    queue = [item["from"] for item in rewired if item["from"] is not None]
    gone = set()
    while queue:
        net = queue.pop()
        if loads.get(net) or net in output_ports or net not in old.drivers:
            continue
        name, _ = old.drivers[net]
        if name in gone:
            continue
        master, pins = old.instances[name]
        info = cells[master]
        if info["sequential"] or Simulation.is_macro(info):
            continue
        outputs = [pin_net for pin, pin_net in pins.items() if pin_direction(info, pin) == "output" and pin_net]
        if any(loads.get(output) or output in output_ports for output in outputs):
            continue
        gone.add(name)
        removed.append({"name": name, "master": master})
        for pin, pin_net in pins.items():
            if pin_net is not None and pin_direction(info, pin) == "input":
                loads.get(pin_net, set()).discard((name, pin))
                queue.append(pin_net)

    tapped = sorted({net for net in mapped.values() if net in old.drivers or net in old.inputs})
    changed_nets = tapped + [item["from"] for item in rewired if item["from"]]
    # A pin may leave an input port's net, but a new load goes behind its buffer.
    # A held port (scan_en) may be tapped where the layout takes one of its
    # buffered nets instead (--tap-held).
    kept = [net for net in changed_nets if (net in input_ports and net in tapped
                                            and not (args.tap_held and net in hold))
            or any(fnmatch.fnmatchcase(net, pattern) for pattern in args.keep_net)]
    if kept:
        fail(f"the patch would change kept nets: {kept}")

    slopes, capacitances = drive_slopes(args.liberty, args.clock_buffer + [args.flop_master])
    patch = {
        "clock_slopes_ps_per_ff": {name: slopes[name] for name in args.clock_buffer},
        "flop_clock_pin_ff": capacitances[f"{args.flop_master}/CLK"],
        "old": args.old,
        "new": args.new,
        "width": width,
        "changed_endpoints": [list(key) for key in changed],
        "rewired": rewired,
        "flops": flops,
        "cells": [cell for cell in added.values()],
        "removed": sorted(removed, key=lambda item: item["name"]),
        "tapped": tapped,
    }
    # The patched start netlist against the new one, from other random sources
    instances = {name: (master, dict(pins)) for name, (master, pins) in old.instances.items()}
    for cell in removed:
        del instances[cell["name"]]
    for item in rewired:
        instances[item["inst"]][1][item["pin"]] = item["to"]
    for cell in added.values():
        instances[cell["name"]] = (cell["master"], dict(cell["pins"]))
    for flop in flops:
        instances[flop["name"]] = (flop["master"], dict(flop["pins"]))
    patched = Design(args.old + " (patched)", cells, [(master, name, pins) for name, (master, pins) in
                                                      instances.items()], (old.inputs, old.outputs))
    check_sources = make_sources(args.seed + 1, width, None)
    patched_sim = Simulation(patched, cells, check_sources, width, hold)
    check_sim = Simulation(new, cells, check_sources, width, hold)
    patched_points = endpoints(patched, cells)
    for points in (patched_points,):
        for key in [key for key in points if key[0] == "port"
                    and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.ignore_port)]:
            del points[key]
    differ = []
    for key, (name, pin, net) in sorted(new_points.items()):
        if key not in patched_points:
            differ.append(key)
            continue
        patched_net = patched_points[key][2]
        if patched_sim.values.get(patched_net, 0) != check_sim.values.get(net, 0):
            differ.append(key)
    if differ:
        fail(f"the patched netlist differs from the new one at {len(differ)} endpoints, such as {differ[:5]}")
    print(f"eco_patch: the patched netlist equals the new one at all {len(new_points)} endpoints "
          f"on {width} random vectors (seed {args.seed + 1})")

    with open(args.output, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    with open(args.output.rsplit(".json", 1)[0] + ".tcl", "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py, the same patch as the JSON file beside it\n")
        handle.write(f"set patch {tcl_value(patch)}\n")
    print(f"eco_patch: {len(changed)} endpoints changed or new, {len(rewired)} rewired, "
          f"{len(flops)} new flops, {len(added)} new cells, {len(removed)} start cells left without a load, "
          f"{len(patch['tapped'])} start nets tapped")


if __name__ == "__main__":
    main()
