#!/usr/bin/env python3
"""Bump feed points of the top"""

import argparse
import re
import sys
from pathlib import Path

# Bumps stand on a lattice of rows 25 um apart and columns a quarter of the lane pitch apart, with one column
# over the gather partition's centre line. The rails alternate along each row and each column, so that no two
# bumps stand closer than 25 um. A bump's 16 um pad feeds every M9 strap of its rail under it at five points.
ROW_PITCH = 25.0
LANE_CELL = "slu_lane"
ANCHOR_CELL = "slu_gather"
RAILS = ("VDD", "VSS")
PAD = 16.0
POINTS = 5
LAYER = "M9"


def read_layout(def_path):
    """The M9 stripes of each supply net, the die's size and the placed blocks."""
    found = {}
    blocks = {}
    net = None
    units = None
    size = None
    section = None
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                size = ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
            elif re.match(r"(COMPONENTS|SPECIALNETS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                placed = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if placed:
                    blocks.setdefault(placed.group(2), []).append((int(placed.group(3)) / units, int(placed.group(4)) / units))
            elif section == "SPECIALNETS":
                named = re.match(r"\s*- (\S+)", line)
                if named:
                    net = named.group(1)
                stripe = re.search(rf"\b{LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if stripe and net:
                    strap_width, x0, y0, x1, y1 = (int(value) for value in stripe.groups())
                    if x0 != x1:
                        raise ValueError(f"{def_path}: {LAYER} stripe of {net} is not vertical: {line.strip()}")
                    found.setdefault(net, []).append((x0 / units, strap_width / units, y0 / units, y1 / units))
    if units is None or size is None:
        raise ValueError(f"{def_path}: no units or die area")
    return found, size, blocks


def cell_width(lef_path, cell):
    """The width of a cell in its LEF."""
    text = Path(lef_path).read_text()
    found = re.search(rf"^MACRO {cell}\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M)
    if not found:
        raise ValueError(f"{lef_path}: no size of {cell}")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="the top's routed DEF")
    parser.add_argument("output", help="the TOML file to write")
    parser.add_argument("--lef", help=f"the LEF of {ANCHOR_CELL} (default: its abstract beside the top's build)")
    arguments = parser.parse_args()
    lef = arguments.lef or Path(arguments.def_path).resolve().parents[2] / ANCHOR_CELL / "abstract" / f"{ANCHOR_CELL}.lef"

    # Read the straps and the gather partition's centre line
    try:
        found, (width, height), blocks = read_layout(arguments.def_path)
        if len(blocks.get(ANCHOR_CELL, [])) != 1:
            raise ValueError(f"{arguments.def_path}: expected one {ANCHOR_CELL}, found {len(blocks.get(ANCHOR_CELL, []))}")
        anchor = blocks[ANCHOR_CELL][0][0] + cell_width(lef, ANCHOR_CELL) / 2
        lanes = sorted(x for x, _ in blocks.get(LANE_CELL, []))
        if len(lanes) < 2:
            raise ValueError(f"{arguments.def_path}: fewer than two {LANE_CELL}")
        column_pitch = (lanes[-1] - lanes[0]) / (len(lanes) - 1) / 4
    except (OSError, ValueError) as error:
        print(f"bump_sources: FAIL {error}")
        return 1
    missing = [rail for rail in RAILS if not found.get(rail)]
    if missing:
        print(f"bump_sources: FAIL no {LAYER} stripes on {', '.join(missing)} in {arguments.def_path}")
        return 1

    # Start the rows half a pitch above the die's edge, and the columns at the anchor
    first_y = ROW_PITCH / 2
    rows = int((height - PAD / 2 - first_y) // ROW_PITCH) + 1
    first_column = -int((anchor - PAD / 2) // column_pitch)
    columns = [column for column in range(first_column, first_column + int(width // column_pitch) + 2)
               if PAD / 2 <= anchor + column * column_pitch <= width - PAD / 2]
    print(f"bump_sources: {rows} rows from y {first_y:.3f}, {len(columns)} columns around x {anchor:.3f}")

    # Feed every strap of the bump's rail under its pad
    points = {rail: [] for rail in RAILS}
    bumps = {rail: 0 for rail in RAILS}
    for column in columns:
        x = anchor + column * column_pitch
        for row in range(rows):
            y = first_y + row * ROW_PITCH
            rail = RAILS[(column + row) % 2]
            under = [strap for strap in found[rail] if abs(strap[0] - x) + strap[1] / 2 <= PAD / 2]
            if not under:
                print(f"bump_sources: FAIL no {rail} strap under the bump at ({x:.3f}, {y:.3f})")
                return 1
            bumps[rail] += 1
            for strap_x, _, bottom, top in under:
                for step in range(POINTS):
                    point_y = y - PAD / 2 + step * PAD / (POINTS - 1)
                    if bottom <= point_y <= top:
                        points[rail].append(f'["{LAYER}", {strap_x:.3f}, {point_y:.3f}]')

    lines = ["# Bump feed points of the top, rows 25 um apart, rails alternating along rows and columns",
             f"# Generated by scripts/bump_sources.py from {arguments.def_path}; do not edit.",
             "", "[power]"]
    for rail in RAILS:
        print(f"bump_sources: {rail} {bumps[rail]} bumps, {len(points[rail])} feed points")
        lines.append(f"sources.{rail} = [")
        lines.extend(f"  {point}," for point in points[rail])
        lines.append("]")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"bump_sources: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
