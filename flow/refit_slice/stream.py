# ===========================================================================
# stream.py : routed DEF and cell layouts merged into one GDS
# ===========================================================================
# klayout -b -r stream.py -rd tech=LYT -rd design=DEF -rd output=GDS
#         -rd lefs="LEF ..." -rd cells="GDS ..." -rd empty=REGEXP
import re

import pya

# The technology file's LEF paths count from the DEF's folder, so the LEF
# files are given here by their full paths.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# cells drawn from their LEF give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for library in cells.split():
    layout.read(library)

# the design's own hierarchy alone
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

used = [layout.cell(index) for index in top.each_child_cell()]
missing = sorted(cell.name for cell in used
                 if cell.is_empty() and not cell.name.startswith("VIA") and not re.fullmatch(empty, cell.name))
if missing:
    raise RuntimeError(f"{len(missing)} cells have no layout: {', '.join(missing[:10])}")

# The time stamps of BGNLIB and BGNSTR are written as fixed values, so that
# a rebuild gives the same file byte for byte.
save_options = pya.SaveLayoutOptions()
save_options.set_format_from_filename(output)
save_options.gds2_write_timestamps = False
layout.write(output, save_options)
print(f"stream: {top.name}, {len(used)} cells, written to {output}")
