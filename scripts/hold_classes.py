#!/usr/bin/env python3
"""Hold buffers of one routed layout by the class of the endpoints they serve."""

import argparse
import csv
import json
import re
import statistics
import sys
from pathlib import Path

HOLD_NAME = re.compile(r"^hold(_branch)?[0-9]+$")
INSERTED = re.compile(r"RSZ-0032\] Inserted ([0-9]+) hold buffers")
STAGE_LOGS = ("6_place.log", "7_clock.log", "8_route.log")
CLASSES = ("wd_in", "addr_in", "ce_in", "we_in", "scan_in", "data_d", "icg_ena", "output_port")


def endpoint_class(cell, pin, macro):
    if cell == "port":
        return "output_port"
    base = pin.split("[")[0]
    if cell == macro:
        return base if base in ("wd_in", "addr_in", "ce_in", "we_in") else f"other: macro {base}"
    if cell.startswith("SDFH") and pin == "SI":
        return "scan_in"
    if re.match(r"^S?DFF|^SDF|^DHL|^DLL", cell) and pin == "D":
        return "data_d"
    if cell.startswith("ICG") and pin == "ENA":
        return "icg_ena"
    return f"other: {cell.split('_ASAP7')[0]}/{base}"


def class_order(name):
    if name in CLASSES:
        return (0, CLASSES.index(name), name)
    if name.startswith("other"):
        return (1, 0, name)
    return (2, 0, name)


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def pad_delays(paths_file):
    """Endpoint -> (slack, delay of the hold buffers on the path, start point), in ps."""
    text = Path(paths_file).read_text() if Path(paths_file).is_file() else ""
    if not text.strip():
        return {}
    found = {}
    for check in json.loads(text)["checks"]:
        points = check["source_path"]
        delay = 0.0
        for index, point in enumerate(points):
            if not HOLD_NAME.match(point.get("instance", "")) or not point["pin"].endswith("/Y"):
                continue
            before = points[index - 1]["arrival"] if index > 0 else point["arrival"]
            after = points[index + 1]["arrival"] if index + 1 < len(points) else point["arrival"]
            delay += after - before
        found[check["endpoint"]] = (check["slack"] * 1e12, delay * 1e12, check["startpoint"])
    return found


def stage_counts(layout):
    counts = {}
    for name in STAGE_LOGS:
        path = Path(layout) / name
        if not path.is_file():
            raise SystemExit(f"FAIL missing stage log {path}")
        counts[name] = [int(n) for n in INSERTED.findall(path.read_text())]
    return counts


def spread(values, digits=1):
    if not values:
        return "-"
    return f"{min(values):.{digits}f} / {statistics.median(values):.{digits}f} / {max(values):.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder with buffers.tsv, endpoints.tsv, hold_paths.json")
    parser.add_argument("--layout", required=True, help="layout folder with the stage logs")
    parser.add_argument("--macro", default="fakeram7_64x256")
    parser.add_argument("--report", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()
    folder = Path(args.dir)

    logs = stage_counts(args.layout)
    logged = sum(sum(values) for values in logs.values())
    buffers = read_tsv(folder / "buffers.tsv")
    endpoints = {row["endpoint"]: row for row in read_tsv(folder / "endpoints.tsv")}
    worst = pad_delays(folder / "hold_paths.json")
    padded = pad_delays(folder / "padded_paths.json")

    # Slack now is the worst early path's. Without the pads, each of the two
    # paths loses the hold buffers' delay on it, and the lower result counts.
    paths = {}
    for name, (slack, delay, start) in worst.items():
        through = padded.get(name, (slack, delay, start))
        paths[name] = (slack, through[1], min(slack - delay, through[0] - through[1]), through[2])

    # endpoint classes and the buffers in front of each endpoint
    kind = {name: endpoint_class(row["cell"], row["pin"], args.macro) for name, row in endpoints.items()}
    in_front = {name: 0 for name in endpoints}
    buffer_class = {}
    behind_logic = set()
    for row in buffers:
        served = row["endpoints"].split()
        for name in served:
            in_front[name] += 1
        classes = sorted({kind[name] for name in served}, key=class_order)
        if not classes:
            buffer_class[row["buffer"]] = "other: no timed endpoint"
        elif len(classes) == 1:
            buffer_class[row["buffer"]] = classes[0]
        else:
            buffer_class[row["buffer"]] = "shared: " + " + ".join(classes)
        if set(row["loads"].split()) - set(served):
            behind_logic.add(row["buffer"])

    lines = []
    failures = []

    lines.append("== stage logs")
    for name, values in logs.items():
        lines.append(f"{name:12s} {' + '.join(map(str, values)) or '0'} = {sum(values)}")
    lines.append(f"{'logged':12s} {logged}")
    lines.append(f"{'netlist':12s} {len(buffers)} instances named hold<N> or hold_branch<N>, {len(buffers) - logged:+d} against the logs")

    lines.append("")
    lines.append("== buffers by class")
    lines.append(f"{'class':44s} {'buffers':>8s} {'BUFx2':>6s} {'BUFx4':>6s} {'other':>6s} {'behind gate':>11s}")
    by_class = {}
    cells = {row["buffer"]: row["cell"] for row in buffers}
    for name, label in buffer_class.items():
        by_class.setdefault(label, []).append(name)
    table = []
    for label in sorted(by_class, key=class_order):
        members = by_class[label]
        x2 = sum(cells[m].startswith("BUFx2_") for m in members)
        x4 = sum(cells[m].startswith("BUFx4_") for m in members)
        gated = sum(m in behind_logic for m in members)
        lines.append(f"{label:44s} {len(members):8d} {x2:6d} {x4:6d} {len(members) - x2 - x4:6d} {gated:11d}")
        table.append({"class": label, "buffers": len(members), "bufx2": x2, "bufx4": x4,
                      "other_cells": len(members) - x2 - x4, "behind_gate": gated})

    lines.append("")
    lines.append("== shared buffers")
    shared = [label for label in by_class if label.startswith("shared")]
    lines.append(f"{sum(len(by_class[label]) for label in shared)} buffers serve endpoints of more than one class"
                 f" in {len(shared)} combinations")

    lines.append("")
    lines.append("== endpoints by class")
    lines.append("Figures in ps, min / median / max. Slack now is the worst early path's. Hold delay is the cell")
    lines.append("and output wire delay of the hold buffers on the worst early path through any of them. Without")
    lines.append("pads, both paths lose their hold delay and the lower slack counts. Fail counts those below 0.")
    lines.append(f"{'class':36s} {'ends':>5s} {'buf/end':>12s} {'slack now':>22s} {'hold delay':>22s}"
                 f" {'without pads':>22s} {'fail':>5s} {'untimed':>7s}")
    endpoint_rows = {}
    for name in endpoints:
        endpoint_rows.setdefault(kind[name], []).append(name)
    for label in sorted(endpoint_rows, key=class_order):
        members = endpoint_rows[label]
        timed = [m for m in members if m in paths]
        slack = [paths[m][0] for m in timed]
        delay = [paths[m][1] for m in timed]
        need = [paths[m][2] for m in timed]
        failing = sum(value < 0 for value in need)
        counts = [in_front[m] for m in members]
        per_end = f"{statistics.mean(counts):.1f} ({max(counts)})"
        lines.append(f"{label:36s} {len(members):5d} {per_end:>12s} {spread(slack):>22s} {spread(delay):>22s}"
                     f" {spread(need):>22s} {failing:5d} {len(members) - len(timed):7d}")
        row = next((r for r in table if r["class"] == label), None)
        if row is None:
            row = {"class": label, "buffers": 0, "bufx2": 0, "bufx4": 0, "other_cells": 0, "behind_gate": 0}
            table.append(row)
        row.update({"endpoints": len(members), "buffers_per_endpoint": round(statistics.mean(counts), 2),
                    "slack_min_ps": round(min(slack), 1) if slack else "",
                    "slack_median_ps": round(statistics.median(slack), 1) if slack else "",
                    "hold_delay_median_ps": round(statistics.median(delay), 1) if delay else "",
                    "hold_delay_max_ps": round(max(delay), 1) if delay else "",
                    "without_pads_min_ps": round(min(need), 1) if need else "",
                    "without_pads_median_ps": round(statistics.median(need), 1) if need else "",
                    "fail_without_pads": failing, "untimed": len(members) - len(timed)})

    lines.append("")
    lines.append("== other endpoints")
    others = [label for label in endpoint_rows if label.startswith("other")]
    for label in sorted(others):
        lines.append(f"{label:36s} {len(endpoint_rows[label]):5d} endpoints")
    if not others:
        lines.append("none")

    counted = sum(len(members) for members in by_class.values())
    lines.append("")
    lines.append("== totals")
    lines.append(f"hold buffers {len(buffers)}, counted in classes {counted}, endpoints {len(endpoints)},"
                 f" timed paths {len(worst)}, through hold buffers {len(padded)}")
    if logged > 0 and not buffers:
        failures.append(f"no hold buffer found, the stage logs report {logged}")
    if counted != len(buffers):
        failures.append(f"{counted} buffers counted in classes, {len(buffers)} found")
    if buffers and not (worst and padded):
        failures.append("no timed path through the hold buffers")

    Path(args.report).write_text("\n".join(lines) + "\n")
    fields = ["class", "buffers", "bufx2", "bufx4", "other_cells", "behind_gate", "endpoints", "buffers_per_endpoint",
              "slack_min_ps", "slack_median_ps", "hold_delay_median_ps", "hold_delay_max_ps",
              "without_pads_min_ps", "without_pads_median_ps", "fail_without_pads", "untimed"]
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, restval="")
        writer.writeheader()
        writer.writerows(sorted(table, key=lambda r: class_order(r["class"])))

    print("\n".join(lines))
    if failures:
        print("FAIL " + "; ".join(failures))
        return 1
    print(f"PASS {len(buffers)} hold buffers, {len(by_class)} classes, {len(endpoints)} endpoints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
