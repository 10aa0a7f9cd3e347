# Scales a layout picture down for the README and runs/ (run with klayout -zz -r).
import os
import sys

import pya


def fail(message):
    print(f"shrink_picture: {message}")
    sys.exit(1)


source = pya.QImage(os.environ["IN"])
if source.isNull():
    fail(f"cannot read {os.environ['IN']}")
# Cells to mark, as "x y" in um with an optional colour (rrggbb), one per line; the picture
# shows the die at RESOLUTION um per pixel with an even margin around it.
if os.environ.get("MARKS"):
    resolution = float(os.environ["RESOLUTION"])
    die_width, die_height = (float(value) for value in os.environ["DIE"].split())
    margin_x = (source.width() - die_width / resolution) / 2
    margin_y = (source.height() - die_height / resolution) / 2
    painter = pya.QPainter(source)
    pen = pya.QPen(pya.QColor(255, 0, 255))
    pen.setWidth(4)
    painter.setPen(pen)
    radius = float(os.environ.get("MARK_RADIUS", "12"))
    with open(os.environ["MARKS"]) as marks:
        for line in marks:
            words = line.split()
            x, y = float(words[0]), float(words[1])
            if len(words) > 2:
                pen.setColor(pya.QColor(int(words[2][0:2], 16), int(words[2][2:4], 16), int(words[2][4:6], 16)))
                painter.setPen(pen)
            column = margin_x + x / resolution
            row = source.height() - margin_y - y / resolution
            painter.drawEllipse(pya.QPointF(column, row), radius, radius)
    painter.end()

small = source.scaledToWidth(int(os.environ.get("WIDTH", "560")), pya.Qt.SmoothTransformation)
if not small.save(os.environ["OUT"], "PNG"):
    fail(f"cannot write {os.environ['OUT']}")
