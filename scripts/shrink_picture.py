# Scales a layout picture down for the README and runs/ (run with klayout -zz -r).
import os
import pya

source = pya.QImage(os.environ["IN"])
if source.isNull():
    raise SystemExit(f"cannot read {os.environ['IN']}")
small = source.scaledToWidth(int(os.environ.get("WIDTH", "560")), pya.Qt.SmoothTransformation)
if not small.save(os.environ["OUT"], "PNG"):
    raise SystemExit(f"cannot write {os.environ['OUT']}")
