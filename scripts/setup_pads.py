#!/usr/bin/env python3
"""Hold buffers on the worst setup paths of a routed layout, and the hold path that each serves.

Reads the SS report of the worst setup paths (one path per endpoint) and the
FF report of the hold path through each hold buffer found on them, both from
scripts/setup_pads.tcl. With --list it writes the hold buffers of the setup
report, one a line, for the FF session.
"""

import argparse
import re
import sys

PAD = re.compile(r"^hold(_branch)?\d+$")


def read_paths(path):
    with open(path) as stream:
        text = stream.read()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint:"):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.?\d*)\s+slack", block, re.M)
        if not (start and end and slack):
            sys.exit(f"setup_pads: a path of {path} has no start, end or slack")
        pads = []
        for pin in re.findall(r"\s(\S+)/[A-Z][A-Z0-9]*\s+\(", block):
            if PAD.match(pin) and pin not in pads:
                pads.append(pin)
        paths.append({"start": start.group(1), "end": end.group(1), "slack": float(slack.group(1)), "pads": pads})
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="the SS report")
    parser.add_argument("--hold", help="the FF report through the pads, functional mode")
    parser.add_argument("--hold-shift", help="the same in shift")
    parser.add_argument("--list", help="write the pads of the setup report here")
    args = parser.parse_args()

    paths = read_paths(args.setup)
    if not paths:
        sys.exit(f"setup_pads: no path in {args.setup}")
    if args.list:
        with open(args.list, "w") as out:
            for pad in sorted({pad for path in paths for pad in path["pads"]}):
                out.write(pad + "\n")
        return 0

    def served_by(report):
        served = {}
        if report:
            with open(report) as stream:
                text = stream.read()
            for section in re.split(r"^== pad ", text, flags=re.M)[1:]:
                served[section.split()[0]] = read_paths_text(section)
        return served

    functional = served_by(args.hold)
    shift = served_by(args.hold_shift)
    paths.sort(key=lambda path: path["slack"])
    print("rank | setup slack ps | start | end | hold pads | hold path through each pad at FF "
          "(functional end and slack; shift slack)")
    for rank, path in enumerate(paths, 1):
        notes = []
        for pad in path["pads"]:
            func = functional.get(pad)
            scan = shift.get(pad)
            text = f"{pad}: " + (f"{func['end']} {func['slack']:+.1f}" if func else "no functional hold path")
            text += "; shift " + (f"{scan['slack']:+.1f}" if scan else "none")
            notes.append(text)
        print(f"{rank} | {path['slack']:.1f} | {path['start']} | {path['end']} | {len(path['pads'])} | "
              + ("; ".join(notes) if notes else "none"))
    return 0


def read_paths_text(text):
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    slack = re.search(r"^\s*(-?\d+\.?\d*)\s+slack", text, re.M)
    if not (start and end and slack):
        return None
    return {"start": start.group(1), "end": end.group(1), "slack": float(slack.group(1))}


if __name__ == "__main__":
    sys.exit(main())
