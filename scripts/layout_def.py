"""Readers for the parts of DEF and LEF files that the spare cell scripts need."""

import re

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)\b.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def sections(path, name):
    """Yield the lines of one DEF section, without its header and END line."""
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith(name + " ") or line.strip() == name:
                    inside = True
                continue
            if line.startswith("END " + name):
                return
            yield line


def statements(lines):
    """Join DEF lines into statements that end with ';'."""
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(text)
            text = []
    if text:
        yield "".join(text)


def read_components(path):
    """(name, master, x, y) of every placed component, in DEF units."""
    result = []
    for statement in statements(sections(path, "COMPONENTS")):
        match = COMPONENT.match(statement.replace("\n", " "))
        if match:
            name, master, x, y, _ = match.groups()
            result.append((name, master, int(x), int(y)))
        elif statement.strip():
            raise ValueError(f"{path}: unplaced or unparsed component: {statement.strip()[:120]}")
    return result


def read_die(path):
    """Database units per micron and the die box."""
    units = die = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = tuple(int(value) for value in match.groups())
            if line.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return units, die


def read_lef_sizes(paths):
    """Width and height in microns of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_lef_pins(paths, masters):
    """Direction of every signal pin of the named macros: {master: {pin: direction}}."""
    pins = {}
    for path in paths:
        master = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1] if words[1] in masters else None
                    if master:
                        pins[master] = {}
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    pins[master][pin] = words[1]
                elif master and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    pins[master].pop(pin, None)
                    pin = None
                elif master and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


def read_net_pins(path):
    """Map net name to its list of (instance, pin) connections; ports as ('PIN', name)."""
    result = {}
    for statement in statements(sections(path, "NETS")):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = statement.split("+")[0]
        result[words[1]] = re.findall(r"\( (\S+) (\S+) \)", head)
    return result
