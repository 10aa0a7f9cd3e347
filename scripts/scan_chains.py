#!/usr/bin/env python3
"""Traces the scan chains of a stitched gate-level netlist and writes their lengths for the shift simulation."""

from __future__ import annotations

import argparse
import fnmatch
import re
import sys
from pathlib import Path

from netlist import NetlistError, read_netlist

# Spare flops stay off the chains until a metal-only change uses them.
SPARE_FLOPS = "spare12_*_sdfh_*"
LISTED = 20


# A spare flop counts as one only while D, SI and SE are on its cluster's low tie net.
def counted_spare(name, pins):
    if not fnmatch.fnmatchcase(name, SPARE_FLOPS):
        return False
    cluster = name.rsplit("_sdfh_", 1)[0]
    return all(pins.get(pin, "").lstrip("\\") == f"{cluster}_low" for pin in ("D", "SI", "SE"))


def loads_by_net(instances):
    loads: dict[str, list[tuple[str, str, str]]] = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, master, pin))
    return loads


# chain step
# A scan flop passes SI to QN and inverts, and a lockup latch passes D to Q. Buffers and
# inverters between them are followed, and a functional load of the net is passed over.
def successors(net, instances, loads, aliases, port):
    found = []
    nets = [(net, 0)]
    seen = set()
    while nets:
        net, parity = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        if aliases.get(port) == net or net == port:
            found.append(("port", port, "", parity))
        for name, master, pin in loads.get(net, []):
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", name, "QN", parity ^ 1))
            elif master.startswith("DLL") and pin == "D":
                found.append(("latch", name, "Q", parity))
            elif re.match(r"(BUF|HB|CKBUF|INV|CKINV)", master) and pin == "A":
                output = instances[name][1].get("Y")
                if output:
                    nets.append((output, parity ^ ("INV" in master)))
    return found


def trace(chain, instances, loads, aliases):
    port = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    length = latches = parity = 0
    flops = []
    for _ in range(len(instances) + 2):
        steps = successors(net, instances, loads, aliases, port)
        if len(steps) != 1:
            raise NetlistError(f"chain {chain} breaks after {length} flops at net {net} ({len(steps)} successors)")
        kind, name, output, inverts = steps[0]
        parity ^= inverts
        if kind == "port":
            return length, latches, parity, flops
        if kind == "flop":
            length += 1
            flops.append(name)
        elif kind == "latch":
            latches += 1
        net = instances[name][1].get(output)
        if not net:
            raise NetlistError(f"chain {chain} ends at an open output of {name}")
    raise NetlistError(f"chain {chain} loops")


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--balance", type=float, default=0.02)
    parser.add_argument("--hex", type=Path, help="chain table for the shift simulation")
    options = parser.parse_args()

    try:
        instances, aliases = read_netlist(options.netlist)
        loads = loads_by_net(instances)
        chains = [trace(chain, instances, loads, aliases) for chain in range(options.chains)]
    except (OSError, NetlistError) as error:
        print(f"scan_chains FAIL: {error}")
        return 1

    # every scan flop on exactly one chain
    scan_flops = {name for name, (master, _) in instances.items() if master.startswith("SDF")}
    chained = [name for chain in chains for name in chain[3]]
    twice = len(chained) - len(set(chained))
    off = scan_flops - set(chained)
    spares = {name for name in off if counted_spare(name.lstrip("\\"), instances[name][1])}
    unchained = len(off - spares)

    for chain, (length, latches, parity, _) in enumerate(chains):
        print(f"chain {chain:2d}  {length:5d} flops  {latches} lockup latches  {'inverting' if parity else 'non-inverting'}")
    lengths = [chain[0] for chain in chains]
    shortest, longest = min(lengths), max(lengths)
    balanced = shortest > 0 and longest <= shortest * (1 + options.balance)
    for name in sorted(off - spares)[:LISTED]:
        print(f"scan flop off the chains: {name}")
    print(f"{len(spares)} spare flops off the chains by pattern {SPARE_FLOPS} "
          "(spare flops stay off the chains until a metal-only change uses them)")
    figure = (f"{options.chains} chains of {shortest} to {longest} flops, {len(scan_flops)} scan flops, "
              f"{unchained} off the chains, {twice} on two chains, {len(spares)} spare flops off the chains")
    if not balanced or unchained or twice:
        print(f"scan_chains FAIL: {figure} (lengths within {100 * options.balance:g}%)")
        return 1

    if options.hex:
        options.hex.parent.mkdir(parents=True, exist_ok=True)
        rows = [f"{(parity << 16) | length:05x}" for length, _, parity, _ in chains]
        options.hex.write_text("// Written by scripts/scan_chains.py: parity << 16 | length, one chain a line\n"
                               + "\n".join(rows) + "\n")
    print(f"scan_chains PASS: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
