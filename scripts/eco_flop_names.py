#!/usr/bin/env python3
"""A copy of a metal-ECO netlist in which each used spare flop has its register's name.

A metal-only ECO builds a new register from a spare flop, whose instance keeps
its spare name (spare_r0_flop_0, say). The equivalence checker pairs the
registers of the netlist with those of the RTL by name or by behaviour, and
a register that software writes rarely in random runs pairs by neither. This
script reads the ECO stage's own record of each flop it used

    eco2: used SPARE CELL for flop REGISTER, ...

and writes a copy of the netlist in which the instance SPARE is named
REGISTER. Only instance names change, so the copy has the netlist's function,
and a proof of the copy is a proof of the netlist.

It fails when the record names no flop, when a line of that form can't be
read, or when a spare is not declared exactly once in the netlist or the
register's name is taken already.
"""

import argparse
import re
import sys

RECORD = re.compile(r"^(?P<stage>\w+): used (?P<spare>\S+) (?P<cell>\S+) for flop (?P<register>\S+), ")


def escaped(name):
    """A Verilog identifier for NAME, escaped where it holds other characters."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_record(log_file, stage):
    flops = []
    prefix = f"{stage}: used "
    with open(log_file) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith(prefix) or " for flop " not in line:
                continue
            match = RECORD.match(line)
            if not match:
                sys.exit(f"eco_flop_names: {log_file}:{number}: can't read: {line.rstrip()}")
            flops.append((match["spare"], match["cell"], match["register"]))
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--log", required=True, help="the ECO stage's log")
    parser.add_argument("--stage", default="eco2", help="the prefix of the stage's lines")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    flops = read_record(args.log, args.stage)
    if not flops:
        sys.exit(f"eco_flop_names: {args.log} records no spare flop used for a register")

    with open(args.netlist) as stream:
        text = stream.read()

    for spare, cell, register in flops:
        declaration = re.compile(r"^(\s*)" + re.escape(cell) + r"\s+" + re.escape(spare) + r"\s*\(", re.MULTILINE)
        found = declaration.findall(text)
        if len(found) != 1:
            sys.exit(f"eco_flop_names: {spare} ({cell}) is declared {len(found)} times in {args.netlist}, not once")
        taken = re.compile(r"^\s*\S+\s+" + re.escape(escaped(register).rstrip()) + r"\s*\(", re.MULTILINE)
        if taken.search(text):
            sys.exit(f"eco_flop_names: {register} is an instance of {args.netlist} already")
        text = declaration.sub(lambda match: f"{match.group(1)}{cell} {escaped(register)} (", text, count=1)
        print(f"eco_flop_names: {spare} ({cell}) named {register}")

    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"eco_flop_names: {len(flops)} flop(s) renamed, written to {args.output}")


if __name__ == "__main__":
    main()
