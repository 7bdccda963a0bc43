#!/usr/bin/env python3
"""Copy a netlist with one scan input moved one flop back, to show the scan check failing."""

import argparse
import pathlib
import re
import sys

import netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = {}
    for line in pathlib.Path(args.chains).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit():
            names[int(fields[0]), int(fields[1])] = fields[2]
    target = names.get((args.chain, args.position))
    source = names.get((args.chain, args.position - 2))
    if target is None or source is None:
        sys.exit(f"break_scan_chain: chain {args.chain} has no positions {args.position - 2} and {args.position}")

    _, instances = netlist.read(args.netlist)
    pins = {name: connections for _, name, connections in instances}
    old_net, new_net = pins[target]["SI"], pins[source]["QN"]

    # The flop at the position now takes its scan input from two places back,
    # so the chain is one flop short and the skipped flop drives nothing in it.
    text = pathlib.Path(args.netlist).read_text()
    escaped = re.escape("\\" + target + " ") if not re.fullmatch(r"[A-Za-z_]\w*", target) else re.escape(target) + r"\s"
    match = re.search(escaped + r"[^;]*?\.SI\(\s*" + re.escape(old_net) + r"\s*\)", text)
    if not match:
        sys.exit(f"break_scan_chain: no SI pin of {target} on {old_net}")
    end = match.end()
    start = text.rindex(".SI(", match.start(), end)
    text = text[:start] + f".SI({new_net})" + text[end:]
    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text(text)
    print(f"break_scan_chain: {target} SI moved from {old_net} to {new_net}")


if __name__ == "__main__":
    main()
