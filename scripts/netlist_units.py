#!/usr/bin/env python3
"""Cell counts of flat gate-level netlists by unit and by cell kind, and the difference of two."""

import argparse
import collections
import gzip
import re
import signal
import sys

import netlist

STANDARD_CELL = re.compile(r"^(\w+?)(x\d+(?:p\d+)?|xp\d+)([A-Za-z]*)_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CONSTANT = re.compile(r"^\d*'[bhdo][0-9a-fA-FxXzZ_]+$|^\d+$")

# output pins of the kit's cells and the macro, where no Liberty is given
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}

# families of the logic cells, first match wins
FAMILIES = [
    ("flop", ("DFF", "SDF")),
    ("latch", ("DHL", "DLL")),
    ("clock gate", ("ICG",)),
    ("buffer", ("BUF", "HB")),
    ("inverter", ("INV",)),
    ("clock inverter", ("CKINV",)),
    ("tie", ("TIE",)),
    ("full adder", ("FA",)),
    ("half adder", ("HA",)),
    ("majority", ("MAJ",)),
    ("xor", ("XOR", "XNOR")),
    ("nand", ("NAND",)),
    ("nor", ("NOR",)),
    ("and", ("AND",)),
    ("or", ("OR",)),
    ("aoi", ("AOI",)),
    ("oai", ("OAI",)),
    ("ao", ("AO",)),
    ("oa", ("OA",)),
]


class UnitsError(Exception):
    pass


def read_liberty(paths):
    """Area and output pins of each cell in the Liberty files."""
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)")
    area_pattern = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
    areas = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        try:
            with opener(path, "rt") as handle:
                for line in handle:
                    match = cell_pattern.match(line)
                    if match:
                        cell, pin = match.group(1), None
                        continue
                    match = pin_pattern.match(line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = area_pattern.match(line)
                    if match and cell and pin is None:
                        areas[cell] = float(match.group(1))
                        continue
                    match = direction_pattern.match(line)
                    if match and cell and pin and match.group(1) == "output":
                        outputs[cell].add(pin)
        except (OSError, EOFError) as error:
            raise UnitsError(f"{path}: {error}")
        if cell is None:
            raise UnitsError(f"{path}: no cell found")
    return areas, outputs


def kind_of(master):
    """(family, function, Vt) of a cell master."""
    match = STANDARD_CELL.match(master)
    if not match:
        return "macro", master, "macro"
    function, vt = match.group(1), VT_NAMES[match.group(4)]
    for family, prefixes in FAMILIES:
        if function.startswith(prefixes):
            return family, function, vt
    return "other", function, vt


def output_pins(master, outputs):
    return outputs[master] if master in outputs else OUTPUT_PINS


def nets_of(connection):
    if connection is None:
        return []
    parts = connection.strip("{} ").split(",")
    return [netlist.plain(part.strip()) for part in parts if part.strip() and not CONSTANT.match(part.strip())]


def hierarchy(name):
    """Instance path of a named cell, without its own name."""
    return name.split(".")[:-1]


def attribute(instances, outputs):
    """Unit path of every instance and how it was found ("name" or "cone").

    A cell whose name carries no hierarchy (synthesis makes up names such as _123_ for
    all logic) is given the unit of the cells it drives, nearest first, by majority.
    Logic then belongs to the registers, macros and gates that it feeds."""
    drivers = {}
    for index, (master, _, pins) in enumerate(instances):
        for pin, connection in pins.items():
            if pin in output_pins(master, outputs):
                for net in nets_of(connection):
                    drivers[net] = index

    units = [None] * len(instances)
    how = [None] * len(instances)
    frontier = []
    for index, (_, name, _) in enumerate(instances):
        if "." in name:
            units[index] = tuple(hierarchy(name))
            how[index] = "name"
            frontier.append(index)

    # backwards from the named cells, one level of logic at a time
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for index in frontier:
            master, _, pins = instances[index]
            for pin, connection in pins.items():
                if pin in output_pins(master, outputs):
                    continue
                for net in nets_of(connection):
                    driver = drivers.get(net)
                    if driver is not None and units[driver] is None:
                        votes[driver][units[index]] += 1
        frontier = []
        for driver, tally in votes.items():
            best = max(tally.values())
            units[driver] = min(unit for unit, count in tally.items() if count == best)
            how[driver] = "cone"
            frontier.append(driver)

    # what reaches no named cell drives ports only, or nothing
    for index in range(len(instances)):
        if units[index] is None:
            units[index] = ("(ports)",)
            how[index] = "cone"
    return units, how


def unit_label(path, depth, fold):
    label = ".".join(path[:depth])
    return re.sub(r"\[\d+\]", "[*]", label) if fold else label


def summarize(path, args, outputs):
    try:
        _, instances = netlist.read(path)
    except (OSError, UnicodeDecodeError) as error:
        raise UnitsError(f"{path}: {error}")
    except netlist.NetlistError as error:
        raise UnitsError(str(error))
    if not instances:
        raise UnitsError(f"{path}: no cell instances")

    units, how = attribute(instances, outputs)
    rows = []
    for (master, _, _), unit, found in zip(instances, units, how):
        family, function, vt = kind_of(master)
        rows.append((unit_label(unit, args.depth, args.fold_indices), family, function, vt, master, found))
    return rows


def short_labels(paths):
    """The shortest ends of the paths that tell them apart."""
    parts = [path.split("/") for path in paths]
    for count in range(1, max(len(part) for part in parts) + 1):
        labels = ["/".join(part[-count:]) for part in parts]
        if len(set(labels)) == len(labels):
            return labels
    return paths


def keep(row, args):
    unit = row[0]
    return not args.unit or any(unit == prefix or unit.startswith(prefix + ".") for prefix in args.unit)


def table(title, key_name, keys, columns, areas, show_area, sort):
    """A reStructuredText simple table of counts (and areas) per key, one column per netlist."""
    heads = [key_name]
    for label, _ in columns:
        heads.append(label)
        if show_area:
            heads.append(f"{label} um2")
    if len(columns) == 2:
        heads.append("difference")
        if show_area:
            heads.append("difference um2")

    def row_of(key):
        cells = [key]
        counts = [counter[key] for _, counter in columns]
        area_sums = [area[key] for area in areas]
        for count, area in zip(counts, area_sums):
            cells.append(f"{count:,}")
            if show_area:
                cells.append(f"{area:,.1f}")
        if len(columns) == 2:
            cells.append(f"{counts[1] - counts[0]:+,}")
            if show_area:
                cells.append(f"{area_sums[1] - area_sums[0]:+,.1f}")
        return cells, counts

    built = [row_of(key) for key in keys]
    if sort == "difference" and len(columns) == 2:
        built.sort(key=lambda item: (-abs(item[1][1] - item[1][0]), item[0][0]))
    elif sort == "count":
        built.sort(key=lambda item: (-item[1][-1], item[0][0]))
    lines = [cells for cells, _ in built]

    totals = ["total"]
    total_counts = [sum(counter.values()) for _, counter in columns]
    total_areas = [sum(area.values()) for area in areas]
    for count, area in zip(total_counts, total_areas):
        totals.append(f"{count:,}")
        if show_area:
            totals.append(f"{area:,.1f}")
    if len(columns) == 2:
        totals.append(f"{total_counts[1] - total_counts[0]:+,}")
        if show_area:
            totals.append(f"{total_areas[1] - total_areas[0]:+,.1f}")

    widths = [max(len(line[column]) for line in [heads, totals] + lines) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(cells):
        return "  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    print(title)
    print()
    print(rule)
    print(format_line(heads))
    print(rule)
    for line in lines:
        print(format_line(line))
    print(rule.replace("=", "-"))
    print(format_line(totals))
    print(rule)
    print()


def main():
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="flat gate-level Verilog; with two, the second less the first")
    parser.add_argument("--label", action="append", default=[], help="column name of each netlist, in order")
    parser.add_argument("--depth", type=int, default=1, help="levels of the instance path that name a unit")
    parser.add_argument("--fold-indices", action="store_true", help="count u_row[0] and u_row[1] as u_row[*]")
    parser.add_argument("--liberty", action="extend", nargs="+", default=[],
                        help="Liberty files (.lib or .lib.gz) for areas and pin directions")
    parser.add_argument("--tables", default="unit,kind,vt", help="any of unit, kind, function, vt, found")
    parser.add_argument("--unit", action="append", default=[], help="count only this unit and those below it")
    parser.add_argument("--sort", choices=["name", "count", "difference"], default="name")
    args = parser.parse_args()

    if args.depth < 1:
        sys.exit("netlist_units: --depth must be 1 or more")
    if args.label and len(args.label) != len(args.netlists):
        sys.exit("netlist_units: give one --label for each netlist")
    labels = args.label or short_labels(args.netlists)
    tables = [name.strip() for name in args.tables.split(",") if name.strip()]
    unknown = set(tables) - {"unit", "kind", "function", "vt", "found"}
    if unknown:
        sys.exit(f"netlist_units: unknown table {', '.join(sorted(unknown))}")

    try:
        areas, outputs = read_liberty(args.liberty) if args.liberty else ({}, {})
        summaries = [summarize(path, args, outputs) for path in args.netlists]
    except UnitsError as error:
        sys.exit(f"netlist_units: {error}")

    missing = sorted({row[4] for rows in summaries for row in rows} - set(areas)) if areas else []
    if missing:
        sys.exit(f"netlist_units: no area in the Liberty files for {', '.join(missing[:5])}")

    # unit, family, function, Vt, how the unit was found
    fields = {"unit": (0, "unit"), "kind": (1, "kind"), "function": (2, "function"), "vt": (3, "Vt"), "found": (5, "unit from")}
    for name in tables:
        position, key_name = fields[name]
        columns, area_sums = [], []
        for label, rows in zip(labels, summaries):
            counter, area = collections.Counter(), collections.defaultdict(float)
            for row in rows:
                if keep(row, args):
                    counter[row[position]] += 1
                    area[row[position]] += areas.get(row[4], 0.0)
            columns.append((label, counter))
            area_sums.append(area)
        keys = sorted(set().union(*(counter for _, counter in columns)))
        title = f"Cells by {key_name}" + (f" in {', '.join(args.unit)}" if args.unit else "")
        table(title, key_name, keys, columns, area_sums, bool(areas), args.sort)


if __name__ == "__main__":
    main()
