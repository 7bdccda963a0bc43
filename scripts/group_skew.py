#!/usr/bin/env python3
"""Failing setup groups with the clock latencies and derated skew of each group's worst path."""

import argparse
import statistics
import sys

COLUMNS = ["path", "group", "slack_ps", "startpoint", "endpoint", "launch_latency_ps", "capture_latency_ps",
           "crpr_ps", "skew_ps"]
FIGURES = ("slack_ps", "launch_latency_ps", "capture_latency_ps", "crpr_ps", "skew_ps")


def read_paths(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().lstrip("# ").rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"group_skew: {path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"group_skew: {path}:{number}: can't read: {line.rstrip()}")
            row = dict(zip(COLUMNS, fields))
            try:
                for key in FIGURES:
                    row[key] = float(row[key])
            except ValueError:
                sys.exit(f"group_skew: {path}:{number}: can't read a figure: {line.rstrip()}")
            rows.append(row)
    return rows


def read_counts(path):
    counts = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[1].isdigit():
                sys.exit(f"group_skew: {path}:{number}: can't read: {line.rstrip()}")
            counts[fields[0]] = int(fields[1])
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--failing", required=True, help="worst path of each failing group")
    parser.add_argument("--counts", required=True, help="failing endpoints of each group")
    parser.add_argument("--worst", required=True, help="the worst setup paths")
    args = parser.parse_args()

    failing = read_paths(args.failing)
    counts = read_counts(args.counts)
    worst = read_paths(args.worst)
    if not worst:
        sys.exit(f"group_skew: no path in {args.worst}")
    if sorted(row["group"] for row in failing) != sorted(counts):
        sys.exit("group_skew: the groups of the paths and of the counts differ")

    print(f"failing endpoints {sum(counts.values())}, groups {len(counts)}")
    print("\ngroup | failing | worst ps | start of the worst path | launch ps | capture ps | CRPR ps | skew ps")
    for row in sorted(failing, key=lambda entry: entry["slack_ps"]):
        print(f"{row['group']} | {counts[row['group']]} | {row['slack_ps']:.1f} | {row['startpoint']} | "
              f"{row['launch_latency_ps']:.1f} | {row['capture_latency_ps']:.1f} | {row['crpr_ps']:.1f} | "
              f"{row['skew_ps']:.1f}")

    # a port path's launch figure is the mean clock arrival that its budget counts from
    registers = [row for row in worst if "/" in row["startpoint"]]
    print(f"\nworst {len(worst)} setup paths: slack {worst[0]['slack_ps']:.1f} to {worst[-1]['slack_ps']:.1f} ps, "
          f"{len(registers)} of them from registers")
    for key, title in (("launch_latency_ps", "launch latency"), ("capture_latency_ps", "capture latency"),
                       ("skew_ps", "derated skew")):
        values = [row[key] for row in registers]
        if values:
            print(f"{title}: {min(values):.1f} to {max(values):.1f} ps, median {statistics.median(values):.1f} ps")


if __name__ == "__main__":
    main()
