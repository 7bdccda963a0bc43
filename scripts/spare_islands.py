#!/usr/bin/env python3
"""Island places and mixes of the spare cells, written as a Tcl plan for flow/spare.tcl."""

import argparse
import json
import re
import sys

import numpy

from layout_def import read_components, read_die, read_lef_sizes

# Mix of one island, by kind: a register bit with its write enable and reset
# (one scan flop and the gates around it), a decode or read-select term, a
# changed constant (the tie cells) and a long net across a macro column (the
# strong buffers).
ISLAND_MIX = [
    ("flop", "SDFHx1_ASAP7_75t_R", 1),
    ("nand2", "NAND2x1_ASAP7_75t_R", 3),
    ("nor2", "NOR2x1_ASAP7_75t_R", 3),
    ("aoi21", "AOI21x1_ASAP7_75t_R", 2),
    ("oai21", "OAI21x1_ASAP7_75t_R", 2),
    ("aoi22", "AOI22x1_ASAP7_75t_R", 2),
    ("oai22", "OAI22x1_ASAP7_75t_R", 2),
    ("inv", "INVx2_ASAP7_75t_R", 3),
    ("buf", "BUFx2_ASAP7_75t_R", 1),
    ("bufstrong", "BUFx6f_ASAP7_75t_R", 2),
]

# The island beside the control registers holds one register fix: two flops
# and about 25 gates.
REGISTER_MIX = [
    ("flop", "SDFHx1_ASAP7_75t_R", 2),
    ("nand2", "NAND2x1_ASAP7_75t_R", 5),
    ("nor2", "NOR2x1_ASAP7_75t_R", 5),
    ("aoi21", "AOI21x1_ASAP7_75t_R", 3),
    ("oai21", "OAI21x1_ASAP7_75t_R", 3),
    ("aoi22", "AOI22x1_ASAP7_75t_R", 2),
    ("oai22", "OAI22x1_ASAP7_75t_R", 2),
    ("inv", "INVx2_ASAP7_75t_R", 4),
    ("buf", "BUFx2_ASAP7_75t_R", 1),
    ("bufstrong", "BUFx6f_ASAP7_75t_R", 2),
]

TIE_LOW = "TIELOx1_ASAP7_75t_L"
TIE_HIGH = "TIEHIx1_ASAP7_75t_L"

# Every tie cell drives at most this many spare inputs.
TIE_LOADS = 20

REGISTER_PATTERNS = ("u_control_regs.gate_enable", "u_status.sticky_error")


def is_standard_cell(master):
    return not (master.startswith(("FILLER", "DECAP", "TAPCELL")) or master.startswith("fakeram"))


def diamond(radius_bins):
    size = 2 * radius_bins + 1
    offsets = numpy.abs(numpy.arange(size) - radius_bins)
    return (offsets[:, None] + offsets[None, :] <= radius_bins).astype(float)


def convolve(grid, kernel):
    """Sum of grid under the kernel centred on each bin, by FFT."""
    rows = grid.shape[0] + kernel.shape[0]
    cols = grid.shape[1] + kernel.shape[1]
    fourier = numpy.fft.rfft2(grid, (rows, cols)) * numpy.fft.rfft2(kernel, (rows, cols))
    full = numpy.fft.irfft2(fourier, (rows, cols))
    half = kernel.shape[0] // 2
    return numpy.rint(full[half:half + grid.shape[0], half:half + grid.shape[1]])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--radius", type=float, default=18.0,
                        help="planned reach of an island centre in um, Manhattan")
    parser.add_argument("--cover", type=float, default=22.0,
                        help="reach in um within which a cell counts as covered")
    parser.add_argument("--bin", type=float, default=1.0, help="grid bin in um")
    parser.add_argument("--outside-macros", action="store_true",
                        help="leave out cells whose centres lie on a macro, as in a global placement, which "
                             "legalization moves to the macro's edge")
    parser.add_argument("--port-pins", action="store_true",
                        help="count each placed signal pin as a cell, for the port buffers that placement puts "
                             "beside them later")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    dbu, die = read_die(args.def_file)
    cells = []
    anchors = []
    components = list(read_components(args.def_file))
    macros = []
    for name, master, x, y in components:
        if master.startswith("fakeram"):
            width, height = sizes[master]
            macros.append((x / dbu, y / dbu, x / dbu + width, y / dbu + height))
    on_macros = 0
    for name, master, x, y in components:
        if not is_standard_cell(master):
            continue
        width, height = sizes[master]
        centre = (x / dbu + width / 2, y / dbu + height / 2)
        if args.outside_macros and any(m[0] < centre[0] < m[2] and m[1] < centre[1] < m[3] for m in macros):
            on_macros += 1
            continue
        cells.append(centre)
        if name.replace("\\", "").startswith(REGISTER_PATTERNS):
            anchors.append((name, centre))
    if not anchors:
        sys.exit("spare_islands: no GATE_ENABLE or STATUS flop in the layout")
    port_pins = 0
    if args.port_pins:
        with open(args.def_file) as stream:
            text = stream.read()
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
        if not section:
            sys.exit(f"spare_islands: no PINS in {args.def_file}")
        for entry in section.group(1).split(";"):
            if "+ USE SIGNAL" not in entry and "+ USE CLOCK" not in entry:
                continue
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if not place:
                sys.exit(f"spare_islands: pin {entry.split()[1]} of {args.def_file} is not placed")
            x = min(max(int(place.group(1)) / dbu, 0.5), die[2] / dbu - 0.5)
            y = min(max(int(place.group(2)) / dbu, 0.5), die[3] / dbu - 0.5)
            cells.append((x, y))
            port_pins += 1
        print(f"spare_islands: {port_pins} port pins counted as cells")

    # Cells per bin, and the greedy cover of the bins that hold cells
    bins_x = int(die[2] / dbu / args.bin) + 1
    bins_y = int(die[3] / dbu / args.bin) + 1
    counts = numpy.zeros((bins_y, bins_x))
    for x, y in cells:
        counts[int(y / args.bin), int(x / args.bin)] += 1
    kernel = diamond(int(args.radius / args.bin))

    islands = []
    register_x = sum(c[0] for _, c in anchors) / len(anchors)
    register_y = sum(c[1] for _, c in anchors) / len(anchors)
    islands.append({"name": "r0", "x": round(register_x, 3), "y": round(register_y, 3), "mix": REGISTER_MIX})

    def cover(island):
        row = int(island["y"] / args.bin)
        col = int(island["x"] / args.bin)
        reach = int(args.cover / args.bin)
        for dy in range(-reach, reach + 1):
            for dx in range(-reach, reach + 1):
                if abs(dx) + abs(dy) <= reach and 0 <= row + dy < bins_y and 0 <= col + dx < bins_x:
                    counts[row + dy, col + dx] = 0

    cover(islands[0])
    occupied = counts > 0
    while counts.sum() > 0:
        gain = convolve(counts, kernel)
        gain[~occupied] = -1
        row, col = numpy.unravel_index(int(numpy.argmax(gain)), gain.shape)
        island = {"name": f"i{len(islands):02d}", "x": round((col + 0.5) * args.bin, 3),
                  "y": round((row + 0.5) * args.bin, 3), "mix": ISLAND_MIX}
        islands.append(island)
        cover(island)

    # Tie cells: enough low ties for every input, and one high tie
    plan = []
    spares = 0
    for island in islands:
        inputs = 0
        cells_of_island = []
        for kind, master, count in island["mix"]:
            for index in range(count):
                cells_of_island.append([f"spare_{island['name']}_{kind}_{index}", master])
            spares += count
        plan.append({**island, "cells": cells_of_island})
    with open(args.json, "w") as out:
        json.dump({"standard_cells": len(cells), "left_out_on_macros": on_macros, "radius_um": args.radius, "islands": plan,
                   "anchors": [name for name, _ in anchors], "tie_loads": TIE_LOADS,
                   "tie_low": TIE_LOW, "tie_high": TIE_HIGH}, out, indent=1)
    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/spare_islands.py; not edited by hand\n")
        out.write(f"set spare_tie_low {TIE_LOW}\nset spare_tie_high {TIE_HIGH}\nset spare_tie_loads {TIE_LOADS}\n")
        out.write("set spare_islands {\n")
        for island in plan:
            cells_text = " ".join("{%s %s}" % (name, master) for name, master in island["cells"])
            out.write(f"  {{{island['name']} {island['x']} {island['y']} {{{cells_text}}}}}\n")
        out.write("}\n")
    if args.outside_macros:
        print(f"spare_islands: {on_macros} cells on macros left out")
    print(f"spare_islands: {len(islands)} islands, {spares} spare cells besides ties, "
          f"{len(cells)} standard cells ({100.0 * spares / len(cells):.2f}%)")


if __name__ == "__main__":
    main()
