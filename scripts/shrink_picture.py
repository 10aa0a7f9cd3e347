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
small = source.scaledToWidth(int(os.environ.get("WIDTH", "560")), pya.Qt.SmoothTransformation)
if not small.save(os.environ["OUT"], "PNG"):
    fail(f"cannot write {os.environ['OUT']}")
