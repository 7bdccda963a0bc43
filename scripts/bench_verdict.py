#!/usr/bin/env python3
"""Verdict of one or more bench runs from their logs and exit status files."""

import argparse
import sys

DETAIL_LIMIT = 40


def judge(label, log_path, tag, keys):
    """(passed, text) for one run."""
    try:
        status_text = open(log_path + ".status").read().strip()
        lines = open(log_path, errors="replace").read().splitlines()
    except OSError as error:
        return False, f"{label}: {error}"
    if not status_text.isdigit():
        return False, f"{label}: unreadable status '{status_text}'"
    status = int(status_text)

    # The bench's summary line holds key=value pairs after its tag.
    figures = None
    passed_line = False
    details = []
    for line in lines:
        if line == f"{tag} PASS":
            passed_line = True
        elif line.startswith(tag + " ") and all("=" in field for field in line.split()[1:]):
            figures = dict(field.split("=", 1) for field in line.split()[1:])
        elif line.startswith(tag + " "):
            details.append(line)
    for line in details[:DETAIL_LIMIT]:
        print(f"{label}: {line}")
    if status == 124:
        return False, f"{label}: timed out"
    if figures is None:
        return False, f"{label}: no {tag} summary line (exit {status})"
    missing = [key for key in keys if key not in figures]
    if missing:
        return False, f"{label}: the summary line lacks {missing}"
    text = f"{label} " + " ".join(f"{key} {figures[key]}" for key in keys)
    if status != 0 or not passed_line:
        return False, f"{text} (exit {status})"
    return True, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tag", required=True, help="word that starts the bench's result lines")
    parser.add_argument("--figure", action="append", required=True, help="key of the summary line to print")
    parser.add_argument("runs", nargs="+", metavar="LABEL=LOG")
    args = parser.parse_args()

    results = []
    for run in args.runs:
        label, _, log_path = run.partition("=")
        if not log_path:
            sys.exit(f"bench_verdict: '{run}' is not LABEL=LOG")
        results.append(judge(label, log_path, args.tag, args.figure))
        print(("pass " if results[-1][0] else "fail ") + results[-1][1])
    verdict = "PASS" if all(passed for passed, _ in results) else "FAIL"
    print(f"{verdict} " + ", ".join(text for _, text in results))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
