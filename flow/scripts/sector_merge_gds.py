# The sector's GDS as the top's GDS merge reads it
#
# The merge reads the cell libraries before the sector, and adds the shapes of
# a cell that it reads twice to the first copy. So library cells are left
# empty here and the sector's vias get names of their own; read whole, the
# sector drew every standard cell of the die twice.

import pya

top_name = globals().get("top") or "topo_sector"
layout = pya.Layout()
layout.read(in_gds)
if not layout.has_cell(top_name) or layout.cell(top_name).bbox().empty():
    raise SystemExit(f"sector_merge_gds: {in_gds} has no cell {top_name} with shapes")

library_cells = set()
for path in libs.split():
    library = pya.Layout()
    library.read(path)
    library_cells |= {cell.name for cell in library.each_cell()}
if not library_cells:
    raise SystemExit("sector_merge_gds: no library cells read")

top_index = layout.cell(top_name).cell_index()
emptied = renamed = kept = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top_index:
        continue
    if cell.name in library_cells:
        cell.clear_shapes()
        emptied += 1
    elif cell.name.startswith("VIA_"):
        cell.name = f"{top_name}_{cell.name}"
        renamed += 1
    else:
        kept += 1

options = pya.SaveLayoutOptions()
options.format = "GDS2"
layout.write(out_gds, options)
print(f"sector_merge_gds: {emptied} library cells emptied, {renamed} vias renamed, "
      f"{kept} other cells kept as they were; wrote {out_gds}")
