"""Reader of a flat gate-level Verilog netlist, as synthesis and the layout write it."""

import re

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(rf"^(input|output|inout|wire)\s+(?:\[\d+:\d+\]\s*)?{NAME}(?:\s*,\s*{NAME})*$")
ASSIGN = re.compile(r"^assign\s+.+=.+$", re.S)
MODULE = re.compile(rf"^module\s+({NAME})\s*\(.*\)$", re.S)
INSTANCE = re.compile(rf"^({NAME})\s+({NAME})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\s*\.(\w+)\s*\(\s*([^()]*?)\s*\)\s*(?:,|$)")


class NetlistError(Exception):
    pass


def plain(name):
    """An escaped identifier without its backslash."""
    return name[1:] if name.startswith("\\") else name


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    line = 1
    for piece in text.split(";"):
        start = line + piece[: len(piece) - len(piece.lstrip())].count("\n")
        line += piece.count("\n")
        statement = " ".join(piece.split())
        if statement:
            yield start, statement


def read(path):
    """The top module's name and its instances as (master, name, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    module = None
    instances = []
    for line, statement in statements(text):
        if statement.startswith("endmodule"):
            rest = statement[len("endmodule"):].strip()
            if module is None:
                raise NetlistError(f"{path}:{line}: endmodule without a module")
            if rest:
                raise NetlistError(f"{path}:{line}: a second module or stray text: {rest[:60]}")
            continue
        match = MODULE.match(statement)
        if match:
            if module is not None:
                raise NetlistError(f"{path}:{line}: a second module {match.group(1)}, the netlist must be flat")
            module = plain(match.group(1))
            continue
        if DECLARATION.match(statement) or ASSIGN.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{path}:{line}: unparsed statement: {statement[:80]}")
        master, name, body = match.groups()
        pins = {}
        position = 0
        body = body.strip()
        while position < len(body):
            connection = CONNECTION.match(body, position)
            if not connection:
                raise NetlistError(f"{path}:{line}: unparsed connection in {plain(name)}: {body[position:position + 60]}")
            pins[connection.group(1)] = plain(connection.group(2)) if connection.group(2) else None
            position = connection.end()
        instances.append((master, plain(name), pins))
    if module is None:
        raise NetlistError(f"{path}: no module")
    return module, instances
