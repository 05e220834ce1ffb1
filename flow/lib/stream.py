# ==============================================================================
# stream.py : GDS of a final DEF with the cells' own layouts
# ==============================================================================
# Run as: klayout -zz -r stream.py -rd def=F.def -rd out=F.gds -rd tech=T.lyt
#         -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds"

import os
import sys

import pya

# Layer map and reader options of the platform's technology
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology names its LEF relative to the DEF's folder, so every LEF is
# given by absolute path here, and cell layouts come from the GDS files.
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.macro_layout_files = [os.path.abspath(path) for path in gds.split()]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(globals()["def"], options)

top = layout.top_cell()
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.cell_index() != top.cell_index())
print(f"top cell {top.name}, {layout.cells()} cells")
for name in empty:
    print(f"no layout: {name}")

# Only the memory macros may stay empty, because the platform has no layout
# of them.
unexpected = [name for name in empty if not name.startswith("fake")]
if unexpected:
    sys.exit(f"cells without layout: {' '.join(unexpected)}")

layout.write(out)
print(f"wrote {out}")
