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

With --register-map OLD=NEW and --names-from NETLIST, a register that the
record names OLD takes instead the name of the one instance of NETLIST whose
name is NEW or NEW followed by the cell suffix that synthesis gives ($_...):
so a spare flop of an older layout takes the name of the same register in a
newer netlist (GATE_ENABLE[5] of release 1.3, say, which its patch named
macro_gate_enable, as the 2.0 netlist's gate_enable[5]).

It fails when the record names no flop, when a line of that form can't be
read, when a spare is not declared exactly once in the netlist or the
register's name is taken already, when a mapped name is found in NETLIST other
than once, and when a --register-map entry matches no recorded register.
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
    parser.add_argument("--register-map", action="append", default=[], metavar="OLD=NEW",
                        help="a recorded register name (without its cell suffix) and the name it takes")
    parser.add_argument("--names-from", help="the netlist whose instance names the mapped registers take")
    args = parser.parse_args()

    flops = read_record(args.log, args.stage)
    if not flops:
        sys.exit(f"eco_flop_names: {args.log} records no spare flop used for a register")

    if args.register_map:
        if not args.names_from:
            sys.exit("eco_flop_names: --register-map needs --names-from")
        with open(args.names_from) as stream:
            names_text = stream.read()
        instances = re.findall(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", names_text, re.MULTILINE)
        instances = [name[1:] if name.startswith("\\") else name for name in instances]
        mapped = []
        for entry in args.register_map:
            old, separator, new = entry.partition("=")
            if not separator or not old or not new:
                sys.exit(f"eco_flop_names: --register-map {entry} is not OLD=NEW")
            matches = [name for name in instances if name == new or name.startswith(new + "$_")]
            if len(matches) != 1:
                sys.exit(f"eco_flop_names: {new} names {len(matches)} instances of {args.names_from}, not one")
            used = False
            for index, (spare, cell, register) in enumerate(flops):
                if register == old or register.startswith(old + "$_"):
                    flops[index] = (spare, cell, matches[0])
                    print(f"eco_flop_names: {register} of the record is {matches[0]} of {args.names_from}")
                    used = True
            if not used:
                sys.exit(f"eco_flop_names: --register-map {entry} matches no register of {args.log}")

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
