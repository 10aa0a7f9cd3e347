#!/usr/bin/env python3
"""Damaged copies of a used-spare list, each with the fault lines that the checks must print."""

from __future__ import annotations

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))

from layout_def import LayoutError, is_fill_or_tap, is_macro, read_def, read_lef  # noqa: E402
from spare_reach import CLUSTER_CELL, check_clusters  # noqa: E402
from spare_rules import PREFIX, read_used  # noqa: E402


def write(path: Path, title: str, names: list[str], expected: list[str]) -> None:
    lines = [f"# {title}"] + [f"# expect: {pattern}" for pattern in expected] + names
    path.write_text("\n".join(lines) + "\n")


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("used", metavar="USED")
    parser.add_argument("folder", metavar="FOLDER")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    names = read_used(args.used)
    layout = read_def(args.def_path, read_lef(args.lef))
    clusters, spares, stray = check_clusters(layout, names)
    wrong = stray + [fault for cluster in clusters.values() for fault in cluster.faults]
    if wrong:
        raise LayoutError(f"{args.used} does not match {args.def_path}, so no damage is written: {wrong[0]}")
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)

    # a rewired spare left out of the list
    dropped = next(name for name in names if not layout.cells[name].master.startswith("TIE"))
    cluster = CLUSTER_CELL.match(dropped).group(1)
    write(folder / "missing.txt", f"{dropped} left out", [name for name in names if name != dropped],
          [rf"^fault {cluster}: {re.escape(dropped)} [A-Z]", r"^spare_reach FAIL: faults [1-9]"])

    # a spare listed that is still tied, from the same cluster where one is left
    gates = sorted(name for name in spares if not layout.cells[name].master.startswith("TIE"))
    tied = next((name for name in gates if name.startswith(cluster + "_")), gates[0])
    write(folder / "tied.txt", f"{tied} listed, though still tied", names + [tied],
          [rf"^fault {CLUSTER_CELL.match(tied).group(1)}: {re.escape(tied)} is listed as used, but every input is still on the cluster's tie nets$"])

    # names that are no spare cells: a logic cell, and a spare name that the DEF lacks
    logic = min(name for name, cell in layout.cells.items()
                if not name.startswith(PREFIX) and not is_fill_or_tap(cell) and not is_macro(cell))
    absent = f"{cluster}_nor4_9"
    write(folder / "foreign.txt", f"{logic} and {absent} listed", names + [logic, absent],
          [rf"^fault spare: used list names {re.escape(logic)} \(\S+\), which is no spare cell$",
           rf"^fault spare: used list names {absent}, which is no cell of the DEF$"])
    print(f"damage: {dropped} left out, {tied} listed though tied, {logic} and {absent} listed, in {folder}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, LayoutError, StopIteration) as error:
        print(f"damage: {error or 'no cell to damage'}", file=sys.stderr)
        sys.exit(1)
