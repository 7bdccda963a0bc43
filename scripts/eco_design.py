"""Design file of a patched copy of the tree, with its paths from the project's root."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the copy's own design file")
    parser.add_argument("--tree", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        if not os.path.exists(os.path.join(args.tree, path)):
            sys.exit(f"eco_design: {path} is not in {args.tree}")
        return os.path.join(args.tree, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key, [])]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])
    design["flow"]["config"] = moved(design["flow"]["config"])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
