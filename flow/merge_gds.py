# GDS of the routed block: the DEF's wires and vias with the cells' own layouts
#
# Run as: klayout -zz -r flow/merge_gds.py -rd platform=DIR -rd def=FILE -rd gds=FILE

import glob
import os
import re
import sys

import pya

# Every name that klayout -rd sets is a global of this script
platform_dir = globals()["platform"]
def_path = globals()["def"]
gds_path = globals()["gds"]

# Cells that may stay empty
# The SRAM views of the kit have no layout: they stay black boxes of their
# LEF outline, as sign-off expects.
black_boxes = re.compile(r"^(fakeram|fakeregfile)")


def fail(message):
    print("merge_gds: " + message)
    sys.exit(1)


# Libraries
lef_dir = os.path.join(platform_dir, "lef")
tech_lef = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "SL", "R")]
macro_lefs = [os.path.join(lef_dir, name + ".lef") for name in ("fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64")]
cell_gds = [os.path.join(platform_dir, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("L", "SL", "R")]
for path in [tech_lef] + cell_lefs + macro_lefs + cell_gds + [def_path]:
    if not os.path.isfile(path):
        fail("missing " + path)

# Masters that LEF defines, whose abstracts give way to their layouts
masters = set()
for path in cell_lefs + macro_lefs:
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                masters.add(found.group(1))

# Reading the DEF with the platform's layer map
# The technology file names its LEF by a path from the flow's folder, so
# the LEF files are given here in full.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [tech_lef] + cell_lefs + macro_lefs
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.dbu = lefdef.dbu
layout.read(def_path, options)
tops = [cell for cell in layout.top_cells()]
if len(tops) != 1:
    fail("the DEF gave %d top cells" % len(tops))
top = tops[0]

# Cells' own layouts in place of their abstracts
used = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in masters:
        cell.clear()
        used.add(cell.name)
for path in cell_gds:
    layout.read(path)

# Every used cell has a layout, the SRAMs aside
empty = sorted(name for name in used if layout.cell(name).is_empty())
missing = [name for name in empty if not black_boxes.match(name)]
if missing:
    fail("no layout for " + " ".join(missing))
for name in empty:
    print("merge_gds: %s kept as a black box" % name)

# Only the design's own tree goes into the file
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(gds_path, save)
print("merge_gds: wrote %s, top cell %s, %d cell masters, dbu %g" % (gds_path, top.name, len(used), layout.dbu))
