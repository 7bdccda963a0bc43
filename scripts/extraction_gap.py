#!/usr/bin/env python3
"""Two extractions of one layout compared: SPEF totals and nets, spliced SPEF files, macro clock sessions."""

import argparse
import collections
import re
import sys

import numpy


def fail(message):
    sys.exit(f"extraction_gap: {message}")


def unescape(name):
    return name.replace("\\", "")


# One pass keeps the name map and the D_NET sections of the nets named, or
# of every net when no set is given.
def read_spef(path, wanted=None):
    names = {}
    nets = collections.OrderedDict()
    units = {}
    with open(path) as spef:
        in_map = False
        current = None
        for line in spef:
            if current is not None:
                current.append(line)
                if line.startswith("*END"):
                    current = None
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if line.startswith("*D_NET"):
                in_map = False
                key = line.split()[1]
                name = unescape(names.get(key, key.lstrip("*")))
                if wanted is None or name in wanted:
                    current = [line]
                    nets[name] = current
                continue
            if in_map:
                words = line.split(None, 1)
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1].strip()
                    continue
                if line.strip():
                    in_map = False
            match = re.match(r"\*([CR])_UNIT\s+(\S+)\s+(\S+)", line)
            if match:
                units[match.group(1)] = (float(match.group(2)), match.group(3).upper())
    if units.get("C") != (1.0, "PF") or units.get("R") != (1.0, "OHM"):
        fail(f"{path}: units {units}, expected 1 PF and 1 OHM")
    return names, nets


def node_name(token, names):
    base, _, rest = token.partition(":")
    return unescape(names.get(base, base.lstrip("*"))) + (":" + rest if rest else "")


def parse_net(name, lines, names):
    net = {"name": name, "pins": [], "driver": None, "ground": {}, "coupling": {}, "res": [],
           "total": float(lines[0].split()[2])}
    section = None
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = words[0]
            continue
        if section == "*CONN" and words[0] in ("*I", "*P"):
            pin = node_name(words[1], names)
            net["pins"].append(pin)
            if words[2] == "O" or (words[0] == "*P" and words[2] == "I"):
                net["driver"] = pin
        elif section == "*CAP" and len(words) == 3:
            node = node_name(words[1], names)
            net["ground"][node] = net["ground"].get(node, 0.0) + float(words[2])
        elif section == "*CAP" and len(words) == 4:
            first, second = node_name(words[1], names), node_name(words[2], names)
            own = first if first.split(":")[0] == name or first in net["pins"] else second
            net["coupling"][own] = net["coupling"].get(own, 0.0) + float(words[3])
        elif section == "*RES" and len(words) == 4:
            net["res"].append((node_name(words[1], names), node_name(words[2], names), float(words[3])))
    return net


def node_cap(net, node):
    return net["ground"].get(node, 0.0) + net["coupling"].get(node, 0.0)


def depths(net):
    neighbours = collections.defaultdict(list)
    for a, b, ohms in net["res"]:
        neighbours[a].append((b, ohms))
        neighbours[b].append((a, ohms))
    found = {net["driver"]: (0, 0.0)}
    waiting = collections.deque([net["driver"]])
    while waiting:
        node = waiting.popleft()
        for other, ohms in neighbours[node]:
            if other not in found:
                found[other] = (found[node][0] + 1, found[node][1] + ohms)
                waiting.append(other)
    return found


# Elmore delay of each pin from the driver, every node's ground and coupling
# capacitance taken to ground, from the conductance matrix of the net. Pin
# capacitances are not in the SPEF and are left out. Ohm times pF is ps.
def elmore(net):
    nodes = {node for a, b, _ in net["res"] for node in (a, b)}
    if net["driver"] not in nodes:
        return {}
    index = {node: i for i, node in enumerate(sorted(nodes - {net["driver"]}))}
    conductance = numpy.zeros((len(index), len(index)))
    for a, b, ohms in net["res"]:
        g = 1.0 / max(ohms, 1e-6)
        for x, y in ((a, b), (b, a)):
            if x in index:
                conductance[index[x], index[x]] += g
                if y in index:
                    conductance[index[x], index[y]] -= g
    caps = numpy.array([node_cap(net, node) for node in index])
    try:
        delays = numpy.linalg.solve(conductance, caps)
    except numpy.linalg.LinAlgError:
        return {}
    return {pin: delays[index[pin]] for pin in net["pins"] if pin in index}


def read_listing(path):
    with open(path) as listing:
        return {line.split()[0] for line in listing if line.strip() and not line.startswith("#")}


def command_totals(args):
    print("spef\tnets\ttotal_pF\tground_pF\tcoupling_pF\tR_Mohm\tresistors\tover_100_ohm\tR_over_100_Mohm\tlargest_ohm")
    for path in args.spef:
        figures = collections.Counter()
        largest = 0.0
        section = None
        with open(path) as spef:
            for line in spef:
                if line.startswith("*D_NET"):
                    figures["nets"] += 1
                    figures["total"] += float(line.split()[2])
                    section = None
                elif line.startswith(("*CAP", "*RES", "*CONN", "*END")):
                    section = line.split()[0]
                elif section == "*CAP":
                    words = line.split()
                    figures["ground" if len(words) == 3 else "coupling"] += float(words[-1])
                elif section == "*RES":
                    ohms = float(line.split()[3])
                    figures["ohms"] += ohms
                    figures["resistors"] += 1
                    largest = max(largest, ohms)
                    if ohms > 100:
                        figures["long"] += 1
                        figures["long_ohms"] += ohms
        print(f"{path}\t{figures['nets']}\t{figures['total']:.1f}\t{figures['ground']:.1f}\t{figures['coupling']:.1f}\t"
              f"{figures['ohms'] / 1e6:.3f}\t{figures['resistors']}\t{figures['long']}\t{figures['long_ohms'] / 1e6:.3f}\t{largest:.0f}")


def command_nets(args):
    wanted = set(args.net) | (read_listing(args.net_file) if args.net_file else set())
    labels = args.label or [f"spef{i}" for i in range(len(args.spef))]
    tables = []
    for path in args.spef:
        names, nets = read_spef(path, wanted)
        tables.append({name: parse_net(name, lines, names) for name, lines in nets.items()})
    print("net\tspef\ttotal_fF\tground_fF\tcoupling_fF\tR_ohm\tresistors\tpin\tpath_R_ohm\telmore_ps")
    for name in sorted(wanted):
        for label, nets in zip(labels, tables):
            if name not in nets:
                print(f"{name}\t{label}\tmissing")
                continue
            net = nets[name]
            delays = elmore(net)
            found = depths(net)
            head = (f"{name}\t{label}\t{1000 * net['total']:.3f}\t{1000 * sum(net['ground'].values()):.3f}\t"
                    f"{1000 * sum(net['coupling'].values()):.3f}\t{sum(r[2] for r in net['res']):.1f}\t{len(net['res'])}")
            for pin in sorted(p for p in net["pins"] if p != net["driver"]):
                ohms = found.get(pin, (0, float("nan")))[1]
                print(f"{head}\t{pin}\t{ohms:.1f}\t{delays.get(pin, float('nan')):.3f}")


# Nets of the macro clock paths in a session report: the gated net, the net
# into the gate, or every net from the clock port on.
def command_clock_nets(args):
    steps = collections.defaultdict(dict)
    with open(args.session) as report:
        for line in report:
            words = line.rstrip("\n").split("\t")
            if words[0] == "pin":
                steps[words[1]][int(words[2])] = words[4]
    found = set()
    for path in steps.values():
        last = max(path)
        if args.part == "gated":
            found.add(path[last])
        elif args.part == "leaf":
            found.add(path[last - 2])
        else:
            found |= {path[step] for step in path if step > 0}
    print("\n".join(sorted(found)))


# A resistor over the limit is cut into equal pieces, and the capacitance of
# its far node is shared out over the new nodes. The extraction puts all the
# capacitance of a wire piece on the node where the piece ends, so this
# spreads it along the wire again.
def split_resistors(net, limit):
    found = depths(net)
    kept = []
    number = 0
    for a, b, ohms in net["res"]:
        if ohms <= limit or a not in found or b not in found:
            kept.append((a, b, ohms))
            continue
        near, far = (a, b) if found[a][0] <= found[b][0] else (b, a)
        pieces = int(-(-ohms // limit))
        share = node_cap(net, far) / pieces
        net["coupling"].pop(far, None)
        net["ground"][far] = share
        previous = near
        for _ in range(pieces - 1):
            number += 1
            node = f"{net['name']}:{900000 + number}"
            kept.append((previous, node, ohms / pieces))
            net["ground"][node] = share
            previous = node
        kept.append((previous, far, ohms / pieces))
    net["res"] = kept


def spliced_node(node, name, key, reverse):
    base, _, rest = node.partition(":")
    if base == name:
        return f"{key}:{rest}" if rest else key
    if base not in reverse:
        fail(f"node {node} has no entry in the name map")
    return f"{reverse[base]}:{rest}" if rest else reverse[base]


# The nets listed are taken from the donor into a copy of the base file, with
# names written in full. Each coupling capacitance goes to ground at its own
# node, where the timer puts it anyway.
def command_splice(args):
    wanted = read_listing(args.net_file) if args.net_file else None
    donor_names, donor_nets = read_spef(args.donor, wanted)
    if wanted is not None and wanted - set(donor_nets):
        fail(f"{len(wanted - set(donor_nets))} nets not in {args.donor}: {sorted(wanted - set(donor_nets))[:5]}")
    base_names, _ = read_spef(args.base, set())
    reverse = {unescape(name): key for key, name in base_names.items()}

    def base_token(token):
        base, _, rest = token.partition(":")
        full = unescape(donor_names.get(base, base.lstrip("*")))
        if full not in reverse:
            fail(f"{full} of {args.donor} has no entry in the name map of {args.base}")
        return reverse[full] + (":" + rest if rest else "")

    replaced = {}
    for name, lines in donor_nets.items():
        key = reverse.get(name)
        if key is None:
            fail(f"net {name} has no entry in the name map of {args.base}")
        net = parse_net(name, lines, donor_names)
        if args.split_ohms:
            split_resistors(net, args.split_ohms)
        text = [f"*D_NET {key} {net['total']:.6g}\n", "*CONN\n"]
        section = None
        for line in lines[1:]:
            words = line.split()
            if words and words[0].startswith("*") and words[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = words[0]
            elif section == "*CONN" and words and words[0] in ("*I", "*P"):
                text.append(" ".join([words[0], base_token(words[1])] + words[2:]) + "\n")
        text.append("*CAP\n")
        caps = collections.defaultdict(float)
        for node in set(net["ground"]) | set(net["coupling"]):
            caps[node] = node_cap(net, node)
        for number, node in enumerate(sorted(caps), 1):
            text.append(f"{number} {spliced_node(node, name, key, reverse)} {caps[node]:.6g}\n")
        text.append("*RES\n")
        for number, (a, b, ohms) in enumerate(net["res"], 1):
            text.append(f"{number} {spliced_node(a, name, key, reverse)} {spliced_node(b, name, key, reverse)} {ohms:.6g}\n")
        text.append("*END\n")
        replaced[key] = text

    count = 0
    with open(args.base) as spef, open(args.output, "w") as out:
        skipping = False
        for line in spef:
            if line.startswith("*D_NET") and line.split()[1] in replaced:
                out.writelines(replaced[line.split()[1]])
                skipping = True
                count += 1
            elif skipping:
                skipping = not line.startswith("*END")
            else:
                out.write(line)
    if count != len(replaced):
        fail(f"{count} of {len(replaced)} nets found in {args.base}")
    print(f"extraction_gap: {count} nets of {args.donor} spliced into {args.output}"
          + (f", resistors cut at {args.split_ohms:g} ohm" if args.split_ohms else ""))


def read_session(path):
    arrivals = collections.defaultdict(dict)
    holds = {}
    with open(path) as report:
        for line in report:
            words = line.rstrip("\n").split("\t")
            if words[0] == "pin":
                arrivals[words[1]][int(words[2])] = float(words[6])
            elif words[0] == "hold":
                holds[words[1]] = {"arrival": float(words[5]), "required": float(words[6]), "slack": float(words[9])}
    return arrivals, holds


def short(macro):
    match = re.search(r"u_row\[(\d+)\]\.u_third\[(\d+)\]", macro)
    return f"{match.group(1)}.{match.group(2)}" if match else macro


# Late rising arrival at the macro pin, split at the leaf buffer's output, the
# gate's clock input and the gate's output, and the worst hold path into the
# macro. Each gap is the second session less the first.
def command_table(args):
    runs = [read_session(path) for path in (args.first, args.second)]
    if set(runs[0][0]) != set(runs[1][0]):
        fail("the two sessions list different macros")
    print(f"first {args.first}\nsecond {args.second}\n")
    print(f"{'macro':<6} {'clock 1st':>9} {'2nd':>7} {'gap':>6}  {'tree':>6} {'leaf':>6} {'gate':>6} {'gated':>6}"
          f"  {'hold 1st':>8} {'2nd':>7} {'gap':>6}  {'data':>6} {'req.':>6}")
    gaps = []
    hold_gaps = []
    for macro in sorted(runs[0][0], key=short):
        parts = []
        for arrivals, holds in runs:
            late = arrivals[macro]
            last = max(late)
            parts.append({"clock": late[last], "tree": late[last - 3], "leaf": late[last - 2] - late[last - 3],
                          "gate": late[last - 1] - late[last - 2], "gated": late[last] - late[last - 1],
                          "hold": holds[macro]})
        first, second = parts
        gap = second["clock"] - first["clock"]
        hold_gap = second["hold"]["slack"] - first["hold"]["slack"]
        gaps.append(gap)
        hold_gaps.append(hold_gap)
        print(f"{short(macro):<6} {first['clock']:>9.1f} {second['clock']:>7.1f} {gap:>+6.1f}  "
              + " ".join(f"{second[k] - first[k]:>+6.1f}" for k in ("tree", "leaf", "gate", "gated"))
              + f"  {first['hold']['slack']:>8.1f} {second['hold']['slack']:>7.1f} {hold_gap:>+6.1f}"
              f"  {second['hold']['arrival'] - first['hold']['arrival']:>+6.1f}"
              f" {second['hold']['required'] - first['hold']['required']:>+6.1f}")
    print(f"\nmacro clock gap {min(gaps):+.1f} to {max(gaps):+.1f} ps, mean {sum(gaps) / len(gaps):+.1f} ps; "
          f"hold gap {min(hold_gaps):+.1f} to {max(hold_gaps):+.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    totals = commands.add_parser("totals", help="capacitance and resistance of whole SPEF files")
    totals.add_argument("spef", nargs="+")

    nets = commands.add_parser("nets", help="resistance, capacitance and Elmore delay of named nets")
    nets.add_argument("spef", nargs="+")
    nets.add_argument("--net", action="append", default=[])
    nets.add_argument("--net-file")
    nets.add_argument("--label", action="append")

    clock_nets = commands.add_parser("clock-nets", help="nets of the macro clock paths in a session report")
    clock_nets.add_argument("session")
    clock_nets.add_argument("--part", choices=("gated", "leaf", "path"), default="path")

    splice = commands.add_parser("splice", help="nets of a donor SPEF taken into a copy of a base SPEF")
    splice.add_argument("base")
    splice.add_argument("donor")
    splice.add_argument("--net-file", help="nets to take; every net of the donor without it")
    splice.add_argument("--output", required=True)
    splice.add_argument("--split-ohms", type=float, help="cut the donor's resistors into pieces of at most this")

    table = commands.add_parser("table", help="macro clock arrival and hold slack of two sessions")
    table.add_argument("first")
    table.add_argument("second")

    args = parser.parse_args()
    {"totals": command_totals, "nets": command_nets, "clock-nets": command_clock_nets,
     "splice": command_splice, "table": command_table}[args.command](args)


if __name__ == "__main__":
    main()
