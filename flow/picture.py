import re
import sys

import klayout.db as db
import klayout.lay as lay


# INPUTS
# Passed by klayout -rd: the routed DEF, the LEF files, the picture and its
# width in pixels. Only the outlines of the placed cells are read.
options = db.LoadLayoutOptions()
lefdef = db.LEFDEFReaderConfiguration()
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
# Every macro in the kit's LEF names a GDS cell, so by default each placed
# cell would come in empty. Mode 1 takes the outline from the LEF instead.
lefdef.macro_resolution_mode = 1
lefdef.instance_property_name = "name"
for shapes in ("routing", "special_routing", "via_geometry", "pins", "lef_pins",
               "obstructions", "blockages", "labels", "lef_labels", "fills"):
    setattr(lefdef, "produce_" + shapes, False)
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(routed, options)
top = layout.top_cell()
die = top.bbox(layout.find_layer("OUTLINE"))
if die.empty():
    print(f"picture: no die area in {routed}")
    sys.exit(1)

# CELLS BY UNIT
units = [
    ("u_forward", "forward transform", 0x1f77b4),
    ("u_mac", "MAC", 0xd62728),
    ("u_inverse", "inverse transform", 0x2ca02c),
    ("u_regport", "register port", 0x9467bd),
    ("u_coeffs", "coefficient sets", 0xff7f0e),
]
# An ECO's new cells, given as a pattern of names, are drawn over the units.
added_pattern = globals().get("added", "")
if added_pattern:
    units.append(("added", globals().get("added_label", "cells added by the ECO"), 0x000000))
other_colour = 0xc4c4c4
bank_colour = 0x8fa8bf
ink = 0x202020

cells = {prefix: db.Region() for prefix, _, _ in units}
others = db.Region()
banks = []
bank_pattern = re.compile(r"gen_bank\[(\d+)\]\.u_bank\.u_sram\.u_macro$")

# Fill is left out, so that the gaps between cells stay white.
for inst in top.each_inst():
    name = inst.property("name")
    if name is None or inst.bbox().empty() or inst.cell.name.startswith("sg13g2_fill"):
        continue
    bank = bank_pattern.match(name)
    if bank:
        banks.append((int(bank.group(1)), inst.bbox()))
        continue
    if added_pattern and re.match(added_pattern, name):
        cells["added"].insert(inst.bbox())
        continue
    cells.get(name.split(".")[0], others).insert(inst.bbox())

counts = ", ".join(f"{prefix} {region.count()}" for prefix, region in cells.items())
print(f"picture: {counts}, other {others.count()}, banks {len(banks)}")
if not banks or any(region.is_empty() for region in cells.values()):
    print("picture: a unit or the banks matched no instance")
    sys.exit(1)

# LABELS
# The vector font built into KLayout has capitals only. Its text is drawn
# as polygons, so it scales with the picture.
font = db.TextGenerator.default_generator()
text_height = 32.0


def caption(string):
    return font.text(string.upper(), layout.dbu, text_height / font.dheight())


labels = db.Region()
for index, box in banks:
    label = caption(f"bank {index}")
    labels += label.moved(box.center() - label.bbox().center())

# LEGEND
# A row under the die, one swatch and name for each unit and one for the rest.
size = round(text_height / layout.dbu)
legend_y = die.bottom - 2 * size
swatches = {}
x = die.left
for prefix, title, _ in units + [(None, "other cells", other_colour)]:
    swatches[prefix] = db.Region(db.Box(x, legend_y, x + size, legend_y + size))
    entry = caption(title).moved(x + 3 * size // 2, legend_y)
    labels += entry
    x = entry.bbox().right + 3 * size // 2

# PICTURE
picture = db.Layout()
picture.dbu = layout.dbu
sheet = picture.create_cell(top.name)
styles = []


def draw(region, fill, frame):
    layer = picture.layer(len(styles) + 1, 0)
    sheet.shapes(layer).insert(region.merged())
    style = lay.LayerProperties()
    style.source = f"{len(styles) + 1}/0"
    style.fill_color = fill
    style.frame_color = frame
    style.dither_pattern = 0
    styles.append(style)


draw(db.Region(die), 0xffffff, ink)
draw(others + swatches[None], other_colour, other_colour)
for prefix, _, colour in units:
    draw(cells[prefix] + swatches[prefix], colour, colour)
draw(db.Region([box for _, box in banks]), bank_colour, ink)
draw(labels, ink, ink)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for style in styles:
    view.insert_layer(view.end_layers(), style)
view.max_hier()

area = (die + labels.bbox()).enlarged(size, size)
pixels_x = int(width)
pixels_y = round(pixels_x * area.height() / area.width())
view.save_image_with_options(out, pixels_x, pixels_y, 0, 2, 0, area.to_dtype(layout.dbu), False)
print(f"picture: {out} written, {pixels_x} x {pixels_y} pixels")
