#!/usr/bin/env python3
"""Streams the final DEF to GDS and puts the cells' own layouts in."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--allow-empty", default="fakeram.*",
                        help="cells that may stand as their LEF abstract, for want of a GDS")
    args = parser.parse_args()

    platform = args.platform
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options

    # The technology names its LEF relative to the DEF's folder. The list is
    # given here in full with absolute paths, so that no via is lost when
    # the DEF lies elsewhere.
    lef_dir = os.path.join(platform, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(lef_dir, "fakeram7_64x256.lef")]
    for path in lefs:
        if not os.path.exists(path):
            sys.exit(f"merge_gds: no LEF {path}")
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    macros = lef_macros(lefs)

    # cell layouts from the platform
    libraries = []
    sources = {}
    for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        for cell in library.each_cell():
            sources.setdefault(cell.name, cell)

    allowed = re.compile(args.allow_empty)
    replaced = 0
    abstract = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        source = sources.get(cell.name)
        if source is None:
            (abstract if allowed.fullmatch(cell.name) else missing).append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1

    print(f"merge_gds: {replaced} cells from the platform's GDS")
    for name in abstract:
        print(f"merge_gds: {name} has no GDS and stands as its LEF abstract")
    if missing:
        sys.exit("merge_gds: no GDS for " + ", ".join(sorted(missing)))

    layout.write(args.output)
    print(f"merge_gds: wrote {args.output}")


if __name__ == "__main__":
    main()
