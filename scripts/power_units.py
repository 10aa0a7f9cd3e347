#!/usr/bin/env python3
"""Power of a sign-off run by unit of the design, from the sign-off's per-instance power table.

Synthesis flattens the block, so registers keep their unit's name and most logic cells do
not. A cell without a unit's name is given the unit of the first named cells that its
outputs reach, searched forward through the netlist; the clock tree is a unit of its own.
"""

from __future__ import annotations

import argparse
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s+\((.*)$")
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_NAME = re.compile(r"^(clkbuf_|clknet_|sram_clock_buffer_|reg_clk_delay_)")
SPARE_NAME = re.compile(r"^spare12_")
UNIT = re.compile(r"^(?:tap\d+\.)?(u_[a-z_]+?)(\d*)(?:\.|$)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SEARCH_DEPTH = 12


class UnitError(Exception):
    pass


def unit_of(name: str) -> str | None:
    if CLOCK_NAME.match(name):
        return "clock tree"
    if SPARE_NAME.match(name):
        return "spare cells"
    match = UNIT.match(name)
    if not match:
        return None
    base = match.group(1)
    if base in ("u_lane", "u_bank"):
        return {"u_lane": "lanes", "u_bank": "window banks"}[base]
    return base + match.group(2)


def read_table(path: Path) -> dict[str, tuple[str, float]]:
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise UnitError(f"instances {path}: {error}") from error
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise UnitError(f"instances {path}: no header")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise UnitError(f"instances {path}:{number}: unparsed line")
        try:
            table[fields[0].replace("\\", "")] = (fields[1], float(fields[5]))
        except ValueError as error:
            raise UnitError(f"instances {path}:{number}: {error}") from error
    return table


def read_netlist(path: Path) -> tuple[set[str], dict[str, list[str]], dict[str, list[str]]]:
    """The instances, the output nets of each and the instances that load each net."""
    try:
        text = path.read_text()
    except OSError as error:
        raise UnitError(f"netlist {path}: {error}") from error
    instances: set[str] = set()
    outputs: dict[str, list[str]] = defaultdict(list)
    loads: dict[str, list[str]] = defaultdict(list)
    for statement in text.split(";"):
        statement = statement.strip()
        match = INSTANCE.match(statement.replace("\n", " "))
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        name = match.group(2).replace("\\", "")
        instances.add(name)
        for pin, net in CONNECTION.findall(match.group(3)):
            net = net.strip().replace("\\", "")
            if not net:
                continue
            if pin in OUTPUT_PINS:
                outputs[name].append(net)
            else:
                loads[net].append(name)
    if not outputs:
        raise UnitError(f"netlist {path}: no instances")
    return instances, outputs, loads


def search_unit(name: str, outputs, loads) -> str | None:
    seen = {name}
    frontier = deque([(name, 0)])
    while frontier:
        current, depth = frontier.popleft()
        if depth >= SEARCH_DEPTH:
            continue
        found = Counter()
        following = []
        for net in outputs.get(current, []):
            for load in loads.get(net, []):
                if load in seen:
                    continue
                seen.add(load)
                unit = unit_of(load)
                if unit and unit != "clock tree":
                    found[unit] += 1
                else:
                    following.append(load)
        if found:
            return found.most_common(1)[0][0]
        frontier.extend((load, depth + 1) for load in following)
    return None


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff_out", type=Path)
    parser.add_argument("--netlist", type=Path, required=True, help="netlist of the block that the run judged")
    parser.add_argument("--stated-mw", type=float, default=5.0, help="stated power of each SRAM, added to its unit")
    arguments = parser.parse_args()
    try:
        table = read_table(arguments.signoff_out / "power" / "instances.tsv")
        instances, outputs, loads = read_netlist(arguments.netlist)
        power: dict[str, float] = defaultdict(float)
        count: Counter = Counter()
        unplaced = 0
        for name, (cell, watts) in table.items():
            if PHYSICAL.match(cell):
                continue
            unit = unit_of(name)
            if unit is None:
                if name not in instances:
                    raise UnitError(f"{name} is in the power table but not in the netlist")
                unit = search_unit(name, outputs, loads)
            if unit is None:
                unit = "(reaches no unit)"
                unplaced += 1
            power[unit] += watts * 1e3
            count[unit] += 1
            if cell.startswith("fakeram7_"):
                power[unit] += arguments.stated_mw
        total = sum(power.values())
    except UnitError as error:
        print(f"power_units FAIL: {error}")
        return 1
    print(f"Power by unit of {arguments.signoff_out}, SRAMs with their stated {arguments.stated_mw} mW each")
    print()
    print(f"{'unit':28s} {'cells':>7s} {'mW':>8s} {'share %':>8s}")
    for unit, value in sorted(power.items(), key=lambda item: -item[1]):
        print(f"{unit:28s} {count[unit]:7d} {value:8.3f} {100.0 * value / total:8.1f}")
    print(f"{'total':28s} {sum(count.values()):7d} {total:8.3f}")
    print()
    print(f"power_units PASS: {unplaced} cells reach no unit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
