#!/usr/bin/env python3
"""Pairs the registers of an RTL reference with those of a netlist, by name.

The equivalence checker pairs registers by name where it can, and by
behaviour where names differ; a register that stays constant in its random
runs pairs by neither, and the proof then runs until its budget ends. This
check runs before the proof and fails at once when any register on either
side has no partner of the same name.

Golden side: the reference netlist that synthesis writes for the checker,
whose registers are word cells ($dff and its kin) with a Q wire or slice, and
whose clock gates are library cells. Each register bit is named WIRE[BIT],
or WIRE for a one-bit wire.

Candidate side: a gate netlist. Its registers are the instances of the
sequential cells (DFF*, SDF*, DHL*, DLL*, ASYNC_DFF*) and its clock gates the
ICG* instances. An instance name loses its escape and the cell suffix that
synthesis appends ($_DFF_P_, $_DFFE_PP_, ...).

An unused spare flop of the candidate (named spare_*, every input on a
spare_tie_* net, no output connected) is no register of the design; it is
listed apart and pairs with nothing. A spare flop with any other connection
must pair like any register.

The report lists the counts, every unpaired name and every unused spare, then
every pair. Exit 0 only when every register and clock gate on both sides is
paired.
"""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
WORD_CELL = re.compile(r"\\\$(\w*dff\w*|\w*dlatch\w*)\s*#?")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def strip_suffix(name):
    position = name.find("$_")
    return name[:position] if position > 0 else name


def statements(text):
    """The netlist's statements, split at semicolons outside escaped names."""
    parts = []
    current = []
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            end = index
            while end < length and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ";":
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    return parts


IDENT = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
WIRE = re.compile(r"^\s*(?:wire|input|output|inout|reg)\s+(?:\[(\d+):(\d+)\]\s*)?(" + IDENT + r")\s*$", re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:#\s*\((.*?)\)\s*)?(" + IDENT + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def expand(expression, widths, where):
    """Bit names of a Q expression: a wire, a slice, a bit or a concatenation."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        bits = []
        depth = 0
        inner = expression[1:-1]
        parts = []
        piece = []
        index = 0
        while index < len(inner):
            char = inner[index]
            if char == "\\":
                end = index
                while end < len(inner) and not inner[end].isspace():
                    end += 1
                piece.append(inner[index:end])
                index = end
                continue
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            if char == "," and depth == 0:
                parts.append("".join(piece))
                piece = []
            else:
                piece.append(char)
            index += 1
        parts.append("".join(piece))
        for part in parts:
            bits.extend(expand(part, widths, where))
        return bits
    if expression.startswith("\\"):
        parts = expression.split(None, 1)
        name_text, rest = parts[0], (parts[1].strip() if len(parts) > 1 else "")
    else:
        simple = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\s*(.*)", expression, re.S)
        if not simple:
            sys.exit(f"register_pairs: can't read the Q expression {expression!r} of {where}")
        name_text, rest = simple.group(1), simple.group(2).strip()
    match = re.fullmatch(r"(?:\[(\d+)(?::(\d+))?\])?", rest)
    if not match:
        sys.exit(f"register_pairs: can't read the Q expression {expression!r} of {where}")
    name = clean(name_text)
    if name not in widths:
        sys.exit(f"register_pairs: {where} drives {name}, which is not declared")
    high, low = widths[name]
    if match.group(1) is None:
        if high is None:
            return [name]
        step = 1 if low <= high else -1
        return [f"{name}[{bit}]" for bit in range(low, high + step, step)]
    first = int(match.group(1))
    last = int(match.group(2)) if match.group(2) is not None else first
    if high is None:
        sys.exit(f"register_pairs: {where} selects bits of the one-bit wire {name}")
    step = 1 if last <= first else -1
    return [f"{name}[{bit}]" for bit in range(last, first + step, step)]


def read_golden(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    widths = {}
    registers = {}
    gates = {}
    for statement in statements(text):
        wire = WIRE.match(statement)
        if wire:
            name = clean(wire.group(3))
            if wire.group(1) is None:
                widths[name] = (None, None)
            else:
                widths[name] = (int(wire.group(1)), int(wire.group(2)))
            continue
        stripped = statement.strip()
        if WORD_CELL.match(stripped):
            instance = INSTANCE.match(stripped)
            if not instance:
                sys.exit(f"register_pairs: can't read the register cell {stripped[:120]!r} of {path}")
            pins = dict(PIN.findall(instance.group(4)))
            if "Q" not in pins:
                sys.exit(f"register_pairs: register cell {clean(instance.group(3))} of {path} has no Q")
            for bit in expand(pins["Q"], widths, clean(instance.group(3))):
                registers[bit] = clean(instance.group(3))
            continue
        instance = INSTANCE.match(stripped)
        if instance and GATE.match(clean(instance.group(1))):
            gates[clean(instance.group(3))] = clean(instance.group(1))
    return registers, gates


def read_candidate(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    registers = {}
    gates = {}
    spares = []
    for statement in statements(text):
        instance = INSTANCE.match(statement.strip())
        if not instance:
            continue
        master = clean(instance.group(1))
        name = clean(instance.group(3))
        if GATE.match(master):
            gates[strip_suffix(name)] = name
            continue
        if not SEQUENTIAL.match(master):
            continue
        pins = dict(PIN.findall(instance.group(4)))
        if name.startswith("spare_"):
            inputs = {pin: net for pin, net in pins.items() if pin in ("CLK", "D", "SE", "SI")}
            outputs = [net for pin, net in pins.items() if pin in ("Q", "QN") and net.strip()]
            if len(inputs) == 4 and all(clean(net).startswith("spare_tie_") for net in inputs.values()) and not outputs:
                spares.append(name)
                continue
        key = strip_suffix(name)
        if key in registers:
            sys.exit(f"register_pairs: {name} and {registers[key]} of {path} share the register name {key}")
        registers[key] = name
    return registers, gates, spares


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--golden", required=True, help="the reference netlist of the RTL")
    parser.add_argument("--candidate", required=True, help="the gate netlist")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    golden_registers, golden_gates = read_golden(args.golden)
    candidate_registers, candidate_gates, spares = read_candidate(args.candidate)
    if not golden_registers:
        sys.exit(f"register_pairs: no register read from {args.golden}")
    if not candidate_registers:
        sys.exit(f"register_pairs: no register read from {args.candidate}")

    golden_only = sorted(set(golden_registers) - set(candidate_registers))
    candidate_only = sorted(set(candidate_registers) - set(golden_registers))
    gates_golden_only = sorted(set(golden_gates) - set(candidate_gates))
    gates_candidate_only = sorted(set(candidate_gates) - set(golden_gates))
    paired = sorted(set(golden_registers) & set(candidate_registers))
    paired_gates = sorted(set(golden_gates) & set(candidate_gates))
    failed = golden_only or candidate_only or gates_golden_only or gates_candidate_only

    lines = [
        f"golden {args.golden}: {len(golden_registers)} register bits, {len(golden_gates)} clock gates",
        f"candidate {args.candidate}: {len(candidate_registers)} registers, {len(candidate_gates)} clock gates, "
        f"{len(spares)} unused spare flops",
        f"paired by name: {len(paired)} registers, {len(paired_gates)} clock gates",
        f"unpaired: {len(golden_only)} golden registers, {len(candidate_only)} candidate registers, "
        f"{len(gates_golden_only)} golden clock gates, {len(gates_candidate_only)} candidate clock gates",
    ]
    for name in golden_only:
        lines.append(f"UNPAIRED golden register {name}")
    for name in candidate_only:
        lines.append(f"UNPAIRED candidate register {candidate_registers[name]}")
    for name in gates_golden_only:
        lines.append(f"UNPAIRED golden clock gate {name}")
    for name in gates_candidate_only:
        lines.append(f"UNPAIRED candidate clock gate {candidate_gates[name]}")
    lines.append("RESULT " + ("FAIL: registers without a partner of the same name" if failed else
                              "PASS: every register and clock gate on both sides is paired by name"))
    for name in sorted(spares):
        lines.append(f"spare {name}: unused, every input tied, no output connected")
    for name in paired_gates:
        lines.append(f"pair clock gate {name} = {candidate_gates[name]}")
    for name in paired:
        lines.append(f"pair {name} = {candidate_registers[name]}")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines[:4]:
        print(f"register_pairs: {line}")
    for line in [line for line in lines if line.startswith("UNPAIRED")][:20]:
        print(f"register_pairs: {line}")
    print(f"register_pairs: {lines[lines.index(next(l for l in lines if l.startswith('RESULT')))]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
