#!/usr/bin/env python3
"""Compares a built abstract with a released one outside their obstructions."""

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


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("built")
    parser.add_argument("released")
    args = parser.parse_args()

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
