#!/usr/bin/env python3
"""Writes the table of the spares that a metal-only change used: function, the point each serves and its distance."""

from __future__ import annotations

import argparse
import math
import sys

from layout_def import LayoutError, read_def, read_lef
from spare_rules import REACH_UM, function, is_spare_name

# Clock, scan enable and resets span the die, and the chain's own nets join neighbours only.
SKIPPED_PINS = {"CLK", "SE", "SI"}
WIDE_NET = 12


def read_uses(path) -> list[tuple[str, str]]:
    uses = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                raise LayoutError(f"{path}: expected an instance and a function: {line.strip()}")
            uses.append((words[0], words[1]))
    if not uses:
        raise LayoutError(f"{path} lists no spare")
    return uses


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", required=True, help="spares used, one a line with the function each serves")
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    try:
        layout = read_def(args.def_path, read_lef(args.lef))
        uses = read_uses(args.used)
    except (OSError, LayoutError) as error:
        print(f"used_spares FAIL: {error}")
        return 1

    # The point that a used spare serves is the middle of the released, non-spare cells on
    # its nets, or of the other used spares where it joins nothing else.
    used_names = {name for name, _ in uses}
    rows = []
    faults = []
    for name, role in uses:
        cell = layout.cells.get(name)
        if cell is None or not is_spare_name(name):
            faults.append(f"{name} is no spare cell of the DEF")
            continue
        released, spares = [], []
        for pin, net in cell.pins.items():
            members = layout.nets.get(net, [])
            if pin in SKIPPED_PINS or len(members) > WIDE_NET:
                continue
            for inst, _ in members:
                if inst == name or inst not in layout.cells:
                    continue
                if not is_spare_name(inst):
                    released.append(layout.cells[inst].centre)
                elif inst in used_names:
                    spares.append(layout.cells[inst].centre)
        points = released or spares
        if not points:
            faults.append(f"{name} joins no cell")
            continue
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        distance = math.dist(cell.centre, (x, y))
        if distance > REACH_UM:
            faults.append(f"{name} lies {distance:.1f} um from the point it serves, beyond {REACH_UM:g} um")
        outputs = layout.masters[cell.master].outputs
        drives = ", ".join(sorted(net for pin, net in cell.pins.items() if pin in outputs)) or "none"
        rows.append((name, function(cell.master), role, drives, f"({x:.1f}, {y:.1f})", f"{distance:.1f} um"))

    header = ("Spare", "Cell", "Used as", "Drives", "Point served", "Distance")
    cells = [[f"``{row[0]}``", *row[1:]] for row in rows]
    widths = [max(len(header[index]), *(len(row[index]) for row in cells)) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Written by scripts/used_spares.py from {args.def_path}; do not edit.", "", rule,
             "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells]
    lines.append(rule)
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for fault in faults:
        print(f"fault {fault}")
    worst = max((float(row[5].split()[0]) for row in rows), default=0.0)
    verdict = "FAIL" if faults else "PASS"
    print(f"used_spares {verdict}: {len(rows)} of {len(uses)} spares placed in the table, worst distance {worst:.1f} um "
          f"(reach {REACH_UM:g} um), {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
