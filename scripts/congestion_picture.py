# Draws the congestion map written by scripts/congestion_map.tcl (run with klayout -zz -r).
import os
import sys

import pya


def fail(message):
    print(f"congestion_picture: {message}")
    sys.exit(1)


# Map lines: "die WIDTH HEIGHT" and "gcell X0 Y0 X1 Y1 LOAD", in um, the load as a share of
# the tracks.
scale = float(os.environ.get("PIXELS_PER_UM", "4"))
gcells, die = [], None
try:
    with open(os.environ["MAP"]) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "die":
                die = (float(words[1]), float(words[2]))
            elif words[0] == "gcell":
                gcells.append(tuple(float(word) for word in words[1:6]))
            else:
                fail(f"unparsed line: {line.strip()}")
except (OSError, KeyError, IndexError, ValueError) as error:
    fail(f"cannot read the map: {error}")
if die is None or not gcells:
    fail("the map has no die or gcells")

width, height = int(die[0] * scale) + 1, int(die[1] * scale) + 1
image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor(0, 0, 0))
painter = pya.QPainter(image)

# blue below half of the tracks, through green and yellow to red at 90% and over
for x0, y0, x1, y1, load in gcells:
    share = min(load / 0.9, 1.0)
    if share < 0.5:
        colour = pya.QColor(20, int(40 + 300 * share), int(160 - 200 * share))
    else:
        colour = pya.QColor(int(40 + 430 * (share - 0.5)), int(190 - 300 * max(share - 0.75, 0)), 20)
    if load > 0.9:
        colour = pya.QColor(255, 0, 0)
    painter.fillRect(pya.QRectF(x0 * scale, height - y1 * scale, (x1 - x0) * scale + 1, (y1 - y0) * scale + 1), colour)
painter.end()

if not image.save(os.environ["OUT"], "PNG"):
    fail(f"cannot write {os.environ['OUT']}")
