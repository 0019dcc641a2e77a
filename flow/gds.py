# Stream the routed DEF to GDS with the cells' own layouts:
#   klayout -zz -r flow/gds.py -rd def=FINAL.def -rd out=FINAL.gds -rd lyt=TECH.lyt
#       -rd lefs="TECH.lef CELLS.lef.." -rd gds="CELLS.gds.." -rd empty="fake.*"
import re
import sys

import klayout.db as db

names = globals()
technology = db.Technology()
technology.load(names["lyt"])
options = technology.load_layout_options
# The .lyt names its LEF relative to the DEF's folder, so the DEF would lose its vias when streamed
# from anywhere else. The LEF files are given by absolute path here.
options.lefdef_config.lef_files = names["lefs"].split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(names["def"], options)
top = layout.top_cell()

# Cells from the kit's GDS in place of their LEF abstracts
library = db.Layout()
for path in names["gds"].split():
    library.read(path)
replaced = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced.add(cell.name)

# Cells that have no layout, the RAMs among them, stay as empty cells of their name. Any other
# master of the DEF without a layout stops the stream.
masters = set()
with open(names["def"]) as text:
    inside = False
    for line in text:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            masters.add(line.split()[2])
empty = re.compile(names.get("empty", "^$"))
missing = []
for name in sorted(masters - replaced):
    if empty.fullmatch(name):
        layout.cell(name).clear()
    else:
        missing.append(name)

layout.write(names["out"])
print("gds: %d cells from the kit's layouts, %d left without one: %s"
      % (len(replaced), len(missing), " ".join(sorted(missing)[:10])))
if missing:
    sys.exit(1)
