#!/usr/bin/env python3
"""Takes every spare of one control-only kind into use in a copy of a DEF, as a change would,
and lists them with the used spares, so that no control register keeps that kind in reach."""

from __future__ import annotations

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))

from layout_def import LayoutError, read_def, read_lef  # noqa: E402
from spare_reach import CLUSTER_CELL, check_clusters  # noqa: E402
from spare_rules import MIX_FUNCTIONS, PREFIX, function, read_used  # noqa: E402

WIDE_NET = 12


def escape(name: str) -> str:
    return name.replace("[", "\\[").replace("]", "\\]")


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("used", metavar="USED")
    parser.add_argument("damaged", metavar="DAMAGED_DEF")
    parser.add_argument("listed", metavar="DAMAGED_USED")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    names = read_used(args.used)
    layout = read_def(args.def_path, read_lef(args.lef))
    clusters, spares, _ = check_clusters(layout, names)

    # the control-only kind with the most spares left
    control_only = set(MIX_FUNCTIONS["control"]) - set(MIX_FUNCTIONS["datapath"])
    left = Counter(function(layout.cells[name].master) for name in spares
                   if clusters[CLUSTER_CELL.match(name).group(1)].kind == "control"
                   and function(layout.cells[name].master) in control_only)
    if not left:
        raise LayoutError("no control-only spare left to take into use")
    kind = sorted(left.items(), key=lambda item: (-item[1], item[0]))[0][0]
    taken = sorted(name for name in spares if function(layout.cells[name].master) == kind)
    if len(taken) < 2:
        raise LayoutError(f"one {kind} left, too few for a ring")

    # Each taken cell's first input comes from the one before it, in a ring, and its other
    # inputs from the output of the nearest logic gate.
    removed: dict[str, set[tuple[str, str]]] = {}
    added: dict[str, list[tuple[str, str]]] = {}
    new_nets = {}
    gates = [cell for cell in layout.cells.values() if not cell.name.startswith(PREFIX) and cell.pins.get("Y")
             and 2 <= len(layout.nets[cell.pins["Y"]]) <= WIDE_NET]
    for position, name in enumerate(taken):
        cell = layout.cells[name]
        master = layout.masters[cell.master]
        inputs = sorted(master.inputs - {"VDD", "VSS"})
        live = min(gates, key=lambda gate: (abs(gate.centre[0] - cell.centre[0]) + abs(gate.centre[1] - cell.centre[1]),
                                            gate.name)).pins["Y"]
        for index, pin in enumerate(inputs):
            removed.setdefault(cell.pins[pin], set()).add((name, pin))
            if index:
                added.setdefault(live, []).append((name, pin))
        following = taken[(position + 1) % len(taken)]
        new_nets[f"eco_{name}_y"] = [(name, "Y"), (following, "A")]

    # text edits of the NETS section, with its count kept true
    output = []
    section = False
    statement = []
    for line in Path(args.def_path).read_text().splitlines(keepends=True):
        if line.startswith("NETS "):
            section = True
            output.append(f"NETS {int(line.split()[1]) + len(new_nets)} ;\n")
            continue
        if line.startswith("END NETS"):
            section = False
            output += [f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL ;\n"
                       for net, pins in new_nets.items()]
        if not section:
            output.append(line)
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        body = "".join(statement)
        statement = []
        raw = body.split()[1]
        net = raw.replace("\\", "")
        if net in removed or net in added:
            head, plus, tail = body.partition("+")
            if not plus:
                head, tail = body.rstrip().rstrip(";"), ";\n"
            pins = [f"( {inst} {pin} )" for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    if (inst.replace("\\", ""), pin) not in removed.get(net, set())]
            pins += [f"( {escape(inst)} {pin} )" for inst, pin in added.get(net, [])]
            body = f"    - {raw} " + "\n      ".join(" ".join(pins[start:start + 8]) for start in range(0, len(pins), 8)) \
                + " " + plus + tail
        output.append(body)
    Path(args.damaged).write_text("".join(output))

    expected = [rf"^out of reach control registers by kind: (.*, )?{kind} [0-9]+",
                rf"^out of reach control registers: .*{kind}[ ,].*none left",
                r"^spare_reach FAIL: faults 0, cells out of reach [1-9]"]
    Path(args.listed).write_text(f"# every {kind} of the control clusters taken into use\n"
                                 + "".join(f"# expect: {pattern}\n" for pattern in expected)
                                 + "".join(f"{name}\n" for name in names + taken))
    print(f"damage: {len(taken)} {kind} spares taken into use ({', '.join(taken)})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, LayoutError) as error:
        print(f"damage: {error}", file=sys.stderr)
        sys.exit(1)
