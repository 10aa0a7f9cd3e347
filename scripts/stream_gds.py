# Streams the routed DEF to GDS with the kit's cell layouts (run with klayout -zz -r).
import os
import sys

import pya

def_file = os.environ["DEF"]
out_file = os.environ["GDS"]
tech_file = os.environ["LYT"]
lef_files = os.environ["LEFS"].split()
gds_files = os.environ["CELL_GDS"].split()
black_boxes = set(os.environ.get("BLACK_BOXES", "").split())


# KLayout ends a script that raises SystemExit with a message with status 0, so a
# failure prints its reason and exits with a number.
def fail(reason):
    print(f"stream_gds: {reason}", file=sys.stderr)
    raise SystemExit(1)


# DEF with the kit's layer map
# The LEF paths are given in full here, because those in the technology file count
# from the DEF's folder and a wrong path loses the vias with only a warning.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options.dup()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"expected one top cell in {def_file}, found {len(tops)}")
top = tops[0]

# cell layouts
# Every cell but the top and the vias is emptied, then filled from the kit's GDS files.
# The SRAMs have no layout in the kit and stay empty, as black boxes.
placed = set()
for index in top.each_child_cell():
    placed.add(layout.cell(index).name)
for name in placed:
    if not name.startswith("VIA"):
        layout.cell(name).clear()
for path in gds_files:
    layout.read(path)

missing = []
for name in sorted(placed):
    cell = layout.cell(name)
    if name.startswith("VIA") or name in black_boxes:
        continue
    if cell.is_empty():
        missing.append(name)
if missing:
    fail("cells without a layout: " + " ".join(missing))

extra = [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for cell in extra:
    cell.prune_cell()
if len(layout.top_cells()) != 1:
    fail("the GDS would have more than one top cell")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(out_file, save)
print(f"stream_gds: {out_file}, top cell {top.name}, {len(placed)} cell types, "
      f"black boxes {' '.join(sorted(black_boxes & placed)) or 'none'}")
