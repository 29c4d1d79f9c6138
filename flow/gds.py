import sys

import klayout.db as db


# INPUTS
# Passed by klayout -rd: the routed DEF, the LEF files, the layer map, the
# cell and macro GDS files of the kit, and the output.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layers
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

# ROUTED DESIGN
# The cells and banks come in as empty cells named after their LEF
# macros, to be filled from the kit's GDS.
layout = db.Layout()
layout.read(routed, options)
top = layout.top_cell()

# KIT GDS
for path in gds.split():
    layout.read(path)

# Every cell that the design places must have been filled. The kit's SRAM
# has a few empty cells of its own, which the design does not place.
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    print(f"gds: {len(empty)} placed cells have no layout, such as {', '.join(sorted(empty)[:5])}")
    sys.exit(1)

# Only the design and what it places are written, not the rest of the kit.
save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out, save)
print(f"gds: {top.name} written to {out} with {len(list(top.each_child_cell()))} kinds of cell")
