# ============================================================================
# stream_gds.py -- DEF to GDS with the kit's cell layouts merged
# ============================================================================
# Run as: klayout -zz -r flow/stream_gds.py -rd tech_file=... -rd def_file=...
#   -rd lef_files="..." -rd gds_files="..." -rd top=... -rd out_file=...
#   -rd allow_empty=REGEX
import re
import sys

import pya

# ---- Technology --------------------------------------------------------------
# The LEF list is set here with absolute paths, because the .lyt's own paths
# count from the DEF's folder and a wrong one only loses the vias with a warning
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

# ---- Design ------------------------------------------------------------------
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"[ERROR] top cell {top} not in {def_file}")
    sys.exit(1)

# Cell outlines from the LEF are dropped, except vias, so the GDS cells take
# their place
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for gds in gds_files.split():
    layout.read(gds)

# ---- Output ------------------------------------------------------------------
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)

errors = 0
empty_allowed = re.compile(allow_empty) if allow_empty else None
for cell in output.each_cell():
    if not cell.is_empty():
        continue
    if empty_allowed is not None and empty_allowed.match(cell.name):
        print(f"[WARNING] {cell.name} has no layout and stays empty")
    else:
        print(f"[ERROR] {cell.name} has no layout")
        errors += 1

for cell in output.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

output.write(out_file)
print(f"[INFO] wrote {out_file} with {output.cells()} cells")
sys.exit(1 if errors else 0)
