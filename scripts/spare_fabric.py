#!/usr/bin/env python3
"""Plan the spare-cell fabric on the floorplan and write its placement table.

Reads the floorplan DEF (rows, taps, macros, soft blockages) and the cell LEF,
and writes floorplan/spare_cells.csv, which the layout flow places and the
fabric check compares with the routed design.
"""

import argparse
import csv
import gzip
import math
import re
import sys

SITE = 460          # dbu, 0.46 um
ROW_HEIGHT = 2720   # dbu
DBU = 1000

# CLUSTER
# Two rows. The tie cell keeps one free site on each side (npc.2 beside some
# cells); its low output ties every input of the cluster.
LOWER_ROW = [
    ("sdfrtp", "sky130_fd_sc_hd__sdfrtp_1"),
    ("mux2", "sky130_fd_sc_hd__mux2_2"),
    ("xor2", "sky130_fd_sc_hd__xor2_2"),
    ("buf", "sky130_fd_sc_hd__buf_4"),
    ("inv", "sky130_fd_sc_hd__inv_2"),
]
UPPER_ROW = [
    ("sdfxtp", "sky130_fd_sc_hd__sdfxtp_1"),
    ("delay", "sky130_fd_sc_hd__dlygate4sd3_1"),
    ("a21oi", "sky130_fd_sc_hd__a21oi_2"),
    ("o21ai", "sky130_fd_sc_hd__o21ai_2"),
    ("nand2", "sky130_fd_sc_hd__nand2_2"),
    ("nor2", "sky130_fd_sc_hd__nor2_2"),
    ("tie", "sky130_fd_sc_hd__conb_1"),
]
TIE = "sky130_fd_sc_hd__conb_1"

# GRID
# Lines of cluster sites, in um: (band, y, x pitch, first x, last x). Alternate
# lines are staggered by half a pitch. The correlator and the engine fill the
# middle band between x = 950 and 2650 um and get a dense grid; the rest of the
# standard-cell area, the pin band and the gaps of both macro rows included,
# gets a sparse one.
CORE_LEFT = 10.12
CORE_RIGHT = 3540.16
DENSE_LEFT = 950.0
DENSE_RIGHT = 2650.0
LINES = (
    [("pin", y, 240.0, first, CORE_RIGHT) for y, first in ((70.0, 130.0), (190.0, 250.0))]
    + [("row1", y, 240.0, first, CORE_RIGHT) for y, first in ((350.0, 130.0), (550.0, 250.0))]
    + [("middle", y, 240.0, first, DENSE_LEFT) for y, first in ((790.0, 130.0), (1030.0, 250.0), (1270.0, 130.0))]
    + [("middle", y, 240.0, DENSE_RIGHT + first, CORE_RIGHT) for y, first in ((790.0, 120.0), (1030.0, 240.0), (1270.0, 120.0))]
    + [("dense", 730.0 + 120.0 * k, 100.0, DENSE_LEFT + (50.0 if k % 2 else 0.0), DENSE_RIGHT) for k in range(6)]
    + [("row2", y, 240.0, first, CORE_RIGHT) for y, first in ((1500.0, 130.0), (1700.0, 250.0))]
)
SEARCH = 20.0       # um a cluster may slide right to find room


def read_sizes(lef_paths):
    """Width and height in dbu of every MACRO with a SIZE in the LEF files."""
    sizes = {}
    for lef_path in lef_paths:
        current = None
        with open(lef_path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    current = match.group(1)
                    continue
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and current:
                    sizes[current] = (round(float(match.group(1)) * DBU), round(float(match.group(2)) * DBU))
    return sizes


def read_widths(lef_path, masters):
    sizes = read_sizes([lef_path])
    missing = set(masters) - set(sizes)
    if missing:
        sys.exit(f"no SIZE for {sorted(missing)} in {lef_path}")
    return {master: sizes[master][0] for master in masters}


def read_floorplan(def_path, macro_sizes):
    opener = gzip.open if def_path.endswith(".gz") else open
    rows = []
    fixed = []
    macros = []
    blockages = []
    section = None
    with opener(def_path, "rt") as text:
        for line in text:
            if line.startswith("ROW "):
                fields = line.split()
                rows.append((int(fields[3]), int(fields[4]), fields[5], int(fields[7])))
            elif line.startswith(("COMPONENTS", "BLOCKAGES")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    if master in macro_sizes:
                        macros.append((name, int(x), int(y), master, orient))
                    else:
                        fixed.append((master, int(x), int(y)))
            elif section == "BLOCKAGES":
                match = re.match(r"\s*- PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if match:
                    blockages.append(tuple(int(v) for v in match.groups()))
    return rows, fixed, macros, blockages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="floorplan DEF with taps")
    parser.add_argument("--lef", required=True, help="merged cell LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = {master for _, master in LOWER_ROW + UPPER_ROW} | {"sky130_fd_sc_hd__tapvpwrvgnd_1"}
    widths = read_widths(args.lef, masters)
    rows, fixed, _, blockages = read_floorplan(args.def_path, set())

    # OCCUPANCY
    # Site intervals taken by taps (and anything else fixed) in each row piece.
    pieces = {}
    for x0, y, orient, count in rows:
        pieces.setdefault(y, []).append((x0, x0 + count * SITE, orient))
    taken = {}
    for master, x, y in fixed:
        width = widths.get(master)
        if width is None:
            continue
        taken.setdefault(y, []).append((x, x + width))

    def free(y, x, width, channel=False):
        piece = next((p for p in pieces.get(y, []) if p[0] <= x and x + width <= p[1]), None)
        if piece is None:
            return None
        if any(a < x + width and x < b for a, b in taken.get(y, [])):
            return None
        if not channel and any(bx0 < x + width and x < bx1 and by0 < y + ROW_HEIGHT and y < by1
                               for bx0, by0, bx1, by1 in blockages):
            return None
        return piece[2]

    def pack(y, start, cells, channel=False):
        """Place cells left to right from start, skipping taken sites."""
        placed = []
        x = start
        limit = start + round(60 * DBU)
        for kind, master in cells:
            pad = SITE if master == TIE else 0
            width = widths[master]
            while x < limit:
                orient = free(y, x - pad, width + 2 * pad, channel)
                if orient:
                    placed.append((kind, master, x, y, orient))
                    taken.setdefault(y, []).append((x - pad, x + width + pad))
                    x += width + pad
                    break
                x += SITE
            else:
                return None
        return placed

    row_ys = sorted(pieces)
    clusters = []
    for band, y_um, pitch, first, last in LINES:
        x_um = first
        while x_um < min(last, CORE_RIGHT - 30.0):
            y = round((y_um - 10.88) * DBU / ROW_HEIGHT) * ROW_HEIGHT + 10880
            start = round((x_um - CORE_LEFT) * DBU / SITE) * SITE + round(CORE_LEFT * DBU)
            placed = None
            for slide in range(0, round(SEARCH * DBU), 10 * SITE):
                if y not in row_ys or y + ROW_HEIGHT not in row_ys:
                    break
                saved = {key: list(value) for key, value in taken.items()}
                lower = pack(y, start + slide, LOWER_ROW)
                upper = pack(y + ROW_HEIGHT, start + slide, UPPER_ROW) if lower else None
                if lower and upper:
                    placed = lower + upper
                    break
                taken.clear()
                taken.update(saved)
            if placed:
                clusters.append((band, x_um, y_um, placed))
            x_um += pitch

    # CHANNELS
    # One cluster halfway up each channel between two macros, for the
    # buffers and ties that legalization puts there.
    for bx0, by0, bx1, by1 in blockages:
        y = round(((by0 + by1) / 2 - 10880) / ROW_HEIGHT) * ROW_HEIGHT + 10880
        start = min((p[0] for p in pieces.get(y, []) if bx0 <= p[0] < bx1), default=bx0)
        saved = {key: list(value) for key, value in taken.items()}
        lower = pack(y, start, LOWER_ROW, True)
        upper = pack(y + ROW_HEIGHT, start, UPPER_ROW, True) if lower else None
        if lower and upper:
            clusters.append(("channel", 0.0, 0.0, lower + upper))
        else:
            taken.clear()
            taken.update(saved)
            sys.exit(f"no room for a cluster in the channel at x {bx0 / DBU:.2f} um")

    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        out.write("# Generated by scripts/spare_fabric.py from the base floorplan; do not edit.\n")
        writer.writerow(["cluster", "band", "name", "master", "x_um", "y_um", "orient"])
        for index, (band, _, _, placed) in enumerate(clusters):
            for kind, master, x, y, orient in placed:
                writer.writerow([index, band, f"spare_{index:03d}_{kind}", master,
                                 f"{x / DBU:.2f}", f"{y / DBU:.2f}", orient])

    counts = {}
    for band, _, _, placed in clusters:
        counts[band] = counts.get(band, 0) + 1
    print(f"{len(clusters)} clusters, {sum(len(c[3]) for c in clusters)} cells, by band {counts}")


if __name__ == "__main__":
    main()
