#!/usr/bin/env python3
"""Plans the spare-cell clusters of release 1.2 on the final DEF of release 1.1, and writes
the plan that the spare stage of the layout flow applies (generated; not committed)."""

from __future__ import annotations

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

from layout_def import REGISTER, LayoutError, is_fill_or_tap, is_macro, logic_cells, cell_units, read_def, read_lef
from spare_rules import (CONTROL_MIX, CONTROL_UNITS, DATAPATH_MIX, PREFIX, REACH_DATAPATH_UM, REACH_UM,
                         TIGHT_UNITS, function, is_control_register, is_spare_name)

# Clusters are planned with a margin under the reach, since their cells are spread over
# the free sites around the planned point.
PLAN_MARGIN_UM = 0.5
ROWS_AROUND = 6
CLOCK_SINK = re.compile(r"^(SDF|DFF|DLL|DHL)")
MAX_SPARE_SINKS = 6
CLOCK_REACH_UM = 15.0
CLOCK_BUFFER_MASTER = "BUFx2_ASAP7_75t_L"

def diamond(radius: int) -> list[tuple[int, int]]:
    return [(dx, dy) for dx in range(-radius, radius + 1) for dy in range(-radius, radius + 1)
            if abs(dx) + abs(dy) <= radius]


def reach_map(points: numpy.ndarray, radius: float) -> numpy.ndarray:
    """Count, at each 1 um grid point, of POINTS' cells within RADIUS (Manhattan)."""
    result = numpy.zeros_like(points)
    height, width = points.shape
    for dx, dy in diamond(int(radius)):
        source = points[max(0, dy):height + min(0, dy), max(0, dx):width + min(0, dx)]
        result[max(0, -dy):height + min(0, -dy), max(0, -dx):width + min(0, -dx)] += source
    return result


class Free:
    """Free sites: the spans of each row that only fill covers."""

    def __init__(self, layout, rows):
        self.site = rows[0][4]
        self.height = None
        self.spans: dict[float, list[list[float]]] = defaultdict(list)
        self.orient: dict[float, str] = {}
        self.fill: dict[float, list] = defaultdict(list)
        for name, x0, y, orient, site, count in rows:
            self.orient[y] = orient
        for cell in layout.cells.values():
            if cell.master.startswith(("FILLER", "FILLERxp5")):
                self.fill[round(cell.y, 3)].append((cell.x, cell.x + cell.width, cell.name))
                self.height = cell.height
        for y, items in self.fill.items():
            items.sort()
            spans = self.spans[y]
            for low, high, _ in items:
                if spans and abs(spans[-1][1] - low) < 1e-6:
                    spans[-1][1] = high
                else:
                    spans.append([low, high])

    def grid(self, width: int, height: int) -> numpy.ndarray:
        free = numpy.zeros((height, width))
        for y, spans in self.spans.items():
            for low, high in spans:
                if high - low < 0.6:
                    continue
                for x in range(int(low), int(high) + 1):
                    overlap = min(high, x + 1) - max(low, x)
                    if overlap > 0 and 0 <= int(y) < height and x < width:
                        free[int(y), x] += overlap
        return free

    def take(self, width: float, x: float, y: float):
        """The free place nearest (X, Y) for a cell of WIDTH, taken from the spans."""
        best = None
        for row_y, spans in self.spans.items():
            if abs(row_y + self.height / 2 - y) > ROWS_AROUND * 2 * self.height:
                continue
            for index, (low, high) in enumerate(spans):
                if high - low < width - 1e-6:
                    continue
                left = min(max(low, x - width / 2), high - width)
                left = low + round((left - low) / self.site) * self.site
                left = min(max(left, low), high - width)
                cost = abs(left + width / 2 - x) + abs(row_y + self.height / 2 - y)
                if best is None or cost < best[0]:
                    best = (cost, row_y, index, left)
        if best is None:
            return None
        _, row_y, index, left = best
        low, high = self.spans[row_y][index]
        pieces = [[low, left], [left + width, high]]
        self.spans[row_y][index:index + 1] = [piece for piece in pieces if piece[1] - piece[0] > 1e-6]
        return left, row_y

    def covered_fill(self, left: float, width: float, y: float) -> list[str]:
        return [name for low, high, name in self.fill[y] if high > left + 1e-6 and low < left + width - 1e-6]


def read_rows(def_path, units):
    rows = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("ROW "):
                words = line.split()
                rows.append((words[1], int(words[3]) / units, int(words[4]) / units, words[5],
                             int(words[11]) / units, int(words[7])))
            elif line.startswith("COMPONENTS"):
                break
    if not rows:
        raise LayoutError(f"{def_path}: no rows")
    return rows


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="Tcl plan for the spare stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit", type=int, default=0, help="plan only this many clusters (a trial)")
    parser.add_argument("--patch-from", metavar="DEF",
                        help="also plan for the 1.1 patch of this DEF: each of its gates finds a planned spare of its "
                             "function within reach of the point that it serves")
    parser.add_argument("--clock-buffer-beyond", type=float, default=0.0,
                        help="a cluster whose leaf lies farther than this (um) gets a clock buffer of its own; 0: none")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    layout = read_def(args.def_path, masters)
    rows = read_rows(args.def_path, layout.units_per_micron)
    cells = logic_cells(layout, exclude=is_spare_name)
    units = cell_units(layout, cells)
    free = Free(layout, rows)
    width = int(layout.die[2]) + 1
    height = int(layout.die[3]) + 1

    def points(selected):
        grid = numpy.zeros((height, width))
        for cell in selected:
            x, y = cell.centre
            grid[int(y), int(x)] += 1
        return grid

    def mix_width(mix):
        return sum(masters[master].width * count for master, count, _ in mix)

    free_grid = free.grid(width, height)
    # room for a cluster: free row length within a window of about 8 x 3.5 um
    room = numpy.zeros_like(free_grid)
    for dy in range(-2, 3):
        for dx in range(-4, 5):
            shifted = numpy.roll(numpy.roll(free_grid, dy, axis=0), dx, axis=1)
            room += shifted

    # clock leaves
    # Spare flops and the clock gate take the nearest ungated leaf of the core clock, or of
    # reg_clk in a register-port cluster, so that the timer sees every register clocked. A
    # leaf is a net of the tree whose loads are all register clock pins, never a net that
    # feeds a clock gate, a clock buffer or an SRAM.
    driver = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            cell = layout.cells.get(inst)
            if cell is not None and pin in masters[cell.master].outputs:
                driver[net] = cell
    leaves = defaultdict(list)
    for cell in layout.cells.values():
        if CLOCK_SINK.match(cell.master) and not is_spare_name(cell.name) and "CLK" in cell.pins:
            leaves[cell.pins["CLK"]].append(cell)
    leaf_domain = {}
    for net in leaves:
        loads = [(inst, pin) for inst, pin in layout.nets[net] if inst in layout.cells and driver.get(net) is not layout.cells[inst]]
        if not all(CLOCK_SINK.match(layout.cells[inst].master) and pin == "CLK" for inst, pin in loads):
            continue
        source, gated = net, False
        for _ in range(40):
            cell = driver.get(source)
            if cell is None:
                break
            gated |= cell.master.startswith("ICG")
            inputs = [pin for pin in ("A", "CLK") if pin in cell.pins]
            if not inputs:
                break
            source = cell.pins[inputs[0]]
        if not gated and source in ("core_clk", "reg_clk"):
            leaf_domain[net] = source
    if not leaf_domain:
        raise LayoutError("no ungated clock leaf found")
    # Clusters stand only where a leaf has a sink within reach of their clock pins.
    leaf_points = numpy.zeros((height, width))
    for net in leaf_domain:
        for sink in leaves[net]:
            x, y = sink.centre
            leaf_points[int(y), int(x)] += 1
    near_leaf = reach_map(leaf_points, int(CLOCK_REACH_UM)) > 0

    clusters = []

    def distance(cell, point):
        return abs(cell.centre[0] - point[0]) + abs(cell.centre[1] - point[1])

    def cover(targets, radius, mix, kind):
        remaining = list(targets)
        feasible = room >= 1.6 * mix_width(mix)
        for cluster in clusters:
            x, y = cluster["bin"]
            feasible[max(0, y - 3):y + 4, max(0, x - 5):x + 6] = False
        limit = int(radius - PLAN_MARGIN_UM)
        added = []
        while remaining:
            reached_map = reach_map(points(remaining), limit)
            # Where no leaf is near, as by the scan ports on the south edge, a cluster takes
            # a longer clock wire rather than leave cells out of reach.
            coverage = numpy.where(feasible & near_leaf, reached_map, -1)
            best = numpy.unravel_index(numpy.argmax(coverage), coverage.shape)
            if coverage[best] <= 0:
                coverage = numpy.where(feasible, reached_map, -1)
                best = numpy.unravel_index(numpy.argmax(coverage), coverage.shape)
            if coverage[best] <= 0:
                raise LayoutError(f"no room for a {kind} cluster within reach of {len(remaining)} cells, "
                                  f"first {remaining[0].name}")
            y, x = best
            reached = {cell.name for cell in remaining
                       if abs(int(cell.centre[0]) - x) + abs(int(cell.centre[1]) - y) <= limit}
            # Counted in the list's order, so that a tie goes the same way in every run.
            unit = Counter(units[cell.name] for cell in remaining if cell.name in reached).most_common(1)[0][0]
            added.append({"kind": kind, "centre": (x + 0.5, y + 0.5), "bin": (x, y), "unit": unit, "mix": mix})
            remaining = [cell for cell in remaining if cell.name not in reached]
            feasible[max(0, y - 3):y + 4, max(0, x - 5):x + 6] = False

        # A cluster whose targets all lie within reach of the others is dropped, the latest first.
        cell_bins = numpy.array([(int(cell.centre[0]), int(cell.centre[1])) for cell in targets])
        cluster_bins = numpy.array([cluster["bin"] for cluster in added])
        reach = (numpy.abs(cell_bins[:, None, 0] - cluster_bins[None, :, 0])
                 + numpy.abs(cell_bins[:, None, 1] - cluster_bins[None, :, 1])) <= limit
        kept = numpy.ones(len(added), dtype=bool)
        for index in reversed(range(len(added))):
            others = reach[:, kept].sum(axis=1) - reach[:, index]
            if numpy.all(others[reach[:, index]] > 0):
                kept[index] = False
        for cluster, keep in zip(added, kept):
            if keep:
                place(cluster)
                clusters.append(cluster)

    # the cells of a cluster in the free sites nearest its point, widest first
    def place(cluster):
        x, y = cluster["centre"]
        entries = []
        for master, count, label in cluster["mix"]:
            for index in range(count):
                entries.append((masters[master].width, master, f"{label}_{index}" if count > 1 else label))
        entries.sort(key=lambda entry: (-entry[0], entry[2]))
        cluster["cells"] = []
        for cell_width, master, label in entries:
            spot = free.take(cell_width, x, y)
            if spot is None:
                raise LayoutError(f"no free sites for a {cluster['kind']} cluster's {label} near ({x:.1f}, {y:.1f})")
            left, row_y = spot
            cluster["cells"].append((label, master, left, row_y, cell_width, free.covered_fill(left, cell_width, row_y)))
        xs = [left + cell_width / 2 for _, _, left, _, cell_width, _ in cluster["cells"]]
        ys = [row_y + free.height / 2 for _, _, _, row_y, _, _ in cluster["cells"]]
        cluster["actual"] = (sum(xs) / len(xs), sum(ys) / len(ys))
        cluster["extent"] = max(abs(a - cluster["actual"][0]) + abs(b - cluster["actual"][1]) for a, b in zip(xs, ys))

    def beyond(targets, radius, kind=None):
        return [cell for cell in targets
                if min((distance(cell, cluster["actual"]) for cluster in clusters
                        if kind is None or cluster["kind"] == kind), default=1e9) > radius]

    # Control clusters at the registers of the control units, datapath clusters within the
    # short reach of the MAC lanes, lane sums and output stage, then every other cell within
    # the common reach. Each pass is repeated on what the placed clusters' centroids miss.
    control_registers = [cell for cell in cells
                         if REGISTER.match(cell.master) and is_control_register(cell.name, units[cell.name])]
    tight = [cell for cell in cells if units[cell.name].startswith(TIGHT_UNITS)]
    passes = [(control_registers, REACH_UM, CONTROL_MIX, "control"),
              (tight, REACH_DATAPATH_UM, DATAPATH_MIX, "datapath"),
              (cells, REACH_UM, DATAPATH_MIX, None)]
    for targets, radius, mix, kind in passes:
        for attempt in range(5):
            missed = beyond(targets, radius, kind)
            if not missed:
                break
            cover(missed, radius - (attempt and 1.0), mix, kind or "datapath")
        if beyond(targets, radius, kind):
            raise LayoutError(f"{len(beyond(targets, radius, kind))} cells left beyond {radius:g} um of a cluster")
    # The register port runs on reg_clk, and only a cluster of its own takes a reg_clk leaf for
    # its flops. Where clusters of other units came to all its registers first, it gets one,
    # placed for the registers that lie farthest from the others.
    port_registers = [cell for cell in control_registers if units[cell.name] == "register_port"]
    if port_registers and not any(cluster["unit"] == "register_port" for cluster in clusters):
        cover(port_registers, REACH_UM, CONTROL_MIX, "control")
        if not any(cluster["unit"] == "register_port" for cluster in clusters):
            raise LayoutError("no register-port cluster could be placed")
    # The 1.1 patch is the reference change. Where a level asks for it, each patch gate must
    # find a planned spare of its function, not taken by another, within its reach of the point
    # that it serves in this layout, as make spare-mapping will judge; a cluster is added at
    # each point that finds none.
    if args.patch_from:
        from spare_mapping import patch_points

        class Target:
            def __init__(self, name, centre):
                self.name = name
                self.centre = centre

        source = read_def(args.patch_from, masters)
        patch, aim, reach, found = patch_points(source, layout)
        gates = [cell for cell in patch if not REGISTER.match(cell.master) and cell.name in aim]

        def unmapped():
            spares = [(function(master), (left + cell_width / 2, row_y + free.height / 2), f"{id(cluster)}{label}")
                      for cluster in clusters for label, master, left, row_y, cell_width, _ in cluster["cells"]]

            def near(cell, centre):
                return abs(centre[0] - aim[cell.name][0]) + abs(centre[1] - aim[cell.name][1]) <= reach[cell.name]

            candidates = {cell.name: [key for kind, centre, key in spares
                                      if kind == function(cell.master) and near(cell, centre)] for cell in gates}
            taken = set()
            missing = []
            for cell in sorted(gates, key=lambda cell: (len(candidates[cell.name]), cell.name)):
                free_keys = [key for key in candidates[cell.name] if key not in taken]
                if free_keys:
                    taken.add(free_keys[0])
                else:
                    missing.append(cell)
            return missing

        for cell in unmapped():
            nearest = min(sorted(found[cell.name]) or [None], key=lambda name: 0 if name is None else
                          abs(layout.cells[name].centre[0] - aim[cell.name][0]) + abs(layout.cells[name].centre[1] - aim[cell.name][1]))
            if nearest is None or nearest not in units:
                raise LayoutError(f"no unit for the point of {cell.name}")
            tight = reach[cell.name] == REACH_DATAPATH_UM
            cover([Target(nearest, aim[cell.name])], reach[cell.name] - 3.0, DATAPATH_MIX if tight else CONTROL_MIX,
                  "datapath" if tight else "control")
            print(f"spare plan: a cluster for {cell.name} at ({aim[cell.name][0]:.1f}, {aim[cell.name][1]:.1f})")
        left_out = unmapped()
        if left_out:
            raise LayoutError(f"the 1.1 patch finds no spare for {', '.join(cell.name for cell in left_out)}")
    if args.limit:
        del clusters[args.limit:]

    leaf_sinks = Counter()
    for cluster in clusters:
        sinks = sum(1 for _, master, *_ in cluster["cells"] if master.startswith(("SDF", "ICG")))
        options = sorted((min(distance(sink, cluster["actual"]) for sink in leaves[net]), source != "reg_clk", net)
                         for net, source in leaf_domain.items())
        own = [option for option in options if (option[1] == 0) == (cluster["unit"] == "register_port")]
        if own and own[0][0] <= CLOCK_REACH_UM:
            options = own
        for gap, _, net in options:
            if leaf_sinks[net] + sinks <= MAX_SPARE_SINKS:
                cluster["leaf"] = net
                cluster["leaf_distance"] = gap
                leaf_sinks[net] += sinks
                break
        else:
            raise LayoutError(f"no leaf left for a cluster at {cluster['actual']}")

    # A cluster far from its leaf gets a clock buffer beside it, fed from the leaf, so that the
    # long wire drives one buffer input and the spare flops see a sharp edge.
    if args.clock_buffer_beyond > 0:
        buffer_width = masters[CLOCK_BUFFER_MASTER].width
        for cluster in clusters:
            if cluster["leaf_distance"] <= args.clock_buffer_beyond:
                continue
            x, y = cluster["actual"]
            spot = free.take(buffer_width, x, y)
            if spot is None:
                raise LayoutError(f"no free sites for the clock buffer of a cluster near ({x:.1f}, {y:.1f})")
            left, row_y = spot
            cluster["clock_buffer"] = (left, row_y, free.covered_fill(left, buffer_width, row_y))

    # plan and report
    counters = Counter()
    lines = [f"# Spare-cell plan written by scripts/spare_plan.py from {Path(args.def_path).name}"]
    report = []
    for cluster in clusters:
        prefix = "c" if cluster["kind"] == "control" else "d"
        counters[prefix] += 1
        name = f"{PREFIX}{prefix}{counters[prefix]:03d}"
        x, y = cluster["actual"]
        lines.append(f"spare_cluster {name} {cluster['kind']} {cluster['unit']} {cluster['leaf']}")
        if "clock_buffer" in cluster:
            left, row_y, fill = cluster["clock_buffer"]
            lines.append(f"spare_clock clkbuf_{name} {CLOCK_BUFFER_MASTER} {left:.3f} {row_y:.3f} {free.orient[row_y]} "
                         f"{{{' '.join(fill)}}}")
        for label, master, left, row_y, _, fill in cluster["cells"]:
            lines.append(f"spare_cell {name}_{label} {master} {left:.3f} {row_y:.3f} {free.orient[row_y]} {{{' '.join(fill)}}}")
        report.append(f"{name} {cluster['kind']:8s} {cluster['unit']:19s} centroid ({x:6.1f}, {y:6.1f}) "
                      f"extent {cluster['extent']:4.1f} um, {len(cluster['cells'])} cells, clock {cluster['leaf']} "
                      f"{cluster['leaf_distance']:.1f} um away"
                      + (f" through clkbuf_{name}" if "clock_buffer" in cluster else ""))
    Path(args.plan).write_text("\n".join(lines) + "\n")
    spares = sum(len(cluster["cells"]) for cluster in clusters)
    summary = (f"{len(clusters)} clusters ({counters['c']} control, {counters['d']} datapath), {spares} cells, "
               f"{100 * spares / (len(cells) + spares):.2f}% of {len(cells) + spares} placed cells")
    Path(args.report).write_text(summary + "\n" + "\n".join(report) + "\n")
    print(f"spare plan: {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LayoutError as error:
        print(f"spare plan: {error}", file=sys.stderr)
        sys.exit(1)
