#!/usr/bin/env python3
"""Check the scan chain list against the netlist and write what the shift bench expects."""

import argparse
import collections
import pathlib
import random
import re
import sys

import netlist

FLOP = re.compile(r"^(S?DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_(R|L|SL)$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
FLOPS_PER_TASK = 1000
FLUSH_MARGIN = 8


def fail(message):
    sys.exit(f"scan_chains: {message}")


def read_chains(path, chain_count):
    chains = collections.defaultdict(list)
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        fail(str(error))
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
        chain, position, name = int(fields[0]), int(fields[1]), fields[2]
        if chain >= chain_count:
            fail(f"{path}:{number}: chain {chain}, but there are {chain_count}")
        if position != len(chains[chain]):
            fail(f"{path}:{number}: position {position} of chain {chain} follows {len(chains[chain]) - 1}")
        chains[chain].append(name)
    missing = [chain for chain in range(chain_count) if not chains[chain]]
    if missing:
        fail(f"{path}: chains {missing} are empty or missing")
    return [chains[chain] for chain in range(chain_count)]


BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")


def trace_chains(instances, count):
    """Each chain's flops and their inversions, followed through the netlist from scan_in[i]
    to scan_out[i]: (names, parity at each flop's SI, parity at scan_out)."""
    loads = collections.defaultdict(list)
    for master, name, pins in instances:
        for pin, net in pins.items():
            if net is not None and (pin == "SI" or (pin == "A" and (BUFFER.match(master) or INVERTER.match(master)))):
                loads[net].append((master, name, pin, pins))

    def next_steps(net, end, parity=0, depth=0):
        """Shift inputs and the chain's end that the net reaches through buffers and inverters."""
        found = []
        if net == end:
            found.append((None, None, parity))
        if depth > 24:
            return found
        for master, name, pin, pins in loads.get(net, []):
            if pin == "SI":
                found.append((name, pins, parity))
            elif pins.get("Y"):
                found += next_steps(pins["Y"], end, parity ^ (1 if INVERTER.match(master) else 0), depth + 1)
        return found

    chains = []
    for chain in range(count):
        end = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        parity = 0
        names, parities = [], []
        while True:
            steps = next_steps(net, end)
            if len(steps) != 1:
                fail(f"chain {chain}: net {net} leads to {len(steps)} shift inputs or ends")
            name, pins, step_parity = steps[0]
            parity ^= step_parity
            if name is None:
                break
            if name in names or len(names) > len(instances):
                fail(f"chain {chain}: {name} is reached twice")
            names.append(name)
            parities.append(parity)
            parity ^= 1
            net = pins.get("QN")
            if net is None:
                fail(f"chain {chain}: {name} has no QN")
        chains.append((names, parities, parity))
    return chains


def reference(name):
    if SIMPLE_NAME.match(name):
        return f"dut.{name}.QN"
    return f"dut.\\{name} .QN"


def hex_literal(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return f"{len(bits)}'h{value:x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the chain list that the layout wrote")
    parser.add_argument("--count", type=int, required=True, help="number of chains")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True, help="include file for the shift bench")
    args = parser.parse_args()

    chains = read_chains(args.chains, args.count)
    try:
        _, instances = netlist.read(args.netlist)
    except (OSError, netlist.NetlistError) as error:
        fail(str(error))

    # every flop in exactly one chain, and every chain member a scan flop
    masters = {name: master for master, name, _ in instances}
    flops = {name for name, master in masters.items() if FLOP.match(master)}

    # Unused spare flops, whose clock pin is tied low, are in no chain.
    spares = {name for master, name, pins in instances
              if name in flops and name.startswith("spare_") and (pins.get("CLK") or "").startswith("spare_tie_")}
    flops -= spares
    if spares:
        print(f"scan_chains: {len(spares)} unused spare flops (clock tied low) left out")
    seen = collections.Counter(name for chain in chains for name in chain)
    problems = []
    problems += [f"{name} is in {count} chain places" for name, count in seen.items() if count > 1]
    problems += [f"{name} is in no chain" for name in sorted(flops - seen.keys())]
    problems += [f"{name} of the chain list is not in the netlist" for name in seen if name not in masters]
    problems += [f"{name} of the chain list is a {masters[name]}, no scan flop"
                 for name in seen if name in masters and not SCAN_FLOP.match(masters[name])]
    for problem in problems[:20]:
        print(f"scan_chains: {problem}")
    if problems:
        fail(f"{len(problems)} problems in the chain list")

    # The order and the inversions come from the netlist, followed from each
    # scan_in through buffers, inverters and flops to its scan_out, and the
    # chain list must give the same order.
    traced = trace_chains(instances, args.count)
    for chain, (names, _, _) in enumerate(traced):
        if names != chains[chain]:
            first = next((index for index, (a, b) in enumerate(zip(names, chains[chain])) if a != b),
                         min(len(names), len(chains[chain])))
            fail(f"chain {chain}: the netlist's order differs from the chain list at position {first} "
                 f"({len(names)} flops traced, {len(chains[chain])} listed)")
    inverters = sum(parity_out - (len(names) % 2) != 0 for names, _, parity_out in traced)
    print(f"scan_chains: order and inversions traced in the netlist, {inverters} chains whose inverters change the polarity")

    # After the edge of cycle t, the flop at position k holds the input of
    # cycle t - k, inverted as often as the path to its SI inverts.
    lengths = [len(chain) for chain in chains]
    fill = max(lengths)
    cycles = 2 * fill + FLUSH_MARGIN
    generator = random.Random(args.seed)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in chains]

    lines = [
        f"localparam int CHAINS = {args.count};",
        f"localparam int FILL_CYCLES = {fill};",
        f"localparam int SHIFT_CYCLES = {cycles};",
        f"localparam int FLOPS = {sum(lengths)};",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
    ]
    values, known = [], []
    for chain, length in enumerate(lengths):
        inversion = traced[chain][2]
        out = [0] * cycles
        mask = [0] * cycles
        for cycle in range(length, cycles + 1):
            out[cycle - 1] = patterns[chain][cycle - length] ^ inversion
            mask[cycle - 1] = 1
        values.append(out)
        known.append(mask)
    for label, table in (("PATTERN", patterns), ("EXPECTED_OUT", values), ("KNOWN_OUT", known)):
        entries = ",\n  ".join(hex_literal(row) for row in table)
        lines.append(f"localparam logic [SHIFT_CYCLES-1:0] {label} [CHAINS] = '{{\n  {entries}\n}};")

    lines.append(f"wire [CHAINS-1:0] chain_end = {{{', '.join(reference(chain[-1]) for chain in reversed(chains))}}};")

    members = [(chain, position, name) for chain, names in enumerate(chains) for position, name in enumerate(names)]
    tasks = []
    for start in range(0, len(members), FLOPS_PER_TASK):
        task = f"check_flops_{len(tasks)}"
        tasks.append(task)
        lines.append(f"task automatic {task}();")
        for chain, position, name in members[start:start + FLOPS_PER_TASK]:
            expected = patterns[chain][fill - position - 1] ^ traced[chain][1][position] ^ 1
            lines.append(f"  check_flop({chain}, {position}, {reference(name)}, 1'b{expected});")
        lines.append("endtask")
    lines.append("task automatic check_flops();")
    lines += [f"  {task}();" for task in tasks]
    lines.append("endtask")

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print(f"scan_chains: {args.count} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, "
          f"{len(flops)} flops in the netlist, {cycles} shift cycles")


if __name__ == "__main__":
    main()
