#!/usr/bin/env python3
"""Write the kit's cell models once for each threshold voltage."""

import argparse
import pathlib
import re
import sys

SOURCES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
SUFFIXES = ["R", "L", "SL"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, type=pathlib.Path,
                        help="the platform's verilog/stdcell folder")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # The kit ships RVT models only. LVT and SLVT cells do the same logic, so each
    # module is repeated under their names. The UDPs are guarded by `define and are
    # read once.
    text = []
    modules = 0
    for name in SOURCES:
        path = args.models / name
        if not path.is_file():
            sys.exit(f"cell_models: {path} is missing")
        source = path.read_text()
        found = len(re.findall(r"^\s*module\s+\w+_ASAP7_75t_R\b", source, re.M))
        if found == 0:
            sys.exit(f"cell_models: no cell module in {path}")
        for suffix in SUFFIXES:
            text.append(f"// {name}, {suffix} cells\n")
            text.append(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{suffix}", source))
            modules += found

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(text))
    print(f"cell_models: {modules} modules in {args.output}")


if __name__ == "__main__":
    main()
