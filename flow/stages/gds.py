# ============================================================================
# gds.py
# Stream a finished DEF to GDS with the kit's cell layouts
# ============================================================================
# Run as: klayout -zz -r gds.py -rd def_file=IN.def -rd out=OUT.gds
#   -rd lyt=TECH.lyt -rd lefs="TECH.lef CELLS.lef ..." -rd cell_gds="A.gds ..."
#   -rd allow_empty="fakeram*"

import fnmatch
import re

import pya

lef_files = lefs.split()
gds_files = cell_gds.split()
empty_allowed = allow_empty.split()

# The DEF's wires, vias and pins on the kit's layer map; the LEF files are
# named here, since the technology file's own paths count from elsewhere.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells that the LEF files define are drawn by their abstracts only: empty
# them, and take their layouts from the kit's GDS files.
lef_cells = set()
for path in lef_files:
    with open(path) as lef:
        lef_cells.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

used = [layout.cell(index) for index in top.each_child_cell()]
for cell in used:
    if cell.name in lef_cells:
        cell.clear()

for path in gds_files:
    layout.read(path)

missing = [cell.name for cell in used
           if cell.name in lef_cells and cell.is_empty()
           and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_allowed)]
if missing:
    raise RuntimeError(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(out, save)
print(f"wrote {out}: {top.name}, {len(used)} cells, no layout (allowed) for "
      f"{' '.join(sorted(cell.name for cell in used if cell.is_empty())) or 'none'}")
