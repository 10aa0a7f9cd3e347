#!/usr/bin/env python3
"""Clock and data activity of each register group and SRAM, from a sign-off power run."""

from __future__ import annotations

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<pin>.+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = "fakeram7_64x256"
CLOCK_PORT = "core_clk"
BIT = re.compile(r"\[\d+\]")
SYNTH_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
REPLICA = re.compile(r"(u_(?:lane|bank))\d+")


class ActivityError(Exception):
    pass


def unescape(name: str) -> str:
    return name.replace("\\", "")


def read_activity(path: Path) -> dict[str, tuple[float, float]]:
    activity: dict[str, tuple[float, float]] = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise ActivityError(f"activity {path}: {error}") from error
    # The table ends where the commands that apply it begin.
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach "):
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise ActivityError(f"activity {path}:{number}: unparsed line: {line[:80]}")
        activity[unescape(match["pin"])] = (float(match["rate"]), float(match["duty"]))
    if not activity:
        raise ActivityError(f"activity {path}: no pins")
    return activity


def read_instances(path: Path) -> dict[str, tuple[str, float]]:
    instances: dict[str, tuple[str, float]] = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise ActivityError(f"instances {path}: {error}") from error
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise ActivityError(f"instances {path}: no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise ActivityError(f"instances {path}:{number}: unparsed line: {line[:80]}")
        try:
            instances[unescape(fields[0])] = (fields[1], float(fields[5]))
        except ValueError as error:
            raise ActivityError(f"instances {path}:{number}: {error}") from error
    return instances


def group_of(instance: str) -> str:
    name = SYNTH_SUFFIX.sub("", instance)
    name = BIT.sub("[*]", name)
    name = re.sub(r"(\[\*\])+$", "", name)
    return REPLICA.sub(r"\1*", name)


def pin_rate(activity: dict[str, tuple[float, float]], instance: str, pins: tuple[str, ...]) -> float:
    for pin in pins:
        if f"{instance}.{pin}" in activity:
            return activity[f"{instance}.{pin}"][0]
    raise ActivityError(f"no activity on {instance} pins {', '.join(pins)}")


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", type=Path, help="output folder of a sign-off run that made the power check")
    parser.add_argument("--minimum", type=int, default=8, help="smallest group listed")
    parser.add_argument("--tsv", type=Path, help="write every group to this table too")
    parser.add_argument("--gated-srams", action="store_true",
                        help="fail unless each SRAM's clock edges equal its chip-enable cycles within 0.5% of the cycles")
    arguments = parser.parse_args()

    try:
        activity = read_activity(arguments.signoff_out / "activity" / "activity.tcl")
        instances = read_instances(arguments.signoff_out / "power" / "instances.tsv")
        if CLOCK_PORT not in activity:
            raise ActivityError(f"no activity on the {CLOCK_PORT} port")
        cycle_rate = activity[CLOCK_PORT][0] / 2.0

        groups: dict[str, dict[str, float]] = defaultdict(lambda: defaultdict(float))
        srams = []
        gates = []
        for instance, (cell, power) in instances.items():
            if cell == MACRO:
                clock = pin_rate(activity, instance, ("clk",)) / 2.0 / cycle_rate
                enabled = activity[f"{instance}.ce_in"][1]
                written = activity[f"{instance}.we_in"][1]
                srams.append((instance, clock, enabled, written, power))
            elif CLOCK_GATE.match(cell):
                clock = pin_rate(activity, instance, ("CLK",)) / 2.0 / cycle_rate
                gated = pin_rate(activity, instance, ("GCLK",)) / 2.0 / cycle_rate
                gates.append((instance, clock, gated, power))
            elif REGISTER.match(cell):
                group = groups[group_of(instance)]
                clock = pin_rate(activity, instance, ("CLK",)) / 2.0 / cycle_rate
                change = pin_rate(activity, instance, ("QN", "Q")) / cycle_rate
                group["flops"] += 1
                group["clock"] += clock
                group["change"] += change
                group["change_max"] = max(group["change_max"], change)
                group["power"] += power
        if not groups:
            raise ActivityError("no registers in the power table")
    except (ActivityError, KeyError) as error:
        print(f"activity_groups FAIL: {error}")
        return 1

    rows = []
    for name, group in groups.items():
        flops = group["flops"]
        rows.append((name, int(flops), group["clock"] / flops, group["change"] / flops, group["change_max"],
                     group["power"] * 1e3))
    rows.sort(key=lambda row: -row[5])

    print(f"core_clk {cycle_rate / 1e6:.1f} MHz; fractions are per core cycle of the window")
    print()
    print("= SRAMs: clock edges, chip enable high, write enable high (fraction of cycles), power mW")
    for instance, clock, enabled, written, power in sorted(srams):
        print(f"{instance:40s} clock {clock:6.3f}  enabled {enabled:6.3f}  written {written:6.3f}  {power * 1e3:7.3f}")
    print()
    print("= clock gates: clock in, gated clock out (fraction of cycles), power mW")
    for instance, clock, gated, power in sorted(gates):
        print(f"{instance:60s} {clock:6.3f} {gated:6.3f}  {power * 1e3:7.4f}")
    print()
    print(f"= register groups of {arguments.minimum} or more flops: flops, clock pin edges, data changes "
          "(mean and busiest bit, per cycle), power mW")
    listed = 0
    for name, flops, clock, change, change_max, power in rows:
        if flops < arguments.minimum:
            continue
        listed += 1
        print(f"{name:64s} {flops:5d} {clock:6.3f} {change:6.3f} {change_max:6.3f} {power:7.3f}")
    gate_faults = [f"{instance} clock {clock:.3f} against chip enable {enabled:.3f}"
                   for instance, clock, enabled, _, _ in sorted(srams) if abs(clock - enabled) > 0.005]
    total_flops = sum(row[1] for row in rows)
    total_power = sum(row[5] for row in rows)
    print()
    print(f"{len(rows)} groups ({listed} listed), {total_flops} flops, {total_power:.3f} mW")
    if arguments.gated_srams:
        if len(srams) != 5:
            print(f"activity_groups FAIL: {len(srams)} SRAMs found, 5 expected")
            return 1
        if gate_faults:
            print(f"activity_groups FAIL: SRAM clock edges off their chip-enable cycles: {'; '.join(gate_faults)}")
            return 1
        print("activity_groups PASS: each SRAM's clock edges equal its chip-enable cycles")
    if arguments.tsv:
        with arguments.tsv.open("w") as table:
            table.write("group\tflops\tclock\tchange_mean\tchange_max\tpower_mw\n")
            for row in rows:
                table.write("\t".join([row[0], str(row[1])] + [f"{value:.4f}" for value in row[2:]]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
