# ===========================================================================
# stream.py : top GDS merged with the slices and kit cells
# ===========================================================================
# klayout -b -r stream.py -rd tech=LYT -rd design=DEF -rd output=GDS
#         -rd lefs="LEF ..." -rd cells="GDS ..." -rd blocks="GDS ..."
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

# A block's GDS holds its own copies of the kit's cells. They replace the
# cells of the same name rather than add to them, so no shape is doubled.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for block in blocks.split():
    layout.read(block, block_options)

# the design's own hierarchy alone
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

used = [layout.cell(index) for index in top.each_child_cell()]
missing = sorted(cell.name for cell in used if cell.is_empty() and not cell.name.startswith("VIA"))
if missing:
    raise RuntimeError(f"{len(missing)} cells have no layout: {', '.join(missing[:10])}")

# The time stamps of BGNLIB and BGNSTR are written as fixed values, so that
# a rebuild gives the same file byte for byte.
save_options = pya.SaveLayoutOptions()
save_options.set_format_from_filename(output)
save_options.gds2_write_timestamps = False
layout.write(output, save_options)
print(f"stream: {top.name}, {len(used)} cells, written to {output}")
