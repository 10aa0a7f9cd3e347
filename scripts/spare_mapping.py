#!/usr/bin/env python3
"""Maps the 1.1 netlist patch, cell by cell, onto the spare cells of a final DEF, as if it came after tape-out."""

from __future__ import annotations

import argparse
import fnmatch
import re
import sys

from layout_def import LayoutError, cell_units, logic_cells, read_def, read_lef
from spare_reach import USED_LIST, check_clusters
from spare_rules import PREFIX, REACH_DATAPATH_UM, REACH_UM, TIGHT_UNITS, function, is_spare_name, read_used

# the registers of the patch keep synthesis's names; its gates are eco11_*_gate
PATCH_REGISTERS = re.compile(r"^u_register_port\.offset_binary_q|^u_core_access\.offset_binary_q"
                             r"|^u_core_access\.u_offset_binary_sync\.stage_q")
PATCH_GATE = re.compile(r"^eco11_.*_gate$")
# Clock, scan enable and resets span the die; a later change takes them at an anchor register.
SKIPPED_PINS = {"CLK", "SE"}
WIDE_NET = 12
MACRO_SIZE_UM = 10.0
MACRO_HALO_UM = 2.0
# Names from the RTL's hierarchy stand in every synthesis of it; numbered names of gates and
# of the flow's buffers are the build's own.
STABLE_NAME = re.compile(r"^u_|[.$]")
FOLLOWED = ("BUF", "INV", "HB")


def driver(layout, net):
    for inst, pin in layout.nets.get(net, []):
        cell = layout.cells.get(inst)
        if cell is not None and pin in layout.masters[cell.master].outputs:
            return cell, pin
    return None, None


def signal(layout, net, depth=0):
    """What a net carries, by name alone: a port, or a pin of a named cell, through buffers and
    inverters; None for the output of a numbered gate."""
    members = layout.nets.get(net, [])
    for inst, pin in members:
        if inst == "PIN":
            return ("port", pin)
    cell, pin = driver(layout, net)
    if cell is None or depth > 8:
        return None
    if STABLE_NAME.search(cell.name):
        return ("pin", cell.name, pin)
    if function(cell.master).startswith(FOLLOWED):
        inputs = [cell.pins[name] for name in layout.masters[cell.master].inputs if name in cell.pins]
        if len(inputs) == 1:
            return signal(layout, inputs[0], depth + 1)
    return None


def clock_root(layout, cell):
    """The clock port behind a register's CLK pin, through buffers, inverters and clock gates."""
    net = cell.pins.get("CLK")
    for _ in range(60):
        if net is None:
            return None
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN":
                return pin
        source, _ = driver(layout, net)
        if source is None:
            return None
        net = source.pins.get("CLK", source.pins.get("A"))
    return None


def off_macros(layout, point):
    """A point that falls on an SRAM or its halo, where no spare can stand, moves to the
    nearest edge of that halo that lies among the rows."""
    x, y = point
    rows = [cell for cell in layout.cells.values() if layout.masters[cell.master].width < MACRO_SIZE_UM]
    left, bottom = min(cell.x for cell in rows), min(cell.y for cell in rows)
    right, top = max(cell.x + cell.width for cell in rows), max(cell.y + cell.height for cell in rows)
    for cell in layout.cells.values():
        if layout.masters[cell.master].width < MACRO_SIZE_UM:
            continue
        x0, y0 = cell.x - MACRO_HALO_UM, cell.y - MACRO_HALO_UM
        x1, y1 = cell.x + cell.width + MACRO_HALO_UM, cell.y + cell.height + MACRO_HALO_UM
        if not (x0 < x < x1 and y0 < y < y1):
            continue
        exits = [(abs(x - x0), (x0, y)), (abs(x1 - x), (x1, y)), (abs(y - y0), (x, y0)), (abs(y1 - y), (x, y1))]
        exits = [exit for exit in exits if left < exit[1][0] < right and bottom < exit[1][1] < top]
        return min(exits)[1]
    return point


def signal_nets(layout):
    nets = {}
    for net in layout.nets:
        key = signal(layout, net)
        if key is not None:
            nets.setdefault(key, []).append(net)
    return nets


def place_patch(patch, aim, reach, spares, clocks) -> int:
    """Takes for each patch cell, fewest candidates first, the nearest free spare of its function
    within its reach, a flop only on its own clock, and prints the table."""
    def distance(spare, cell):
        return abs(spare.centre[0] - aim[cell.name][0]) + abs(spare.centre[1] - aim[cell.name][1])

    candidates = {cell.name: [spare for spare in spares if function(spare.master) == function(cell.master)
                              and distance(spare, cell) <= reach[cell.name]
                              and clocks.get(spare.name) == clocks.get(cell.name)] for cell in patch}
    used = set()
    rows = []
    missing = []
    for cell in sorted(patch, key=lambda cell: (len(candidates[cell.name]), cell.name)):
        free = [spare for spare in candidates[cell.name] if spare.name not in used]
        if not free:
            missing.append(cell.name)
            rows.append((cell.name, function(cell.master), "none", "", reach[cell.name], None))
            continue
        spare = min(free, key=lambda spare: (distance(spare, cell), spare.name))
        used.add(spare.name)
        rows.append((cell.name, function(cell.master), spare.name, spare.master.split("_ASAP7")[0], reach[cell.name],
                     distance(spare, cell)))

    print(f"{'patch cell':58s} {'function':8s} {'spare':26s} {'cell':10s} reach  distance  clock")
    for name, kind, spare, master, limit, far in sorted(rows):
        far_text = f"{far:5.1f} um" if far is not None else "none within reach"
        print(f"{name:58s} {kind:8s} {spare:26s} {master:10s} {limit:4.0f}  {far_text}  {clocks.get(name) or ''}")
    clusters = sorted({spare[:len(PREFIX) + 4] for _, _, spare, _, _, far in rows if far is not None})
    summary = f"{len(patch) - len(missing)} of {len(patch)} patch cells on spares of {len(clusters)} clusters ({', '.join(clusters)})"
    if missing:
        print(f"spare_mapping FAIL: {summary}; no spare for {', '.join(missing)}")
        return 1
    print(f"spare_mapping PASS: {summary}")
    return 0


def patch_clocks(layout, patch, spare_clocks):
    """The clock port of each spare and patch flop; a patch flop without one is a fault."""
    clocks = dict(spare_clocks)
    for cell in patch:
        if "CLK" in cell.pins:
            clocks[cell.name] = clock_root(layout, cell)
            if clocks[cell.name] is None:
                raise LayoutError(f"no clock port found behind {cell.name}/CLK")
    return clocks


def patch_points(source, layout):
    """The 1.1 patch of SOURCE, and for each patch cell the point that it serves in LAYOUT, a new
    layout of the same RTL, its reach and the cells it found there. A net of the patch is found
    in LAYOUT by what it carries, or by the pins of named cells on it, and the patch cell's point
    is the middle of the cells on those nets there, moved off any SRAM."""
    patch = [cell for cell in source.cells.values() if PATCH_GATE.match(cell.name) or PATCH_REGISTERS.match(cell.name)]
    patch_names = {cell.name for cell in patch}
    targets = signal_nets(layout)
    units = cell_units(layout, logic_cells(layout, exclude=is_spare_name))

    points = {}
    neighbours = {}
    for cell in patch:
        found = set()
        neighbours[cell.name] = set()
        for pin, net in cell.pins.items():
            members = source.nets.get(net, [])
            if pin in SKIPPED_PINS or len(members) > WIDE_NET:
                continue
            neighbours[cell.name] |= {inst for inst, _ in members if inst in patch_names and inst != cell.name}
            key = signal(source, net)
            if key is not None:
                found |= {inst for target in targets.get(key, []) for inst, _ in layout.nets[target]
                          if inst in layout.cells and not is_spare_name(inst)}
            # A named cell's pin on the net brings in the net on that pin in LAYOUT, with the
            # numbered gate that drives or loads it there.
            for inst, inst_pin in members:
                if inst in patch_names or not STABLE_NAME.search(inst) or inst not in layout.cells:
                    continue
                found.add(inst)
                target = layout.cells[inst].pins.get(inst_pin)
                joined = layout.nets.get(target, []) if target else []
                if len(joined) <= WIDE_NET:
                    found |= {other for other, _ in joined if other in layout.cells and not is_spare_name(other)}
        points[cell.name] = found

    # A cell that finds nothing of its own takes the middle of the points of its patch
    # neighbours, as the 1.1 patch was placed beside the rest of the patch.
    aim = {}
    reach = {}
    for cell in patch:
        found = points[cell.name]
        if found:
            centres = [layout.cells[name].centre for name in sorted(found)]
            middle = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))
            aim[cell.name] = off_macros(layout, middle)
            tight = all(units.get(name, "").startswith(TIGHT_UNITS) for name in found)
            reach[cell.name] = REACH_DATAPATH_UM if tight else REACH_UM
            print(f"point {cell.name} from {len(found)} cells")
    for _ in patch:
        for cell in patch:
            if cell.name in aim:
                continue
            known = [aim[name] for name in sorted(neighbours[cell.name]) if name in aim]
            if known:
                aim[cell.name] = (sum(x for x, _ in known) / len(known), sum(y for _, y in known) / len(known))
                reach[cell.name] = REACH_UM
                print(f"point {cell.name} from {len(known)} patch neighbours")
    return patch, aim, reach, points


def map_across(source, layout, spares, spare_clocks) -> int:
    """Maps the patch of SOURCE onto the spares of LAYOUT, a new layout of the same RTL."""
    patch, aim, reach, _ = patch_points(source, layout)
    if len(patch) != 35 or not spares:
        print(f"spare_mapping FAIL: {len(patch)} cells of the 1.1 patch (35 expected) and {len(spares)} spares found")
        return 1
    lost = sorted(cell.name for cell in patch if cell.name not in aim)
    if lost:
        print(f"spare_mapping FAIL: no point found for {', '.join(lost)}")
        return 1
    return place_patch(patch, aim, reach, spares, patch_clocks(source, patch, spare_clocks))


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--drop", default="", help="leave out the spares that this pattern matches (a bad input)")
    parser.add_argument("--drop-clock", default="", metavar="PORT",
                        help="leave out the spare flops on this clock (a bad input)")
    parser.add_argument("--used", metavar="FILE", help="spares that a metal-only change has taken into use, one a line")
    parser.add_argument("--reference", metavar="DEF",
                        help="take the points that the patch cells serve from this DEF, the layout as released")
    parser.add_argument("--patch-from", metavar="DEF",
                        help="read the patch from this DEF, a layout of another build, and find the points that it "
                             "serves in --def by the names of the signals on its nets")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        layout = read_def(args.def_path, masters)
        used = read_used(args.used) if args.used else None
        released = read_def(args.reference, masters) if args.reference else layout
        source = read_def(args.patch_from, masters) if args.patch_from else None
    except (OSError, LayoutError) as error:
        print(f"spare_mapping FAIL: {error}")
        return 1

    # only cells that count as spares: inputs on their cluster's tie nets, outputs open
    clusters, counted, stray = check_clusters(layout, used)
    if used is not None:
        taken = [name for cluster in clusters.values() for name in cluster.used]
        print(f"used spares: {len(taken)} left out of the mapping")
        wrong = [fault for fault in stray if fault.startswith(USED_LIST)]
        wrong += [f"{cluster.name}: {fault}" for cluster in sorted(clusters.values(), key=lambda cluster: cluster.name)
                  for fault in cluster.used_faults]
        for fault in wrong:
            print(f"fault {fault}")
        if wrong:
            print(f"spare_mapping FAIL: {len(wrong)} faults in the used list")
            return 1
    spares = [layout.cells[name] for name in sorted(counted) if not layout.cells[name].master.startswith("TIE")
              and not (args.drop and fnmatch.fnmatchcase(name, args.drop))]

    spare_clocks = {spare.name: clock_root(layout, spare) for spare in spares if "CLK" in spare.pins}
    if args.drop_clock:
        spares = [spare for spare in spares if spare_clocks.get(spare.name) != args.drop_clock]

    # the patch as it stands in the released layout
    layout = released
    try:
        if source is not None:
            return map_across(source, layout, spares, spare_clocks)
    except LayoutError as error:
        print(f"spare_mapping FAIL: {error}")
        return 1
    patch = [cell for cell in layout.cells.values() if PATCH_GATE.match(cell.name) or PATCH_REGISTERS.match(cell.name)]
    patch_names = {cell.name for cell in patch}
    if len(patch) != 35 or not spares:
        print(f"spare_mapping FAIL: {len(patch)} cells of the 1.1 patch (35 expected) and {len(spares)} spares found")
        return 1
    units = cell_units(layout, logic_cells(layout, exclude=is_spare_name))

    # The point that a patch cell serves is the middle of the frozen cells on its nets, or
    # of the patch cells there where it joins nothing else, as the 1.1 patch was placed. A
    # cell between a lane's logic and its DAC register alone has the datapath reach.
    aim = {}
    reach = {}
    for cell in patch:
        frozen, patched = set(), set()
        for pin, net in cell.pins.items():
            members = layout.nets.get(net, [])
            if pin in SKIPPED_PINS or len(members) > WIDE_NET:
                continue
            for inst, _ in members:
                if inst in layout.cells and inst != cell.name and not is_spare_name(inst):
                    (patched if inst in patch_names else frozen).add(inst)
        points = [layout.cells[name].centre for name in sorted(frozen or patched)]
        if not points:
            print(f"spare_mapping FAIL: {cell.name} joins no cell")
            return 1
        aim[cell.name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        tight = frozen and all(units.get(name, "").startswith(TIGHT_UNITS) for name in frozen)
        reach[cell.name] = REACH_DATAPATH_UM if tight else REACH_UM

    try:
        clocks = patch_clocks(layout, patch, spare_clocks)
    except LayoutError as error:
        print(f"spare_mapping FAIL: {error}")
        return 1
    return place_patch(patch, aim, reach, spares, clocks)


if __name__ == "__main__":
    sys.exit(main())
