#!/usr/bin/env python3
"""Faults for the spare-reach check, written into a copy of a DEF with spare clusters."""

from __future__ import annotations

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))

from layout_def import LayoutError, read_def, read_lef  # noqa: E402
from spare_reach import check_clusters  # noqa: E402

# The output stage stands east of this line.
OUTPUT_STAGE_X_UM = 185.0


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", metavar="DEF")
    parser.add_argument("damaged", metavar="DAMAGED_DEF")
    parser.add_argument("expected", metavar="EXPECTED", help="patterns of the fault lines the check must print")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    layout = read_def(args.source, read_lef(args.lef))
    clusters, _, _ = check_clusters(layout)
    datapath = [cluster for cluster in clusters.values() if cluster.kind == "datapath" and cluster.full]
    control = sorted((cluster for cluster in clusters.values() if cluster.kind == "control" and cluster.full),
                     key=lambda cluster: cluster.name)

    # every datapath cluster at the output stage left out
    dropped = [cluster for cluster in datapath if cluster.centroid[0] > OUTPUT_STAGE_X_UM]
    if not dropped or len(control) < 2:
        raise LayoutError(f"{args.source}: no full datapath cluster east of {OUTPUT_STAGE_X_UM:g} um, "
                          f"or fewer than two full control clusters")
    removed = {cell.name for cluster in dropped for cell in cluster.cells}
    removed_nets = {f"{cluster.name}_{level}" for cluster in dropped for level in ("low", "high")}

    # one kind removed from a control cluster
    short = control[1]
    removed.add(f"{short.name}_xor2")

    # A spare input moved from its tie net to the output net of the nearest logic gate.
    used = layout.cells[f"{control[0].name}_nand2_0"]
    tie_net = used.pins["A"]
    x, y = used.centre
    live_net = None
    best = None
    for cell in layout.cells.values():
        net = cell.pins.get("Y")
        if cell.name.startswith("spare12_") or net is None or len(layout.nets[net]) < 2:
            continue
        distance = abs(cell.centre[0] - x) + abs(cell.centre[1] - y)
        if best is None or distance < best:
            best, live_net = distance, net

    # text edits, with the section counts kept true
    kept_lines = []
    section = None
    statement = []
    dropped_components = dropped_nets = 0
    with open(args.source) as handle:
        lines = handle.readlines()
    for line in lines:
        if line.startswith("COMPONENTS ") or line.startswith("NETS "):
            section = line.split()[0]
            kept_lines.append(line)
            continue
        if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
        if section is None:
            kept_lines.append(line)
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "".join(statement)
        statement = []
        name = text.split()[1].replace("\\", "")
        if section == "COMPONENTS":
            if name in removed:
                dropped_components += 1
                continue
        elif name in removed_nets:
            dropped_nets += 1
            continue
        elif "spare12_" in text or name == live_net:
            head, plus, tail = text.partition("+")
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if inst in removed or (name == tie_net and inst == used.name and pin == "A"):
                    head = re.sub(rf"\(\s*{re.escape(inst)}\s+{re.escape(pin)}\s*\)\s?", "", head)
            if name == live_net:
                head = head.replace(f"{text.split()[1]} ", f"{text.split()[1]} ( {used.name} A ) ", 1)
            text = head + plus + tail
        kept_lines.append(text)

    with open(args.damaged, "w") as output:
        for line in kept_lines:
            if line.startswith("COMPONENTS "):
                line = f"COMPONENTS {int(line.split()[1]) - dropped_components} ;\n"
            elif line.startswith("NETS "):
                line = f"NETS {int(line.split()[1]) - dropped_nets} ;\n"
            output.write(line)

    # The lanes' cells farthest from a datapath cluster are those of the output stage.
    expected = [
        r"^out of reach lanes: .* at \((18[5-9]|19[0-9])\.",
        rf"^fault {control[0].name}: {used.name} A on net {re.escape(live_net)}, off the cluster's tie nets$",
        rf"^fault {short.name}: no xor2 \(XOR2x1_ASAP7_75t_L\)$",
    ]
    Path(args.expected).write_text("\n".join(expected) + "\n")
    print(f"damage: {len(dropped)} datapath clusters east of {OUTPUT_STAGE_X_UM:g} um left out "
          f"({', '.join(cluster.name for cluster in dropped)}), {used.name} A moved to {live_net}, "
          f"{short.name}_xor2 removed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, LayoutError, KeyError) as error:
        print(f"damage: {error}", file=sys.stderr)
        sys.exit(1)
