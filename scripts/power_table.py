#!/usr/bin/env python3
"""Power table of one revision, idle and full load at each corner, as CSV and RST."""

import argparse
import csv
import gzip
import hashlib
import io
import pathlib
import re
import sys
import textwrap
import tomllib

GENERATOR = "scripts/power_table.py"
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
COLUMNS = ["Internal", "Switching", "Leakage", "Total"]
WINDOWS = ["idle", "load"]
PARTS = ["clock_mw", "sequential_mw", "combinational_mw", "cell_leakage_mw", "macro_liberty_mw"]
TOLERANCE_MW = 0.01
NUMBER = r"([-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
ROW = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}%$")
HEADER = re.compile(r"^Group\s+Internal\s+Switching\s+Leakage\s+Total$")
UNITS = re.compile(r"^Power\s+Power\s+Power\s+Power \(Watts\)$")
SHARES = re.compile(rf"^{NUMBER}%\s+{NUMBER}%\s+{NUMBER}%$")


def fail(message):
    sys.exit(f"power_table: {message}")


def read_report(path):
    """Power in mW of each group and column of one report_power table."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(str(error))
    groups = {}
    headers = 0
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or set(line) == {"-"}:
            continue
        if HEADER.match(line) or UNITS.match(line):
            headers += 1
            continue
        if SHARES.match(line):
            continue
        match = ROW.match(line)
        if match and match.group(1) in GROUPS and match.group(1) not in groups:
            groups[match.group(1)] = {column: 1e3 * float(value)
                                      for column, value in zip(COLUMNS, match.groups()[1:5])}
            continue
        fail(f"{path}:{number}: unparsed line: {line[:80]}")
    if headers != 2:
        fail(f"{path} lacks the table's header")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"{path} lacks the rows {missing}")

    # The report prints five digits, so sums may differ from the printed totals
    # by a few units in the last digit.
    total = groups["Total"]["Total"]
    tolerance = 1e-3 * max(total, 1e-3)
    for group in GROUPS[:-1]:
        values = groups[group]
        if abs(values["Internal"] + values["Switching"] + values["Leakage"] - values["Total"]) > tolerance:
            fail(f"{path}: the columns of {group} do not add up to its total")
    for column in COLUMNS:
        if abs(sum(groups[group][column] for group in GROUPS[:-1]) - groups["Total"][column]) > tolerance:
            fail(f"{path}: the groups do not add up to the total {column.lower()} power")
    if groups["Pad"]["Total"] != 0.0:
        fail(f"{path}: pad power in a block without pads")
    return groups


def read_library(path):
    """(nom_voltage, nom_temperature) from the header of a Liberty file."""
    opener = gzip.open if path.suffix == ".gz" else open
    figures = {}
    try:
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*" + NUMBER + r"\s*;", line)
                if match:
                    figures[match.group(1)] = float(match.group(2))
                if len(figures) == 2 or re.match(r"\s*cell\s*\(", line):
                    break
    except OSError as error:
        fail(str(error))
    if len(figures) != 2:
        fail(f"{path} has no nom_voltage or nom_temperature before its first cell")
    return figures["nom_voltage"], figures["nom_temperature"]


def read_session(folder, corner):
    """Corner, supply, temperature and macro count of one analysis session."""
    path = folder / "session.txt"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(str(error))
    libraries = {"cells": set(), "macro": set()}
    macros = None
    seen_corner = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "corner":
            seen_corner = fields[1]
        elif len(fields) == 3 and fields[0] == "library" and fields[1] in libraries:
            libraries[fields[1]].add(read_library(pathlib.Path(fields[2])))
        elif len(fields) == 2 and fields[0] == "macros" and fields[1].isdigit():
            macros = int(fields[1])
        else:
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
    if seen_corner != corner:
        fail(f"{path} is of corner {seen_corner}, not {corner}")
    if macros is None:
        fail(f"{path} has no macro count")
    for kind, conditions in libraries.items():
        if len(conditions) != 1:
            fail(f"{path}: the {kind} libraries hold {len(conditions)} sets of conditions, not one")
    (cells,) = libraries["cells"]
    (macro,) = libraries["macro"]
    return {"voltage_v": cells[0], "temperature_c": cells[1], "macros": macros,
            "macro_view": macro, "view_off_corner": macro != cells}


def read_bench(path):
    """Windows of the workload, after its exit status and verdict."""
    try:
        status = pathlib.Path(f"{path}.status").read_text().strip()
        lines = path.read_text(errors="replace").splitlines()
    except OSError as error:
        fail(str(error))
    if status != "0":
        fail(f"the workload exited with status {status or 'none'}")
    if "BENCH PASS" not in lines:
        fail(f"{path} has no BENCH PASS")
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) " + NUMBER + "$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    windows = {}
    for window in WINDOWS:
        try:
            windows[window] = (figures[f"{window}_start_ns"], figures[f"{window}_end_ns"])
        except KeyError as error:
            fail(f"{path} has no FIGURE {error.args[0]}")
        if windows[window][1] <= windows[window][0]:
            fail(f"the {window} window of {path} is empty")
    return windows


def macro_allowance(limits, macro):
    try:
        with open(limits, "rb") as text:
            return float(tomllib.load(text)["power"]["macro_mw"][macro])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"{limits} gives no [power] macro_mw.{macro}: {error}")


def layout_digest(layout, stage):
    path = pathlib.Path(layout) / f"{stage}.odb"
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(str(error))
    return digest.hexdigest()[:16]


def build_rows(corners, sessions, windows, each_macro_mw):
    rows = []
    for window in WINDOWS:
        for corner, folder in corners:
            groups = read_report(folder / f"power_{window}.rpt")
            session = sessions[corner]
            dynamic = {group: groups[group]["Internal"] + groups[group]["Switching"]
                       for group in ("Clock", "Sequential", "Combinational")}
            leakage = sum(groups[group]["Leakage"] for group in ("Clock", "Sequential", "Combinational", "Pad"))
            macro = groups["Macro"]["Total"]
            total = groups["Total"]["Total"]
            count = session["macros"]
            row = {
                "window": window, "corner": corner,
                "voltage_v": session["voltage_v"], "temperature_c": session["temperature_c"],
                "start_ns": windows[window][0], "end_ns": windows[window][1],
                "clock_mw": dynamic["Clock"], "sequential_mw": dynamic["Sequential"],
                "combinational_mw": dynamic["Combinational"], "cell_leakage_mw": leakage,
                "cells_mw": total - macro, "macro_liberty_mw": macro, "total_mw": total,
                "macro_view_off_corner": "yes" if session["view_off_corner"] else "no",
                "macros": count,
                "ir_allowance_each_mw": each_macro_mw,
                "ir_macro_each_mw": macro / count + each_macro_mw,
                "ir_load_mw": total + count * each_macro_mw,
            }
            for group in ("Clock", "Sequential", "Combinational", "Macro"):
                for column in ("Internal", "Switching", "Leakage"):
                    row[f"{group.lower()}_{column.lower()}_mw"] = groups[group][column]
            rows.append(row)
    return rows


def check_totals(rows, source):
    """Fail unless every total is its parts alone, without the drop analysis's allowance."""
    for row in rows:
        try:
            total = float(row["total_mw"])
            parts = sum(float(row[key]) for key in PARTS)
            cells = float(row["cells_mw"])
            macros = int(row["macros"])
        except (KeyError, ValueError) as error:
            fail(f"{source}: unreadable row ({error!r})")
        where = f"{source}: {row['window']} at {row['corner']}"
        excess = total - parts
        if abs(excess) > TOLERANCE_MW:
            fail(f"{where}: the total is {total:.3f} mW, but clock network, registers, logic, cell "
                 f"leakage and macros add up to {parts:.3f} mW ({excess:+.3f} mW, "
                 f"{excess / max(macros, 1):+.3f} mW a macro). A total must not carry the drop "
                 "analysis's allowance for the macros.")
        if abs(cells + float(row["macro_liberty_mw"]) - total) > TOLERANCE_MW:
            fail(f"{where}: standard cells and macros do not add up to the total")


def read_csv(path):
    try:
        lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    except OSError as error:
        fail(str(error))
    rows = list(csv.DictReader(lines))
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def write_csv(path, rows, origin):
    text = io.StringIO()
    text.write(f"# Generated by {GENERATOR} from {origin}. Do not edit. Power in mW.\n")
    table = csv.DictWriter(text, fieldnames=list(rows[0]), lineterminator="\n")
    table.writeheader()
    for row in rows:
        table.writerow({key: f"{value:.4f}" if isinstance(value, float) else value for key, value in row.items()})
    path.write_text(text.getvalue())


def write_rst(path, rows, origin, revision, layout, period_ns, macro_view):
    first = rows[0]
    count, each = first["macros"], first["ir_allowance_each_mw"]
    headers = ["Window", "Corner", "Clock network", "Registers", "Logic", "Cell leakage",
               "Standard cells", "Macros, Liberty", "Total",
               f"IR-drop analysis, each macro (Liberty + {each:.1f})"]
    lines = [f".. Generated by {GENERATOR} from {origin}. Do not edit.", "",
             f".. list-table:: {revision.capitalize()} revision (mW)",
             "   :header-rows: 1", "   :widths: 10 16 9 9 9 9 10 10 9 12", ""]
    lines += [f"   {'*' if index == 0 else ' '} - {header}" for index, header in enumerate(headers)]
    # The macro's view is the kit's model, not a characterised one, so its figures are
    # estimates at every corner, the view's own included.
    for row in rows:
        cells = [{"idle": "idle", "load": "full load"}[row["window"]],
                 f"{row['corner']}, {row['voltage_v']:.2f} V, {row['temperature_c']:.0f} C",
                 f"{row['clock_mw']:.2f}", f"{row['sequential_mw']:.2f}", f"{row['combinational_mw']:.2f}",
                 f"{row['cell_leakage_mw']:.2f}", f"{row['cells_mw']:.2f}",
                 f"{row['macro_liberty_mw']:.2f} (est.)", f"{row['total_mw']:.2f} (est.)",
                 f"{row['ir_macro_each_mw']:.2f} (est.)"]
        lines += [f"   {'*' if index == 0 else ' '} - {cell}" for index, cell in enumerate(cells)]

    windows = {row["window"]: (row["start_ns"], row["end_ns"]) for row in rows}
    off_corner = list(dict.fromkeys(row["corner"] for row in rows if row["macro_view_off_corner"] == "yes"))
    paragraphs = [
        f"The figures come from the workload on the routed netlist in ``{layout}``, with the clock "
        f"at {period_ns} ns. Full load is the streaming window ({windows['load'][0]:.3f} to "
        f"{windows['load'][1]:.3f} ns) and idle the window with clocks running and no requests "
        f"({windows['idle'][0]:.3f} to {windows['idle'][1]:.3f} ns).",
        "Clock network, registers and combinational logic are internal plus switching power, as "
        "the timer groups the instances: clock buffers, inverters and clock gates form the clock "
        "network, and a register's clock pin counts with the registers. The leakage of every "
        "standard cell is in its own column. The total is standard cells and macros, nothing more.",
        f"The {count} macros are counted at the power of their Liberty view, which is the kit's "
        f"uncharacterised model with one view ({macro_view[0]:.2f} V, {macro_view[1]:.0f} C)"
        + (f", also used at {' and '.join(off_corner)}" if off_corner else "")
        + ". Their figures and every total are therefore estimates.",
        f"The last column is not power of the slice. It is the load that the static drop analysis "
        f"puts at each macro, which is its share of the Liberty figure plus the {each:.1f} mW that "
        "the analysis adds to every macro instance. No budget should take it.",
    ]
    for paragraph in paragraphs:
        lines += ["", textwrap.fill(paragraph, width=88, break_on_hyphens=False)]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", type=pathlib.Path, metavar="CSV",
                        help="only check the totals of a table written before")
    parser.add_argument("--revision")
    parser.add_argument("--layout", help="the layout folder, as given to make")
    parser.add_argument("--stage", default="9_final", help="the layout's stage, whose database is named")
    parser.add_argument("--bench-log", type=pathlib.Path)
    parser.add_argument("--limits", help="TOML file with [power] macro_mw")
    parser.add_argument("--macro", help="the macro's master name")
    parser.add_argument("--period-ns")
    parser.add_argument("--csv", type=pathlib.Path)
    parser.add_argument("--rst", type=pathlib.Path)
    parser.add_argument("corners", nargs="*", metavar="CORNER=FOLDER")
    args = parser.parse_args()

    if args.check:
        check_totals(read_csv(args.check), args.check)
        print(f"power_table: the totals of {args.check} are their parts")
        return 0
    missing = [option for option in ("revision", "layout", "bench_log", "limits", "macro", "period_ns", "csv", "rst")
               if getattr(args, option) is None]
    if missing:
        parser.error("a table needs " + ", ".join("--" + name.replace("_", "-") for name in missing))
    if not args.corners:
        parser.error("a table needs at least one CORNER=FOLDER")

    corners = []
    for item in args.corners:
        corner, _, folder = item.partition("=")
        if not folder:
            fail(f"'{item}' is not CORNER=FOLDER")
        corners.append((corner, pathlib.Path(folder)))

    windows = read_bench(args.bench_log)
    sessions = {corner: read_session(folder, corner) for corner, folder in corners}
    counts = {session["macros"] for session in sessions.values()}
    if len(counts) != 1:
        fail(f"the sessions count different numbers of macros: {sorted(counts)}")
    views = {session["macro_view"] for session in sessions.values()}
    if len(views) != 1:
        fail("the sessions read different views of the macro")
    each_macro_mw = macro_allowance(args.limits, args.macro)

    rows = build_rows(corners, sessions, windows, each_macro_mw)
    check_totals(rows, "the table")
    origin = (f"the layout {args.layout} (revision {args.revision}, {args.stage}.odb sha256 "
              f"{layout_digest(args.layout, args.stage)})")
    args.csv.parent.mkdir(parents=True, exist_ok=True)
    write_csv(args.csv, rows, origin)
    check_totals(read_csv(args.csv), args.csv)
    write_rst(args.rst, rows, origin, args.revision, args.layout, args.period_ns, views.pop())

    print(f"{'window':6} {'corner':6} {'clock':>8} {'regs':>8} {'logic':>8} {'leak':>8} "
          f"{'cells':>8} {'macros':>8} {'total':>8}  (mW)   {'IR/macro':>8}")
    for row in rows:
        print(f"{row['window']:6} {row['corner']:6} {row['clock_mw']:8.3f} {row['sequential_mw']:8.3f} "
              f"{row['combinational_mw']:8.3f} {row['cell_leakage_mw']:8.3f} {row['cells_mw']:8.3f} "
              f"{row['macro_liberty_mw']:8.3f} {row['total_mw']:8.3f}        {row['ir_macro_each_mw']:8.3f}")
    print(f"power_table: wrote {args.csv} and {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
