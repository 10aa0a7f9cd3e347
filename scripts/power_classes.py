#!/usr/bin/env python3
"""Power of a sign-off run by class of cell, from the sign-off's own per-instance power table."""

from __future__ import annotations

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 1e-3
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "placed_cells"]

KIT_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_BUFFER_NAME = re.compile(r"^(clkbuf_|sram_clock_buffer_|reg_clk_delay_)")
HOLD_NAME = re.compile(r"^(eco1[12]_)?hold")
SPARE_NAME = re.compile(r"^spare12_")

CLASSES = [
    ("sram", "SRAMs, Liberty power"),
    ("stated", "SRAMs, stated figure"),
    ("register", "registers"),
    ("clock", "clock tree"),
    ("buffer", "data buffers and inverters"),
    ("hold", "hold buffers"),
    ("logic", "combinational cells"),
    ("spare", "spare cells (1.2)"),
    ("physical", "no power (fill, tap)"),
]

# input and output pins of buffers, inverters and clock gates
CLOCK_ARCS = {"A": "Y", "CLK": "GCLK"}


class PowerError(Exception):
    pass


def read_config(path: Path) -> tuple[dict[str, float], set[str]]:
    stated: dict[str, float] = {}
    ports: set[str] = set()
    try:
        config = tomllib.loads(path.read_text())
        included = config.get("include")
        if included:
            stated, ports = read_config(Path(included))
        stated.update({cell: float(value) for cell, value in config.get("power", {}).get("macro_mw", {}).items()})
        ports.update(name for clock in config.get("timing", {}).get("clock", []) for name in clock["name"])
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise PowerError(f"configuration {path}: {error!r}") from error
    return stated, ports


def read_table(path: Path) -> dict[str, tuple[str, list[float]]]:
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise PowerError(f"power table: {error}") from error
    header = lines[0].split("\t") if lines else []
    if header != COLUMNS:
        unknown = [column for column in header if column not in COLUMNS]
        raise PowerError(f"{path}: header has columns {header}, unknown {unknown}, expected {COLUMNS}")

    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{len(fields)} fields")
            values = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError("not a finite number")
        except ValueError as error:
            raise PowerError(f"{path} line {number} not parsed ({error}): {line[:120]!r}") from error
        name, cell = fields[:2]
        internal, switching, leakage, total = values
        if not math.isclose(total, internal + switching + leakage, rel_tol=1e-6, abs_tol=1e-15):
            raise PowerError(f"{path} line {number}: {name} total {total:.6g} W is not the sum of its parts "
                             f"{internal + switching + leakage:.6g} W")
        if name in table:
            raise PowerError(f"{path} line {number}: {name} is listed twice")
        table[name] = (cell, values)
    return table


# DEF reading
# Names lose the escapes of the DEF, as they do in the power table. Only the connections
# before a net's first '+' are read, so the coordinates of its routing are skipped.
def read_def(path: Path) -> tuple[dict[str, str], dict[str, list[tuple[str, str]]]]:
    cells: dict[str, str] = {}
    nets: dict[str, list[tuple[str, str]]] = {}
    section = None
    net = None
    try:
        with path.open() as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = net = None
                    continue
                if section == "COMPONENTS" and words[0] == "-":
                    cells[words[1].replace("\\", "")] = words[2]
                elif section == "NETS":
                    if words[0] == "-":
                        net = words[1].replace("\\", "")
                        nets[net] = []
                        words = words[2:]
                    if net is None:
                        continue
                    for index, word in enumerate(words):
                        if word in ("+", ";"):
                            net = None
                            break
                        if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                            nets[net].append((words[index + 1].replace("\\", ""), words[index + 2]))
    except OSError as error:
        raise PowerError(f"DEF: {error}") from error
    if not cells or not nets:
        raise PowerError(f"{path}: no COMPONENTS or NETS section read")
    return cells, nets


# clock network
# From each clock port through buffers, inverters and clock gates. Returns the buffers
# and inverters that drive a net of it.
def clock_drivers(cells, nets, ports: set[str]) -> set[str]:
    pins: dict[str, dict[str, str]] = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pins.setdefault(instance, {})[pin] = net

    found_ports = {net for net, connections in nets.items() for instance, pin in connections
                   if instance == "PIN" and pin in ports}
    missing = ports - {pin for net in found_ports for instance, pin in nets[net] if instance == "PIN"}
    if missing:
        raise PowerError(f"clock ports {sorted(missing)} are not in the DEF")

    drivers = set()
    pending = list(found_ports)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for instance, pin in nets[net]:
            base = cells.get(instance, "")
            if not (BUFFER.match(base) or CLOCK_GATE.match(base)) or pin not in CLOCK_ARCS:
                continue
            output = pins[instance].get(CLOCK_ARCS[pin])
            if output is None:
                continue
            if BUFFER.match(base):
                drivers.add(instance)
            if output not in seen:
                seen.add(output)
                pending.append(output)
    return drivers


def classify(name, cell, stated, clock) -> str:
    if cell in stated:
        return "sram"
    if not KIT_CELL.search(cell):
        raise PowerError(f"{name}: cell {cell} is neither a kit cell nor an SRAM with a stated figure")
    if PHYSICAL.match(cell):
        return "physical"
    if SPARE_NAME.match(name):
        return "spare"
    if REGISTER.match(cell):
        return "register"
    if CLOCK_GATE.match(cell):
        return "clock"
    if BUFFER.match(cell):
        if name in clock or CLOCK_BUFFER_NAME.match(name):
            return "clock"
        if HOLD_NAME.match(name):
            return "hold"
        return "buffer"
    return "logic"


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="output folder of the sign-off run")
    parser.add_argument("--def", dest="def_file", type=Path, default=Path("build/sfb/eco.def"))
    parser.add_argument("--config", type=Path, default=Path("signoff/sfb.toml"))
    parser.add_argument("--csv", type=Path)
    options = parser.parse_args()

    try:
        table = read_table(options.run / "power" / "instances.tsv")
        try:
            report = json.loads((options.run / "report.json").read_text())["figures"]
        except (OSError, ValueError, KeyError) as error:
            raise PowerError(f"report: {error}") from error
        stated, ports = read_config(options.config)
        cells, nets = read_def(options.def_file)

        # The DEF must be the block that sign-off measured, or its clock nets mean nothing.
        stranger = sorted(name for name, (cell, _) in table.items() if cells.get(name) != cell)
        absent = sorted(set(cells) - set(table))
        if stranger or absent:
            raise PowerError(f"{options.def_file} is not the measured block: {len(stranger)} instances "
                             f"differ (first {stranger[:3]}), {len(absent)} absent (first {absent[:3]})")
        clock = clock_drivers(cells, nets, ports)
        stray = sorted(name for name, cell in cells.items() if CLOCK_BUFFER_NAME.match(name) and name not in clock)
        if stray:
            raise PowerError(f"{len(stray)} clock buffers are off the clock nets traced from {sorted(ports)} "
                             f"(first {stray[:3]})")

        sums = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _ in CLASSES}
        # Spare flops and clock gates count as sequential in the report, spare gates as combinational.
        spare_sequential = 0.0
        traced = 0
        for name, (cell, values) in table.items():
            key = classify(name, cell, stated, clock)
            if key == "physical" and any(values):
                raise PowerError(f"{name} ({cell}) is a fill or tap cell with {values[3]:.3g} W")
            if key == "clock" and BUFFER.match(cell) and not CLOCK_BUFFER_NAME.match(name):
                traced += 1
            sums[key][0] += 1
            for index, value in enumerate(values, start=1):
                sums[key][index] += 1e3 * value
            if key == "spare" and (REGISTER.match(cell) or CLOCK_GATE.match(cell)):
                spare_sequential += 1e3 * values[3]

        for cell in {cell for cell, _ in table.values() if cell in stated}:
            count = sum(1 for other, _ in table.values() if other == cell)
            sums["stated"][0] += count
            sums["stated"][4] += count * stated[cell]
        missing = [name for name in FIGURES if not isinstance(report.get(name), (int, float))]
        if missing:
            raise PowerError(f"report has no figure {missing}")
    except PowerError as error:
        print(f"power_classes FAIL: {error}")
        return 1

    # The stated figure's row counts the same SRAMs again, so its instances stay out of the total.
    total = [sum(sums[key][index] for key, _ in CLASSES) for index in range(5)]
    total[0] -= sums["stated"][0]
    rows = [(key, label, *sums[key]) for key, label in CLASSES] + [("total", "total", *total)]

    # table
    # The stated figure is given whole, without internal, switching and leakage parts.
    header = ["class", "instances", "internal mW", "switching mW", "leakage mW", "total mW", "share %"]
    text = [[label, str(count), *(["-"] * 3 if key == "stated" else [f"{value:.3f}" for value in parts]),
             f"{power:.3f}", f"{100 * power / total[4]:.1f}"]
            for key, label, count, *parts, power in rows]
    widths = [max(len(row[column]) for row in [header] + text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    print(f"Power by class of {options.run}, sign-off power analysis at TT on the workload's activity")
    print()
    print(rule)
    print(line(header))
    print(rule)
    for row in text[:-1]:
        print(line(row))
    print(rule)
    print(line(text[-1]))
    print(rule)
    print()
    gates = sum(1 for cell, _ in table.values() if CLOCK_GATE.match(cell))
    print(f"clock tree: {gates} clock gates and {len(clock)} buffers and inverters on the nets traced from "
          f"{', '.join(sorted(ports))}, of which {traced} not named as clock buffers")
    print(f"stated SRAM figure: {', '.join(f'{cell} {value:g} mW' for cell, value in sorted(stated.items()))}, "
          f"from {options.config}")

    if options.csv:
        options.csv.parent.mkdir(parents=True, exist_ok=True)
        with options.csv.open("w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["class", "instances", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
            for key, label, count, *parts, power in rows:
                writer.writerow([label, count, *([""] * 3 if key == "stated" else [f"{value:.4f}" for value in parts]),
                                 f"{power:.4f}"])

    # against the report
    checks = [
        ("power_mw", total[4]),
        ("internal_power_mw", total[1]),
        ("switching_power_mw", total[2]),
        ("leakage_power_mw", total[3]),
        ("macro_power_mw", sums["sram"][4] + sums["stated"][4]),
        ("clock_power_mw", sums["clock"][4]),
        ("sequential_power_mw", sums["register"][4] + spare_sequential),
        ("combinational_power_mw", sums["buffer"][4] + sums["hold"][4] + sums["logic"][4]
         + sums["spare"][4] - spare_sequential),
    ]
    failed = False
    for figure, value in checks:
        reported = report[figure]
        agrees = math.isclose(value, reported, rel_tol=TOLERANCE)
        failed |= not agrees
        print(f"{figure}: classes {value:.4f}, report {reported:.4f} {'agree' if agrees else 'DIFFER'}")
    cells_counted = total[0] - sums["sram"][0] - sums["physical"][0]
    print(f"placed_cells: classes {cells_counted}, report {report['placed_cells']} "
          f"{'agree' if cells_counted == report['placed_cells'] else 'DIFFER'}")
    failed |= cells_counted != report["placed_cells"]

    if failed:
        print("power_classes FAIL: the classes disagree with the report's figures (0.1% allowed on power)")
        return 1
    print("power_classes PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
