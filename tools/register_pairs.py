#!/usr/bin/env python3
"""Register table of one unit: the 1.3 reference against the low-power unit's synthesis."""

import argparse
import json
import re
import sys
from collections import OrderedDict


def reference_registers(path):
    """Bits of the flip-flop words of a word-level reference, by the name of their output."""
    text = open(path).read()
    bits = OrderedDict()
    cells = {}
    lowest = {}
    for high, low, name in re.findall(r"^\s*(?:wire|input|output)\s+\[(\d+):(\d+)\]\s+(\\\S+|[\w$]+)\s*;", text, re.M):
        if int(high) < int(low):
            sys.exit(f"register_pairs: rising range of {name} in {path}")
        lowest[name.lstrip("\\")] = int(low)
    cell = re.compile(r"\\\$(?:a|s|)dffe?\s+#\((.*?)\)\s+(\S+)\s+\((.*?)\);", re.S)
    for parameters, cell_name, pins in cell.findall(text):
        width = re.search(r"\.WIDTH\(32'd(\d+)\)", parameters)
        output = re.search(r"\.Q\(\s*(\\\S+|[A-Za-z_][\w$]*)\s*\)", pins)
        clock = re.search(r"\.CLK\(\s*(\\\S+|[A-Za-z_][\w$]*)\s*\)", pins)
        if not width or not output:
            sys.exit(f"register_pairs: unread register cell in {path}: {pins.strip()[:80]}")
        name = output.group(1).lstrip("\\")
        count = int(width.group(1))
        cells[cell_name.lstrip("\\")] = []
        for index in range(count):
            bit = f"{name}[{lowest.get(name, 0) + index}]" if name in lowest else name
            bits[bit] = clock.group(1).lstrip("\\") if clock else ""
            cells[cell_name.lstrip("\\")].append(bit)
    return bits, cells


def pin_nets(pins):
    """Net of each pin of an instance."""
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", pins)}


def netlist_clocks(path, macro):
    """Clock net of every flip-flop, the clock gate cells by their output, and the macros."""
    text = open(path).read()
    flops = {}
    gates = {}
    macros = {}
    instance = re.compile(r"^\s+(\w+)\s+(\\\S+|[\w$]+)\s+\((.*?)\);", re.S | re.M)
    for master, name, pins in instance.findall(text):
        name = name.lstrip("\\")
        nets = pin_nets(pins)
        if master.startswith("ICG"):
            gates[nets["GCLK"]] = (name, nets)
        elif master == macro:
            macros[name] = nets
        elif master.startswith(("DFF", "SDF")) and "CLK" in nets:
            flops[name] = nets["CLK"]
    return flops, gates, macros


def ladder(path):
    """Source bit, fate and instance of each register bit of a synthesis."""
    rows = OrderedDict()
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "stage" and len(fields) == 4:
            continue
        if len(fields) != 6:
            sys.exit(f"register_pairs: unread line in {path}: {line.strip()}")
        rows[fields[0]] = (fields[1], fields[2], fields[5])
    return rows


def renamed(bit, rules):
    """The 1.3 name of a renamed bit: 'counter[N].count_q=count_q/16' maps counter[n].count_q[j] to count_q[16n+j]."""
    for rule in rules:
        source, target = rule.split("=")
        word, stride = target.split("/")
        pattern = re.escape(source).replace("N", r"(\d+)") + r"\[(\d+)\]$"
        match = re.match(pattern, bit)
        if match:
            return f"{word}[{int(match.group(1)) * int(stride) + int(match.group(2))}]"
    return None


def words(bits):
    """Bit names folded into words with their index ranges."""
    grouped = OrderedDict()
    for bit in bits:
        match = re.match(r"(.*)\[(\d+)\]$", bit)
        if match:
            grouped.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            grouped.setdefault(bit, [])
    parts = []
    for word, indexes in grouped.items():
        if not indexes:
            parts.append(word)
            continue
        indexes.sort()
        runs = []
        start = previous = indexes[0]
        for index in indexes[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            runs.append(f"{previous}:{start}" if previous != start else f"{start}")
            if index is not None:
                start = previous = index
        parts.append(f"{word}[{','.join(reversed(runs))}]")
    return ", ".join(parts) if parts else "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--ladder", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock", default="clock")
    parser.add_argument("--test-enable", default="test_enable")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--rename", action="append", default=[])
    parser.add_argument("--table", required=True)
    parser.add_argument("--guesses", help="report of a run that lists the pairs it takes")
    arguments = parser.parse_args()

    golden, cells = reference_registers(arguments.reference)
    golden_gates = set(name.lstrip("\\") for name in
                       re.findall(r"^\s+ICG\w*\s+(\\\S+|[\w$]+)\s+\(", open(arguments.reference).read(), re.M))
    source = ladder(arguments.ladder)
    flops, gate_cells, macros = netlist_clocks(arguments.netlist, arguments.macro)
    gates = {net: name for net, (name, nets) in gate_cells.items()}

    # An SRAM's clock gate has to open exactly with the SRAM's own chip enable pin.
    sram_gates = []
    for name, nets in sorted(macros.items()):
        if nets["clk"] == arguments.clock:
            continue
        if nets["clk"] not in gate_cells:
            sys.exit(f"register_pairs: the clock of {name} comes from neither {arguments.clock} nor a clock gate")
        gate, gate_nets = gate_cells[nets["clk"]]
        if gate_nets["CLK"] != arguments.clock or gate_nets["ENA"] != nets["ce_in"] \
                or gate_nets["SE"] != arguments.test_enable:
            sys.exit(f"register_pairs: {gate} in front of {name} does not open on its ce_in alone")
        sram_gates.append(gate)

    same, moved, gated, dropped, added = [], [], [], [], []
    partners = {}
    with open(arguments.table, "w") as table:
        table.write("# low-power bit\t1.3 bit\tpairing\tclock\n")
        for bit, (fate, instance, detail) in source.items():
            if fate != "kept":
                dropped.append(bit)
                partner = bit if bit in golden else renamed(bit, arguments.rename)
                if partner in golden:
                    partners[partner] = bit
                table.write(f"{bit}\t{partner or '-'}\t{fate} ({detail})\t-\n")
                continue
            clock = flops.get(instance)
            if clock is None:
                sys.exit(f"register_pairs: {instance} of the ladder is no flip-flop of {arguments.netlist}")
            gate = gates.get(clock)
            if bit in golden:
                partner, kind = bit, "name"
                same.append(bit)
            else:
                partner = renamed(bit, arguments.rename)
                if partner is None or partner not in golden:
                    added.append(bit)
                    table.write(f"{bit}\t-\tadded\t{gate or clock}\n")
                    continue
                kind = "renamed"
                moved.append(bit)
            if partner in partners:
                sys.exit(f"register_pairs: {partner} has two partners, {partners[partner]} and {bit}")
            partners[partner] = bit
            if gate and golden[partner] == arguments.clock:
                gated.append(bit)
            table.write(f"{bit}\t{partner}\t{kind}\t{gate or clock}\n")
        removed = [bit for bit in golden if bit not in partners]
        for bit in removed:
            table.write(f"-\t{bit}\tremoved\t{golden[bit]}\n")

    listed = agreed = 0
    if arguments.guesses:
        instances = {instance: bit for bit, (fate, instance, detail) in source.items() if fate == "kept"}
        report = json.load(open(arguments.guesses))
        for reason in report.get("reasons", []):
            if reason.get("code") != "guess":
                continue
            for line in reason["objects"]:
                unread = re.match(r"register (\S+?)(?:\[(\d+)\])? of the golden has no partner: no port rests on it$", line)
                if unread and unread.group(1) in cells:
                    golden_bit = cells[unread.group(1)][int(unread.group(2) or 0)]
                    if golden_bit not in partners or partners[golden_bit] not in dropped:
                        sys.exit(f"register_pairs: the proof leaves {golden_bit} without a partner, the names do not")
                    continue
                match = re.match(r"(\S+?)(?:\[(\d+)\])? is paired with (\S+)$", line)
                if not match or match.group(1) not in cells:
                    sys.exit(f"register_pairs: unread pair in {arguments.guesses}: {line}")
                golden_bit = cells[match.group(1)][int(match.group(2) or 0)]
                listed += 1
                if partners.get(golden_bit) != instances.get(match.group(3)):
                    sys.exit(f"register_pairs: the proof pairs {golden_bit} with {match.group(3)}, "
                             f"the names with {partners.get(golden_bit)}")
                agreed += 1
        if listed == 0:
            sys.exit(f"register_pairs: {arguments.guesses} lists no pairs")

    print(f"{arguments.unit}: {len(golden)} register bits in 1.3, {len(same) + len(moved) + len(added)} "
          f"in the low-power unit, {len(same)} paired by name, {len(moved)} by a renamed word")
    print(f"  renamed: {words(moved)}")
    print(f"  behind a new clock gate: {words(gated)}")
    print(f"  new clock gates: {', '.join(sorted(set(gates.values()) - golden_gates)) or 'none'}")
    print(f"  SRAM clock gates opened by their SRAM's own ce_in: {', '.join(sram_gates) or 'none'}")
    print(f"  removed from 1.3: {words(removed)}")
    print(f"  added: {words(added)}")
    print(f"  left out by synthesis as unread: {words(dropped)}")
    if arguments.guesses:
        print(f"  pairs that the proof lists: {agreed} of {listed} agree with the names")


if __name__ == "__main__":
    main()
