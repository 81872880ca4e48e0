# Routed DEF to GDS: the DEF's wiring with the kit's cell layouts
#
#   klayout -zz -rd def=FINAL.def -rd gds="CELLS.gds ..." -rd output=FINAL.gds \
#       -rd platform=PLATFORM_DIR -rd empty="fake.*" -r flow/gds_merge.py

import os
import re
import sys

import pya


def fail(message):
    print("gds: FAIL " + message)
    sys.exit(1)


for name in ("def", "gds", "output", "platform", "empty"):
    if name not in globals():
        fail("no -rd " + name)

platform_dir = globals()["platform"]
def_file = globals()["def"]
cell_gds = globals()["gds"].split()
output_file = globals()["output"]
empty_pattern = re.compile(globals()["empty"])

# Layer map and LEFs from the platform's technology file
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform_dir, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeregfile_128x64.lef"),
    os.path.join(lef_dir, "fakeram7_64x256.lef"),
]
# Cells come in empty from the DEF and take their layout from the kit's GDS.
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    fail("the DEF gave %d top cells" % len(top_cells))
top = top_cells[0]
used = set(layout.cell(index).name for index in top.each_child_cell())

for path in cell_gds:
    if not os.path.isfile(path):
        fail("no cell layout " + path)
    layout.read(path)

# The kit's libraries bring every cell: keep those the design places.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not empty_pattern.match(cell.name):
        missing.append(cell.name)
if missing:
    fail("cells without a layout: " + " ".join(sorted(missing)[:20]))

empty = sorted(layout.cell(index).name for index in top.each_child_cell()
               if layout.cell(index).is_empty())
layout.write(output_file)
print("gds: %s, top cell %s, %d cell masters, %d left empty (%s)"
      % (output_file, top.name, len(used), len(empty), " ".join(empty)))
