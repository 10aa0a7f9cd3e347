#!/usr/bin/env python3
"""SLVT share of the standard cells of a gate-level netlist."""

from __future__ import annotations

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from netlist import NetlistError, read_netlist

CELL = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")

# Taps, fill and decaps carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--limit", type=float, default=0.35)
    options = parser.parse_args()

    try:
        instances, _ = read_netlist(options.netlist)
    except (OSError, NetlistError) as error:
        print(f"vt_share FAIL: {error}")
        return 1

    flavors = Counter()
    unknown = Counter()
    for master, _ in instances.values():
        match = CELL.search(master)
        if match is None:
            unknown[master] += 1
        elif not PHYSICAL.match(master):
            flavors[match.group(1)] += 1

    # Anything but the kit's cells and the SRAM macro is a netlist that was not understood.
    strangers = sorted(name for name in unknown if not name.startswith("fakeram7_"))
    cells = sum(flavors.values())
    if strangers or cells == 0:
        print(f"vt_share FAIL: {options.netlist}, {cells} kit cells, unknown masters {strangers[:5]}")
        return 1

    share = flavors["SL"] / cells
    figure = (f"{options.netlist}, {flavors['SL']} of {cells} cells SLVT ({100 * share:.1f}%, at most "
              f"{100 * options.limit:g}%), {flavors['L']} LVT, {flavors['R']} RVT")
    verdict = "PASS" if share <= options.limit else "FAIL"
    print(f"vt_share {verdict}: {figure}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
