import os
import re
import sys

import klayout.db as db

env = os.environ
build = env["BUILD"]
platform = env["PLATFORM_DIR"]
source = os.path.join(build, "6_final.def")
target = os.path.join(build, "6_final.gds")
cell_gds = env["LAYOUT_GDS"].split()
# cells that have an abstract only and no layout, drawn as their pins
empty_allowed = re.compile(env.get("GDS_EMPTY_CELLS", "fakeram7_.*"))

# the platform's technology gives the layer map; LEF paths are given here
# in full, since the technology's paths count from the DEF's folder
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [env["TECH_LEF"]] + env["LAYOUT_LEFS"].split()
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(source, options)
top = layout.top_cell()

# the cells' own layouts replace their abstracts, and stay instances
library_cells = {}
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        library_cells.setdefault(cell.name, (library, cell.cell_index()))

placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
missing = []
for name in sorted(placed):
    cell = layout.cell(name)
    if name in library_cells:
        library, index = library_cells[name]
        cell.clear()
        cell.copy_tree(library.cell(index))
    elif not empty_allowed.fullmatch(name) and not name.startswith("VIA_"):
        missing.append(name)
if missing:
    sys.exit(f"no layout for the cells {' '.join(missing[:10])}")

layout.write(target)
print(f"wrote {target}: {len(placed)} kinds of cells, top {top.name}")
