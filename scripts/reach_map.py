# Draws the spare-cell reach map written by scripts/spare_reach.py --map (run with klayout -zz -r).
import os
import sys

import pya


def fail(message):
    print(f"reach_map: {message}")
    sys.exit(1)


# Map lines: "die WIDTH HEIGHT", "cell X Y RATIO" (distance over the cell's reach) and
# "cluster X Y KIND", in um.
scale = float(os.environ.get("PIXELS_PER_UM", "4"))
cells, clusters, die = [], [], None
try:
    with open(os.environ["MAP"]) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "die":
                die = (float(words[1]), float(words[2]))
            elif words[0] == "cell":
                cells.append((float(words[1]), float(words[2]), float(words[3])))
            elif words[0] == "cluster":
                clusters.append((float(words[1]), float(words[2]), words[3]))
except (OSError, KeyError, IndexError, ValueError) as error:
    fail(f"cannot read the map: {error}")
if die is None or not cells or not clusters:
    fail("the map has no die, cells or clusters")

width, height = int(die[0] * scale) + 1, int(die[1] * scale) + 1
image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor(24, 24, 24))
painter = pya.QPainter(image)

# cells by how much of their reach the nearest cluster takes
for x, y, ratio in cells:
    if ratio <= 0.5:
        colour = pya.QColor(40, 160, 60)
    elif ratio <= 1.0:
        colour = pya.QColor(230, 190, 40)
    else:
        colour = pya.QColor(230, 30, 30)
    painter.fillRect(pya.QRectF(x * scale - 1, height - y * scale - 1, 2, 2), colour)

# cluster centroids
pen = pya.QPen(pya.QColor(255, 255, 255))
pen.setWidth(2)
for x, y, kind in clusters:
    pen.setColor(pya.QColor(0, 200, 255) if kind == "control" else pya.QColor(255, 255, 255))
    painter.setPen(pen)
    column, row = x * scale, height - y * scale
    painter.drawLine(pya.QPointF(column - 5, row), pya.QPointF(column + 5, row))
    painter.drawLine(pya.QPointF(column, row - 5), pya.QPointF(column, row + 5))
painter.end()

if not image.save(os.environ["OUT"], "PNG"):
    fail(f"cannot write {os.environ['OUT']}")
