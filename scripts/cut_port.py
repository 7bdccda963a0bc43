#!/usr/bin/env python3
"""Copy a netlist with every cell pin on one input port moved to an undriven wire."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--port", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    wire = f"{args.port}_cut"
    text, count = re.subn(rf"(\.\w+\(\s*){re.escape(args.port)}(\s*\))", rf"\g<1>{wire}\g<2>", text)
    if count == 0:
        sys.exit(f"cut_port: no cell pin on {args.port}")
    text, declared = re.subn(rf"(\n\s*input {re.escape(args.port)};)", rf"\1\n  wire {wire};", text, count=1)
    if declared == 0:
        sys.exit(f"cut_port: no input declaration of {args.port}")
    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text(text)
    print(f"cut_port: {count} pins moved from {args.port} to the undriven {wire}")


if __name__ == "__main__":
    main()
