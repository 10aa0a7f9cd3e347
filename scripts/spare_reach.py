#!/usr/bin/env python3
"""Checks the spare-cell clusters of a final DEF, their tie nets and their reach to the logic."""

from __future__ import annotations

import argparse
import re
import sys
import traceback
from collections import Counter
from dataclasses import dataclass, field

import numpy

from layout_def import REGISTER, LayoutError, cell_units, logic_cells, read_def, read_lef
from spare_rules import (MIX_FUNCTIONS, MIXES, PREFIX, REACH_DATAPATH_UM, REACH_UM, TIGHT_UNITS, function,
                         is_control_register, read_used)

CLUSTER_CELL = re.compile(rf"^({re.escape(PREFIX)}([cd])\d+)_(.+)$")
KINDS = {"c": "control", "d": "datapath"}
# tie cell: output pin, net suffix, label
TIES = {"TIELOx1": ("L", "low", "tielo"), "TIEHIx1": ("H", "high", "tiehi")}
SUPPLY = {"VDD", "VSS"}
LISTED = 10
USED_LIST = "used list"


@dataclass
class Cluster:
    name: str
    kind: str
    cells: list = field(default_factory=list)
    faults: list[str] = field(default_factory=list)
    centroid: tuple[float, float] = (0.0, 0.0)
    extent: float = 0.0
    used: list[str] = field(default_factory=list)
    used_faults: list[str] = field(default_factory=list)

    @property
    def full(self) -> bool:
        return not self.faults


def declared_counts(path) -> tuple[int, int, bool]:
    components = nets = None
    ended = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                components = int(line.split()[1])
            elif line.startswith("NETS "):
                nets = int(line.split()[1])
            elif line.startswith("END DESIGN"):
                ended = True
    if components is None or nets is None:
        raise LayoutError(f"{path}: no COMPONENTS or NETS section")
    return components, nets, ended


def base_master(master: str) -> str:
    return master.split("_", 1)[0]


CLOCK_SINK = re.compile(r"^(SDF|DFF|DLL|DHL)")
CLOCK_PORTS = ("core_clk", "reg_clk")
drivers: dict[str, tuple[str, str]] = {}


# A spare's clock pin sits on a leaf of the tree: a net whose loads are all register clock
# pins, traced back to a clock port through buffers alone, never through a clock gate.
def leaf_faults(layout, net: str) -> list[str]:
    if not drivers:
        for name, pins in layout.nets.items():
            for inst, pin in pins:
                cell = layout.cells.get(inst)
                if cell is not None and pin in layout.masters[cell.master].outputs:
                    drivers[name] = (inst, pin)
    faults = []
    for inst, pin in layout.nets.get(net, []):
        cell = layout.cells.get(inst)
        if cell is None or drivers.get(net) == (inst, pin):
            continue
        # A cluster far from its leaf hangs on a clock buffer of its own, fed from the leaf.
        if inst.startswith(f"clkbuf_{PREFIX}") and cell.master.startswith("BUF") and pin == "A":
            continue
        if not (CLOCK_SINK.match(cell.master) or cell.master.startswith("ICG") and inst.startswith(PREFIX)) or pin != "CLK":
            faults.append(f"not a leaf: it also drives {inst} {pin}")
            break
    source = net
    for _ in range(64):
        if source in CLOCK_PORTS or source not in drivers:
            break
        inst, _ = drivers[source]
        master = layout.cells[inst].master
        if master.startswith("ICG"):
            faults.append(f"gated by {inst}")
            break
        inputs = [pin for pin in ("A", "CLK") if pin in layout.cells[inst].pins]
        if not inputs:
            break
        source = layout.cells[inst].pins[inputs[0]]
    if source not in CLOCK_PORTS and not faults:
        faults.append("not traced to a clock port")
    return faults


def pin_faults(layout, cell, cluster: str) -> tuple[list[str], list[str]]:
    """Faults that make CELL no spare, and faults of its clock pin alone."""
    master = layout.masters[cell.master]
    ties = {f"{cluster}_low", f"{cluster}_high"}
    faults = []
    clock = []
    for pin in sorted(master.inputs - SUPPLY):
        net = cell.pins.get(pin)
        if pin == "CLK":
            if net is None:
                clock.append(f"{cell.name} CLK is open")
            else:
                clock.extend(f"{cell.name} CLK on net {net}, {fault}" for fault in leaf_faults(layout, net))
        elif net is None:
            faults.append(f"{cell.name} {pin} is open, off the cluster's tie nets")
        elif net not in ties:
            faults.append(f"{cell.name} {pin} on net {net}, off the cluster's tie nets")

    tie = TIES.get(base_master(cell.master))
    for pin in sorted(master.outputs - SUPPLY):
        net = cell.pins.get(pin)
        if net is None:
            continue
        others = [(inst, other_pin) for inst, other_pin in layout.nets[net] if inst != cell.name]
        if tie and pin == tie[0]:
            if net != f"{cluster}_{tie[1]}":
                faults.append(f"{cell.name} {pin} drives net {net}, not {cluster}_{tie[1]}")
            for inst, other_pin in others:
                other = layout.cells.get(inst)
                if other is None or not inst.startswith(cluster + "_") or other_pin not in layout.masters[other.master].inputs:
                    faults.append(f"tie net {net} reaches {inst} {other_pin}, outside the cluster's spare inputs")
        elif others:
            faults.append(f"{cell.name} {pin} drives net {net} ({len(others)} other pins)")
    return faults, clock


# A listed spare is live logic. It still has no pin open, and the list is wrong where the
# cell looks unused: a gate or flop with every input but CLK on its cluster's tie nets, or a
# gate or flop that drives nothing, or a tie whose net reaches only its cluster.
def in_use_faults(layout, cell, cluster: str) -> list[str]:
    master = layout.masters[cell.master]
    ties = {f"{cluster}_low", f"{cluster}_high"}
    inputs = sorted(master.inputs - SUPPLY)
    faults = [f"{cell.name} {pin} is open, though the cell is listed as used" for pin in inputs if cell.pins.get(pin) is None]
    tie = TIES.get(base_master(cell.master))
    if tie:
        loads = [(inst, pin) for inst, pin in layout.nets.get(cell.pins.get(tie[0]), []) if inst != cell.name]
        if all(inst.startswith(cluster + "_") for inst, _ in loads):
            faults.append(f"{cell.name} is listed as used, but its output reaches no cell outside the cluster")
        return faults
    data = [pin for pin in inputs if pin != "CLK"]
    loads = [inst for pin in sorted(master.outputs - SUPPLY) for inst, _ in layout.nets.get(cell.pins.get(pin), [])
             if inst != cell.name]
    if data and all(cell.pins.get(pin) in ties for pin in data):
        faults.append(f"{cell.name} is listed as used, but every input is still on the cluster's tie nets")
    elif not loads:
        faults.append(f"{cell.name} is listed as used, but its output drives nothing")
    return faults


def check_clusters(layout, used=None) -> tuple[dict[str, Cluster], set[str], list[str]]:
    """Clusters, the cells that count as spares, and faults outside any cluster. USED names the
    spares taken into use: they are judged as live logic and never count as spares."""
    clusters: dict[str, Cluster] = {}
    stray = []
    for name in sorted(layout.cells):
        if not name.startswith(PREFIX):
            continue
        match = CLUSTER_CELL.match(name)
        if not match:
            stray.append(f"cell {name} belongs to no cluster")
            continue
        cluster = clusters.setdefault(match.group(1), Cluster(match.group(1), KINDS[match.group(2)]))
        cluster.cells.append(layout.cells[name])

    mixes = {}
    for cluster in clusters.values():
        expected = {}
        for master, count, label in MIXES[cluster.kind]:
            for index in range(count):
                expected[f"{cluster.name}_{label}_{index}" if count > 1 else f"{cluster.name}_{label}"] = master
        mixes[cluster.name] = expected

    # used list
    listed = set()
    if used is not None:
        for name, count in sorted(Counter(used).items()):
            match = CLUSTER_CELL.match(name)
            if count > 1:
                stray.append(f"{USED_LIST} names {name} {count} times")
            if name not in layout.cells:
                stray.append(f"{USED_LIST} names {name}, which is no cell of the DEF")
            elif not match or match.group(1) not in mixes or name not in mixes[match.group(1)]:
                stray.append(f"{USED_LIST} names {name} ({layout.cells[name].master}), which is no spare cell")
            else:
                listed.add(name)

    tie_nets = {f"{name}_{level}" for name in clusters for level in ("low", "high")}
    # the clock net that a cluster's own clock buffer drives
    clock_nets = {f"{name}_clock" for name in clusters if f"clkbuf_{name}" in layout.cells}
    for net in sorted(layout.nets):
        if net.startswith(PREFIX) and net not in tie_nets and net not in clock_nets:
            if any(inst in listed and pin in layout.masters[layout.cells[inst].master].outputs
                   for inst, pin in layout.nets[net]):
                continue
            stray.append(f"net {net} is no cluster's tie net")

    spares = set()
    for cluster in clusters.values():
        expected = mixes[cluster.name]
        present = {cell.name: cell for cell in cluster.cells}
        for name, master in expected.items():
            if name not in present:
                cluster.faults.append(f"no {name[len(cluster.name) + 1:]} ({master})")
            elif present[name].master != master:
                cluster.faults.append(f"{name} is {present[name].master}, not {master}")
        for cell in cluster.cells:
            if cell.name not in expected:
                cluster.faults.append(f"{cell.name} ({cell.master}) is not in the {cluster.kind} mix")
            if cell.name in listed:
                faults = in_use_faults(layout, cell, cluster.name)
                cluster.used.append(cell.name)
                cluster.used_faults.extend(faults)
                cluster.faults.extend(faults)
                continue
            faults, clock = pin_faults(layout, cell, cluster.name)
            cluster.faults.extend(faults + clock)
            if not faults:
                spares.add(cell.name)
        if f"{cluster.name}_low" not in layout.nets:
            cluster.faults.append(f"no tie net {cluster.name}_low")
        for master, (pin, level, label) in TIES.items():
            net = f"{cluster.name}_{level}"
            driver = (f"{cluster.name}_{label}", pin)
            if net in layout.nets and driver not in layout.nets[net]:
                cluster.faults.append(f"tie net {net} is not driven by the cluster's {master}")

        centres = numpy.array([cell.centre for cell in cluster.cells])
        centroid = centres.mean(axis=0)
        cluster.centroid = (float(centroid[0]), float(centroid[1]))
        cluster.extent = float(numpy.abs(centres - centroid).sum(axis=1).max())
    return clusters, spares, stray


def nearest_to(centres, points):
    if not points:
        return numpy.full(len(centres), numpy.inf), numpy.zeros(len(centres), dtype=int)
    table = numpy.abs(centres[:, None, :] - numpy.array(points)[None, :, :]).sum(axis=2)
    return table.min(axis=1), table.argmin(axis=1)


def reach_of_full_clusters(cells, units, centres, ordered, faults, lanes, control_registers):
    """Distance of every cell to the nearest full cluster, as release 1.2 judges it."""
    full = [cluster for cluster in ordered if cluster.full]
    classes = [
        ("all cells", "", numpy.ones(len(cells), dtype=bool), full, REACH_UM),
        ("lanes", "datapath", lanes, [cluster for cluster in full if cluster.kind == "datapath"], REACH_DATAPATH_UM),
        ("control registers", "control", control_registers, [cluster for cluster in full if cluster.kind == "control"],
         REACH_UM),
    ]
    worst_figures = []
    far_total = 0
    ratio = numpy.zeros(len(cells))
    for title, kind, chosen, selected, limit in classes:
        if not chosen.any():
            faults.append(f"fault reach {title}: no such cells found")
            print(faults[-1])
            worst_figures.append("-")
            continue
        distance, nearest = nearest_to(centres, [cluster.centroid for cluster in selected])
        ratio = numpy.where(chosen, numpy.maximum(ratio, distance / limit), ratio)
        indices = numpy.flatnonzero(chosen)
        worst = indices[numpy.argmax(distance[indices])]
        far = indices[distance[indices] > limit]
        far = far[numpy.argsort(-distance[far])]
        far_total += len(far)
        cell = cells[worst]
        source = selected[nearest[worst]].name if selected else "no cluster"
        print(f"reach {title}: {len(indices)} cells, worst {distance[worst]:.1f} um at {cell.name} "
              f"({units[cell.name]}) from {source}, {len(far)} over {limit:g} um of a full {kind + ' ' if kind else ''}cluster")
        worst_figures.append(f"{distance[worst]:.1f}")
        for index in far[:LISTED]:
            cell = cells[index]
            x, y = cell.centre
            source = selected[nearest[index]].name if selected else "none"
            print(f"out of reach {title}: {cell.name} ({units[cell.name]}) at ({x:.1f}, {y:.1f}), "
                  f"{distance[index]:.1f} um from {source}")
        if len(far):
            tally = Counter(units[cells[index].name] for index in far)
            print(f"out of reach {title} by unit: " + ", ".join(f"{unit} {count}" for unit, count in tally.most_common()))
    return far_total, worst_figures, ratio


# Once a change has used spares, a cluster serves for the kinds that it still holds. A cell is
# in reach when every kind of a cluster mix is left within its reach, in clusters of that
# mix: the control mix for a control register, the datapath mix for a lane cell, and either
# for the others. With every cluster full this is the distance to the nearest full cluster.
def reach_by_kind(cells, units, centres, ordered, spares, faults, lanes, control_registers):
    """Distance of every cell to the farthest kind of its nearest mix of spares left."""
    kinds = {cluster.name: {function(cell.master) for cell in cluster.cells if cell.name in spares} for cluster in ordered}
    tables = {}
    for mix, functions in MIX_FUNCTIONS.items():
        for kind in functions:
            holders = [cluster for cluster in ordered if cluster.kind == mix and kind in kinds[cluster.name]]
            distance, nearest = nearest_to(centres, [cluster.centroid for cluster in holders])
            tables[mix, kind] = (distance, [holders[index].name if holders else "none" for index in nearest])

    classes = [
        ("all cells", ("control", "datapath"), "either mix", numpy.ones(len(cells), dtype=bool), REACH_UM),
        ("lanes", ("datapath",), "the datapath mix", lanes, REACH_DATAPATH_UM),
        ("control registers", ("control",), "the control mix", control_registers, REACH_UM),
    ]
    worst_figures = []
    outside = numpy.zeros(len(cells), dtype=bool)
    ratio = numpy.zeros(len(cells))
    for title, mixes, mix_text, chosen, limit in classes:
        if not chosen.any():
            faults.append(f"fault reach {title}: no such cells found")
            print(faults[-1])
            worst_figures.append("-")
            continue
        # per mix, the farthest kind; per cell, the nearer mix
        spans = numpy.array([numpy.max([tables[mix, kind][0] for kind in MIX_FUNCTIONS[mix]], axis=0) for mix in mixes])
        choice = spans.argmin(axis=0)
        distance = spans.min(axis=0)
        ratio = numpy.where(chosen, numpy.maximum(ratio, distance / limit), ratio)

        def farthest(index):
            mix = mixes[choice[index]]
            return max((tables[mix, kind][0][index], kind, tables[mix, kind][1][index]) for kind in MIX_FUNCTIONS[mix])

        def missing(index):
            mix = mixes[choice[index]]
            return [(kind, tables[mix, kind][0][index], tables[mix, kind][1][index])
                    for kind in MIX_FUNCTIONS[mix] if tables[mix, kind][0][index] > limit]

        indices = numpy.flatnonzero(chosen)
        worst = indices[numpy.argmax(distance[indices])]
        far = indices[distance[indices] > limit]
        far = far[numpy.argsort(-distance[far], kind="stable")]
        outside[far] = True
        cell = cells[worst]
        _, kind, source = farthest(worst)
        if numpy.isfinite(distance[worst]):
            worst_figures.append(f"{distance[worst]:.1f} um")
            where = f"worst {distance[worst]:.1f} um at {cell.name} ({units[cell.name]}) to the {kind} of {source}"
        else:
            worst_figures.append(f"no {kind} left")
            where = f"no {kind} left, for {cell.name} ({units[cell.name]}) among others"
        print(f"reach {title}: {len(indices)} cells, {where}, {len(far)} over {limit:g} um of a spare of every kind "
              f"of {mix_text}")
        for index in far[:LISTED]:
            cell = cells[index]
            x, y = cell.centre
            groups: dict[tuple[str, str], list[str]] = {}
            for kind, gap, source in missing(index):
                place = (f"{gap:.1f} um", source) if numpy.isfinite(gap) else ("none left", "")
                groups.setdefault(place, []).append(kind)
            gaps = "; ".join(f"{', '.join(kinds)} {gap}" + (f" ({source})" if source else "")
                             for (gap, source), kinds in groups.items())
            print(f"out of reach {title}: {cell.name} ({units[cell.name]}) at ({x:.1f}, {y:.1f}), nearest {gaps}")
        if len(far):
            tally = Counter(kind for index in far for kind, _, _ in missing(index))
            print(f"out of reach {title} by kind: " + ", ".join(f"{kind} {count}" for kind, count in tally.most_common()))
            tally = Counter(units[cells[index].name] for index in far)
            print(f"out of reach {title} by unit: " + ", ".join(f"{unit} {count}" for unit, count in tally.most_common()))
    # A cell may fall in more than one class, so the total counts each cell once.
    far_total = int(outside.sum())
    print(f"reach: {far_total} distinct cells out of reach")
    return far_total, worst_figures, ratio


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--map", help="write each cell's distance over its reach, for scripts/reach_map.py")
    parser.add_argument("--used", metavar="FILE", help="spares that a metal-only change has taken into use, one a line")
    args = parser.parse_args()
    if not args.lef:
        raise LayoutError("no LEF files given")
    used = read_used(args.used) if args.used else None

    masters = read_lef(args.lef)
    layout = read_def(args.def_path, masters)
    components, net_count, ended = declared_counts(args.def_path)
    if not ended:
        raise LayoutError(f"{args.def_path} has no END DESIGN line")
    if components != len(layout.cells) or net_count != len(layout.nets):
        raise LayoutError(f"{args.def_path} declares {components} components and {net_count} nets, "
                          f"{len(layout.cells)} placed components and {len(layout.nets)} nets read")

    clusters, spares, stray = check_clusters(layout, used)
    if not clusters:
        raise LayoutError(f"no spare cluster ({PREFIX}c* or {PREFIX}d*) in {args.def_path}")
    cells = logic_cells(layout, exclude=lambda name: name in spares)
    if not cells:
        raise LayoutError("no logic cells")
    units = cell_units(layout, cells)
    # A used spare takes its unit from the registers around it, which would count a control
    # cluster's gate as a lane cell; it is judged as a cell of its own.
    if used is not None:
        for cell in cells:
            if cell.name in used:
                units[cell.name] = "used spare"
    centres = numpy.array([cell.centre for cell in cells])

    control_registers = numpy.array([bool(REGISTER.match(cell.master)) and is_control_register(cell.name, units[cell.name])
                                     for cell in cells])
    lanes = numpy.array([units[cell.name].startswith(TIGHT_UNITS) for cell in cells])

    # clusters
    # A control cluster's unit is that of most control registers in its reach, a datapath
    # cluster's that of most cells within the tight reach.
    ordered = sorted(clusters.values(), key=lambda cluster: cluster.name)
    for cluster in ordered:
        distance = numpy.abs(centres - numpy.array(cluster.centroid)).sum(axis=1)
        if cluster.kind == "control":
            near = (distance <= REACH_UM) & control_registers
        else:
            near = distance <= REACH_DATAPATH_UM
        if not near.any():
            near = distance <= REACH_UM
        served = Counter(units[cells[index].name] for index in numpy.flatnonzero(near))
        unit = served.most_common(1)[0][0] if served else "-"
        state = "full" if cluster.full else f"FAULTY ({len(cluster.faults)} faults)"
        if cluster.used:
            state = f"{len(cluster.used)} in use, " + ("the rest spare" if cluster.full else state)
        x, y = cluster.centroid
        print(f"cluster {cluster.name} {cluster.kind:8s} {unit:19s} centroid ({x:6.1f}, {y:6.1f}) "
              f"extent {cluster.extent:4.1f} um, {len(cluster.cells):2d} cells, {state}")
    faults = []
    for cluster in ordered:
        faults.extend(f"fault {cluster.name}: {fault}" for fault in cluster.faults)
    faults.extend(f"fault spare: {fault}" for fault in stray)
    for fault in faults:
        print(fault)

    # reach
    if used is None:
        far_total, worst_figures, ratio = reach_of_full_clusters(cells, units, centres, ordered, faults, lanes,
                                                                 control_registers)
    else:
        far_total, worst_figures, ratio = reach_by_kind(cells, units, centres, ordered, spares, faults, lanes,
                                                        control_registers)

    if args.map:
        with open(args.map, "w") as out:
            out.write(f"die {layout.die[2]:.3f} {layout.die[3]:.3f}\n")
            for (x, y), value in zip(centres, ratio):
                out.write(f"cell {x:.2f} {y:.2f} {value:.3f}\n")
            for cluster in ordered:
                out.write(f"cluster {cluster.centroid[0]:.2f} {cluster.centroid[1]:.2f} {cluster.kind}\n")

    # clock wires
    # from each spare clock pin to the nearest register of its leaf
    clock_wires = []
    for name in sorted(spares):
        cell = layout.cells[name]
        net = cell.pins.get("CLK")
        if net is None:
            continue
        sinks = [layout.cells[inst] for inst, pin in layout.nets[net]
                 if pin == "CLK" and inst in layout.cells and not inst.startswith(PREFIX)]
        if sinks:
            gap = min(abs(cell.centre[0] - sink.centre[0]) + abs(cell.centre[1] - sink.centre[1]) for sink in sinks)
            clock_wires.append((gap, name, net))
    if clock_wires:
        gap, name, net = max(clock_wires)
        print(f"clock leaves: {len(clock_wires)} spare clock pins on {len({net for _, _, net in clock_wires})} ungated leaves, "
              f"farthest {gap:.1f} um from a register of its leaf ({name} on {net}), "
              f"{sum(1 for wire in clock_wires if wire[0] > 20.0)} over 20 um")

    # totals
    full = [cluster for cluster in ordered if cluster.full]
    kinds = Counter(cluster.kind for cluster in ordered)
    spare_cells = [layout.cells[name] for name in spares]
    flops = sum(1 for cell in spare_cells if cell.master.startswith("SDF"))
    gates = sum(1 for cell in spare_cells if cell.master.startswith("ICG"))
    placed = len(cells) + len(spare_cells)
    share = 100.0 * len(spare_cells) / placed
    if used is None:
        print(f"clusters: {kinds['control']} control, {kinds['datapath']} datapath, {len(full)} of {len(ordered)} full")
    else:
        print(f"clusters: {kinds['control']} control, {kinds['datapath']} datapath, {len(full)} of {len(ordered)} without "
              f"faults, {sum(1 for cluster in ordered if cluster.used)} with spares in use")
    print(f"spare cells: {len(spare_cells)} ({flops} flops, {gates} clock gates), {share:.2f}% of {placed} placed cells "
          f"({len(cells)} logic cells)")

    figure = (f"{len(full)} of {len(ordered)} clusters full ({kinds['control']} control, {kinds['datapath']} datapath), "
              f"{len(spare_cells)} spare cells ({share:.2f}%), worst reach {' / '.join(worst_figures)} um "
              f"(all cells / lanes / control registers)")
    if used is not None:
        taken = [layout.cells[name] for cluster in ordered for name in cluster.used]
        in_use = [cluster for cluster in ordered if cluster.used]
        print(f"used spares: {len(taken)} ({sum(1 for cell in taken if cell.master.startswith('SDF'))} flops) in "
              f"{len(in_use)} clusters: " + ", ".join(f"{cluster.name} {len(cluster.used)}" for cluster in in_use))
        tally = Counter(function(cell.master) for cell in taken)
        print("used spares by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(tally.items())))
        figure = (f"{len(full)} of {len(ordered)} clusters without faults, {len(in_use)} of them in use, "
                  f"{len(spare_cells)} spare cells left and {len(taken)} used, worst reach by kind "
                  f"{' / '.join(worst_figures)} (all cells / lanes / control registers)")
    if faults or far_total:
        print(f"spare_reach FAIL: faults {len(faults)}, cells out of reach {far_total}; {figure}")
        return 1
    print(f"spare_reach PASS: {figure}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, LayoutError, ValueError) as error:
        print(f"spare_reach FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        print(f"spare_reach FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
