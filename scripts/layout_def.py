"""Reads a placed DEF with the cell library's LEF, and names the unit that each cell serves."""

from __future__ import annotations

import re
from collections import Counter, deque
from dataclasses import dataclass, field
from pathlib import Path


class LayoutError(Exception):
    pass


@dataclass
class Master:
    name: str
    width: float
    height: float
    outputs: set[str] = field(default_factory=set)
    inputs: set[str] = field(default_factory=set)


@dataclass
class Cell:
    name: str
    master: str
    x: float
    y: float
    width: float
    height: float
    pins: dict[str, str] = field(default_factory=dict)

    @property
    def centre(self) -> tuple[float, float]:
        return self.x + self.width / 2, self.y + self.height / 2


def read_lef(paths) -> dict[str, Master]:
    masters: dict[str, Master] = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1], 0.0, 0.0)
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                (master.outputs if words[1] in ("OUTPUT", "INOUT") else master.inputs).add(pin)
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    if not masters:
        raise LayoutError("no cell read from the LEF files")
    return masters


@dataclass
class Layout:
    die: tuple[float, float, float, float]
    cells: dict[str, Cell]
    nets: dict[str, list[tuple[str, str]]]
    masters: dict[str, Master]
    units_per_micron: int


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\b.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name: str) -> str:
    return name.replace("\\", "")


def read_def(path, masters: dict[str, Master]) -> Layout:
    cells: dict[str, Cell] = {}
    nets: dict[str, list[tuple[str, str]]] = {}
    die = None
    units = None
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = tuple(value / units for value in numbers[:4])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            stripped = line.strip()
            if stripped.startswith("-"):
                statement = stripped
            elif statement:
                statement += " " + stripped
            if not statement.endswith(";"):
                continue
            if section == "components":
                match = COMPONENT.match(statement)
                if match:
                    name, master_name, x, y, _ = match.groups()
                    master = masters.get(master_name)
                    if master is None:
                        raise LayoutError(f"no LEF cell {master_name} for {name}")
                    cells[unescape(name)] = Cell(unescape(name), master_name, int(x) / units, int(y) / units,
                                                 master.width, master.height)
            else:
                head = statement.split("+", 1)[0]
                name = head.split()[1]
                pins = [(unescape(inst), pin) for inst, pin in CONNECTION.findall(head)]
                nets[unescape(name)] = pins
                for inst, pin in pins:
                    if inst in cells:
                        cells[inst].pins[pin] = unescape(name)
            statement = ""
    if die is None or units is None:
        raise LayoutError(f"{path}: no DIEAREA or UNITS line")
    if not cells or not nets:
        raise LayoutError(f"{path}: no components or no nets read")
    return Layout(die, cells, nets, masters, units)


FILL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|sram_clock_buffer|reg_clk_delay|core_clk_)")


def is_fill_or_tap(cell: Cell) -> bool:
    return bool(FILL.match(cell.master))


def is_macro(cell: Cell) -> bool:
    return cell.master.startswith("fakeram")


# Register names keep the RTL hierarchy; the first level names the unit.
UNIT_PATTERNS = [
    (r"^u_register_port\.|^u_register_reset_sync\.", "register_port"),
    (r"^u_core_access\.|^u_core_reset_sync\.", "core_access"),
    (r"^u_sequencer\.|^u_counters\.", "sequencer"),
    (r"^u_coefficients\.(?:tap\d\.)?(?:operand\d*_q|stage_q)", "coefficient_capture"),
    (r"^u_coefficients\.", "coefficient_loader"),
    (r"^u_lane(\d)\.", "lane{0}"),
    (r"^(?:tap\d\.)?u_bank(\d)\.", "bank{0}"),
    (r"^u_line_registers\.", "line_registers"),
    (r"^u_input\.|^u_delay_line\.", "input"),
    (r"^scan_lockup_|^scan_out_buffer", "scan"),
]


def named_unit(name: str) -> str | None:
    for pattern, unit in UNIT_PATTERNS:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups())
    if CLOCK_NAME.match(name):
        return "clock"
    return None


def logic_cells(layout: Layout, exclude=None) -> list[Cell]:
    """Every placed standard cell but fill, taps and the SRAMs (and cells that EXCLUDE matches)."""
    return [cell for cell in layout.cells.values()
            if not is_fill_or_tap(cell) and not is_macro(cell) and not (exclude and exclude(cell.name))]


def cell_units(layout: Layout, cells: list[Cell]) -> dict[str, str]:
    """Unit of each cell: a register's from its name, a gate's from the registers that it feeds,
    or failing that from the registers that feed it, or from the nearest cell with a unit."""
    masters = layout.masters
    units: dict[str, str] = {}
    for cell in cells:
        unit = named_unit(cell.name)
        if unit and (REGISTER.match(cell.master) or unit in ("clock", "scan")):
            units[cell.name] = unit

    # A gate that feeds registers only through their scan pins, or feeds a scan output,
    # belongs to the scan path.
    def neighbours(cell: Cell, forward: bool):
        master = masters[cell.master]
        pins = master.outputs if forward else master.inputs
        for pin in pins:
            net = cell.pins.get(pin)
            if net is None:
                continue
            for other, other_pin in layout.nets.get(net, []):
                if forward and other == "PIN" and other_pin.startswith("scan_out"):
                    yield None, other_pin
                if other == cell.name or other not in layout.cells:
                    continue
                other_master = masters[layout.cells[other].master]
                if forward and other_pin in other_master.inputs:
                    yield other, other_pin
                if not forward and other_pin in other_master.outputs:
                    yield other, other_pin

    def search(cell: Cell, forward: bool) -> str | None:
        seen = {cell.name}
        queue = deque([(cell.name, 0)])
        found: Counter = Counter()
        depth_found = None
        while queue:
            name, depth = queue.popleft()
            if depth_found is not None and depth > depth_found:
                break
            for other, other_pin in neighbours(layout.cells[name], forward):
                if other is None:
                    found["scan"] += 1
                    depth_found = depth
                    continue
                if other in seen:
                    continue
                seen.add(other)
                other_cell = layout.cells[other]
                if other in units and REGISTER.match(other_cell.master):
                    found["scan" if forward and other_pin in ("SI", "SE") else units[other]] += 1
                    depth_found = depth
                elif not REGISTER.match(other_cell.master) and not is_macro(other_cell) and depth < 40:
                    queue.append((other, depth + 1))
        if not found:
            return None
        return sorted(found.items(), key=lambda item: (-item[1], item[0]))[0][0]

    pending = []
    for cell in cells:
        if cell.name in units:
            continue
        unit = search(cell, True) or search(cell, False)
        if unit:
            units[cell.name] = unit
        else:
            pending.append(cell)

    # the rest (ties, cells on ports alone) from the nearest cell with a unit, by 10 um bins
    bins: dict[tuple[int, int], list[Cell]] = {}
    for cell in cells:
        if cell.name in units:
            x, y = cell.centre
            bins.setdefault((int(x // 10), int(y // 10)), []).append(cell)
    for cell in pending:
        x, y = cell.centre
        best = None
        for ring in range(0, 30):
            for bx in range(int(x // 10) - ring, int(x // 10) + ring + 1):
                for by in range(int(y // 10) - ring, int(y // 10) + ring + 1):
                    for other in bins.get((bx, by), []):
                        ox, oy = other.centre
                        distance = abs(ox - x) + abs(oy - y)
                        if best is None or distance < best[0]:
                            best = (distance, units[other.name])
            if best is not None:
                break
        if best is None:
            raise LayoutError(f"no unit found for {cell.name}")
        units[cell.name] = best[1]
    return units
