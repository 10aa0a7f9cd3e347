#!/usr/bin/env python3
"""Compares a built abstract with a released one outside their obstructions, or for an outline
of its own by each pin's edge, layer and order."""

from __future__ import annotations

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"^  PIN (\S+)$")


def read_abstract(path: str) -> tuple[list[str], list[str]]:
    """The lines of the abstract without the first (the generator's) line and the OBS section,
    and its pin names in order."""
    lines = Path(path).read_text().splitlines()[1:]
    try:
        first = lines.index("  OBS")
        last = lines.index("  END", first)
    except ValueError:
        raise ValueError(f"{path} has no OBS section") from None
    kept = lines[:first] + lines[last + 1:]
    pins = [match.group(1) for match in map(PIN.match, kept) if match]
    if not pins:
        raise ValueError(f"{path} has no pins")
    return kept, pins


def pin_edges(path: str) -> tuple[dict[str, str], dict[str, list[str]]]:
    """Each signal pin's edge and layer, and the pins of each edge in their order along it."""
    text = Path(path).read_text()
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;$", text, re.M)
    if not size:
        raise ValueError(f"{path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    places = {}
    for match in re.finditer(r"^  PIN (\S+)$(.*?)^  END \1$", text, re.M | re.S):
        name, body = match.groups()
        if "USE SIGNAL" not in body:
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if len(shapes) != 1:
            raise ValueError(f"pin {name} of {path} is not one rectangle")
        layer, *rect = shapes[0]
        x0, y0, x1, y1 = map(float, rect)
        if x0 <= 0:
            edge, along = "west", (y0 + y1) / 2
        elif x1 >= width:
            edge, along = "east", (y0 + y1) / 2
        elif y1 >= height:
            edge, along = "north", (x0 + x1) / 2
        elif y0 <= 0:
            edge, along = "south", (x0 + x1) / 2
        else:
            edge, along = "inside", x0
        places[name] = (edge, layer, along)
    if not places:
        raise ValueError(f"{path} has no signal pins")
    edges = {}
    for name, (edge, _, along) in sorted(places.items(), key=lambda item: item[1][2]):
        edges.setdefault(edge, []).append(name)
    return {name: f"{edge} {layer}" for name, (edge, layer, _) in places.items()}, edges


def compare_edges(built_path: str, released_path: str) -> int:
    """An outline of its own keeps the released pins on their edges and layers, in their order."""
    try:
        built, built_edges = pin_edges(built_path)
        released, released_edges = pin_edges(released_path)
    except (OSError, ValueError) as error:
        print(f"abstract FAIL: {error}")
        return 1
    if set(built) != set(released):
        print(f"abstract FAIL: pins differ: {sorted(set(built) ^ set(released))[:5]}")
        return 1
    moved = sorted(name for name in built if built[name] != released[name])
    if moved:
        print(f"abstract FAIL: {len(moved)} pins off their released edge or layer, first {moved[0]}: "
              f"{built[moved[0]]} against {released[moved[0]]}")
        return 1
    for edge, names in released_edges.items():
        if built_edges.get(edge) != names:
            index = next(index for index, (one, other) in enumerate(zip(built_edges.get(edge, []) + [""], names + [""]))
                         if one != other)
            print(f"abstract FAIL: the {edge} edge's order differs at place {index + 1}: "
                  f"{built_edges.get(edge, [])[index:index + 1]} against {names[index:index + 1]}")
            return 1
    counts = ", ".join(f"{len(names)} {edge}" for edge, names in sorted(released_edges.items()))
    print(f"abstract PASS: {len(built)} pins on the released edges and layers in the released order ({counts})")
    return 0


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("built")
    parser.add_argument("released")
    parser.add_argument("--edges", action="store_true",
                        help="for an outline of its own: compare only each pin's edge, layer and order")
    args = parser.parse_args()
    if args.edges:
        return compare_edges(args.built, args.released)

    try:
        built, built_pins = read_abstract(args.built)
        released, released_pins = read_abstract(args.released)
    except (OSError, ValueError) as error:
        print(f"abstract FAIL: {error}")
        return 1

    if built_pins != released_pins:
        moved = next(index for index, (one, other) in enumerate(zip(built_pins + [""], released_pins + [""])) if one != other)
        print(f"abstract FAIL: pin order differs at pin {moved + 1}: {built_pins[moved:moved + 1]} "
              f"against {released_pins[moved:moved + 1]} ({len(built_pins)} and {len(released_pins)} pins)")
        return 1

    pin = None
    for number, (one, other) in enumerate(zip(built, released), 1):
        match = PIN.match(other)
        if match:
            pin = match.group(1)
        if one != other:
            print(f"abstract FAIL: line {number} differs{f' in pin {pin}' if pin else ''}: '{one.strip()}' "
                  f"against '{other.strip()}'")
            return 1
    if len(built) != len(released):
        print(f"abstract FAIL: {len(built)} lines outside the obstructions against {len(released)}")
        return 1
    print(f"abstract PASS: outline, {len(built_pins)} pins and their order equal the released abstract's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
