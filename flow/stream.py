# Streams a DEF to GDS with the kit's layer map, the cells kept as instances of their own layouts:
# klayout -zz -r flow/stream.py -rd def=X.def -rd gds=X.gds -rd top=NAME -rd lefs="..." -rd layouts="..."
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
# The .lyt's own LEF paths count from the DEF's folder, which the build folder is not, so every
# LEF is named here by its full path.
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(globals()["def"], options)
top_cell = layout.cell(top)

# CELL LAYOUTS
# The abstracts from the LEFs are emptied and filled from the cells' own GDS. A cell that a later
# file also holds (the tile's GDS carries its kit cells) is overwritten with the same layout.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
reading = pya.LoadLayoutOptions()
reading.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in layouts.split():
    layout.read(path, reading)

# Only the design's own tree is written.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != top]
orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
if empty or orphans:
    raise RuntimeError(f"cells without layout {empty[:10]}, orphan cells {orphans[:10]}")
result.write(gds)
print(f"wrote {gds}: {sum(1 for _ in result.each_cell())} cells")
