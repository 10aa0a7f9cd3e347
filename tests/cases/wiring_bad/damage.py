#!/usr/bin/env python3
"""Writes bad inputs for scripts/wiring_changes.py from a metal-only step's DEF and its list of touched nets."""

import sys
from pathlib import Path

after, touched, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
out.mkdir(parents=True, exist_ok=True)

# a touched net left off the list
names = [line for line in touched.read_text().splitlines() if line.strip() and not line.startswith("#")]
(out / "short.txt").write_text("\n".join(names[1:]) + "\n")
(out / "short.expect").write_text(names[0] + "\n")

# a cell moved by one site, and a line that no DEF reader takes
text = after.read_text()
lines = text.split("\n")
start = lines.index(next(line for line in lines if line.startswith("COMPONENTS ")))
for index in range(start + 1, len(lines)):
    words = lines[index].split()
    if len(words) > 8 and words[0] == "-" and "PLACED" in words and not words[1].startswith(("FILLER", "TAP", "spare12_")):
        at = words.index("PLACED")
        cell = words[1]
        words[at + 2] = str(int(words[at + 2]) + 54)
        lines[index] = "    " + " ".join(words)
        break
else:
    sys.exit("damage: no placed cell found")
(out / "moved.def").write_text("\n".join(lines))
(out / "moved.expect").write_text(cell + "\n")
lines = text.split("\n")
lines.insert(start + 1, "    this is no DEF statement ;")
(out / "stray.def").write_text("\n".join(lines))
