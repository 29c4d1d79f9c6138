import re
import sys

import klayout.db as db
import klayout.lay as lay


# INPUTS
# Passed by klayout -rd: the routed DEF, the LEF files, the picture and its
# width in pixels, a window "x1 y1 x2 y2" in um, the nets whose wires are
# drawn, by layer, a pattern of the cells drawn dark and their caption.
# Every other placed cell is drawn as its outline in grey.
options = db.LoadLayoutOptions()
lefdef = db.LEFDEFReaderConfiguration()
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.instance_property_name = "name"
lefdef.net_property_name = "net"
for shapes in ("special_routing", "via_geometry", "pins", "lef_pins", "obstructions", "blockages",
               "labels", "lef_labels", "fills"):
    setattr(lefdef, "produce_" + shapes, False)
lefdef.produce_routing = True
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(routed, options)
top = layout.top_cell()
x1, y1, x2, y2 = (float(value) for value in window.split())
area = db.DBox(x1, y1, x2, y2).to_itype(layout.dbu)
wanted = set(nets.split())
marked = re.compile(cells)

# CELLS
placed = db.Region()
dark = db.Region()
for inst in top.each_inst():
    name = inst.property("name")
    if name is None or inst.bbox().empty() or not inst.bbox().overlaps(area):
        continue
    if inst.cell.name.startswith("sg13g2_fill"):
        continue
    (dark if marked.match(name) else placed).insert(inst.bbox())

# WIRES
# Routing shapes carry their net's name; those of the wanted nets are kept
# by layer.
wire_layers = [("Metal2", 0x1f77b4), ("Metal3", 0x2ca02c), ("Metal4", 0xff7f0e), ("Metal5", 0xd62728)]
wires = {name: db.Region() for name, _ in wire_layers}
found = set()
for info in layout.layer_infos():
    if info.name not in wires and not any(info.name.startswith(name + ".") for name in wires):
        continue
    base = info.name.split(".")[0]
    for shape in top.shapes(layout.layer(info)).each():
        net = shape.property("net")
        if net in wanted:
            found.add(net)
            wires[base].insert(shape.polygon)
missing = wanted - found
print(f"picture_nets: {len(dark)} marked and {len(placed)} other cells; wires of {len(found)} nets: "
      + ", ".join(f"{name} {wires[name].count()}" for name, _ in wire_layers))
if missing or dark.is_empty():
    print(f"picture_nets: no wire for {sorted(missing)} or no cell matches {cells}")
    sys.exit(1)

# LEGEND
# A row under the window: one swatch and name for each wire layer and one
# for the marked cells, in the vector font built into KLayout.
font = db.TextGenerator.default_generator()
size = round(area.height() / 30)
labels = db.Region()
swatches = {}
x = area.left
legend_y = area.bottom - 2 * size
for title in [name for name, _ in wire_layers] + [caption]:
    swatches[title] = db.Region(db.Box(x, legend_y, x + size, legend_y + size))
    entry = font.text(title.upper(), layout.dbu, size * layout.dbu / font.dheight()).moved(x + 3 * size // 2, legend_y)
    labels += entry
    x = entry.bbox().right + 3 * size // 2

# PICTURE
picture = db.Layout()
picture.dbu = layout.dbu
sheet = picture.create_cell(top.name)
styles = []


def draw(region, fill, frame, pattern=0):
    layer = picture.layer(len(styles) + 1, 0)
    sheet.shapes(layer).insert(region)
    style = lay.LayerProperties()
    style.source = f"{len(styles) + 1}/0"
    style.fill_color = fill
    style.frame_color = frame
    style.dither_pattern = pattern
    styles.append(style)


draw(db.Region(area), 0xffffff, 0x202020)
draw(placed, 0xe4e4e4, 0xb0b0b0)
draw(dark + swatches[caption], 0x404040, 0x202020)
for name, colour in wire_layers:
    draw(wires[name] + swatches[name], colour, colour)
draw(labels, 0x202020, 0x202020)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for style in styles:
    view.insert_layer(view.end_layers(), style)
view.max_hier()
frame = (area + labels.bbox()).enlarged(size // 2, size // 2)
pixels_x = int(width)
pixels_y = round(pixels_x * frame.height() / frame.width())
view.save_image_with_options(out, pixels_x, pixels_y, 0, 2, 0, frame.to_dtype(layout.dbu), False)
print(f"picture_nets: {out} written, {pixels_x} x {pixels_y} pixels")
