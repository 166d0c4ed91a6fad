import fnmatch
import re

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# The SRAMs come without a layout, so each is drawn by the outline of its
# LEF macro, on a layer that only the picture uses.
sram_layer = layout.layer(pya.LayerInfo(1000, 0))
drawn = 0
for path in lefs.split():
    with open(path) as lef:
        text = lef.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.MULTILINE | re.DOTALL):
        cell = layout.cell(name)
        if cell is None or not any(fnmatch.fnmatch(name, pattern) for pattern in empty.split()):
            continue
        size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
        cell.shapes(sram_layer).insert(pya.DBox(0, 0, float(size[1]), float(size[2])))
        drawn += 1
if not drawn:
    raise RuntimeError("picture: no SRAM outline drawn")

# The top's M8 and M9 mesh is drawn by the centre lines of its straps, a
# pixel wide, so that the floorplan shows between them.
box = top.dbbox()
pixel = box.width() / int(width)
for number in (80, 90):
    straps = layout.find_layer(number, 0)
    if straps is None or top.shapes(straps).is_empty():
        raise RuntimeError(f"picture: no mesh straps on layer {number}/0 of the top cell")
    lines = top.shapes(layout.layer(pya.LayerInfo(1000 + number, 0)))
    for shape in top.shapes(straps).each():
        strap = shape.dbbox()
        if strap.width() > strap.height():
            lines.insert(pya.DBox(strap.left, strap.center().y - pixel / 2, strap.right, strap.center().y + pixel / 2))
        else:
            lines.insert(pya.DBox(strap.center().x - pixel / 2, strap.bottom, strap.center().x + pixel / 2, strap.top))

# Layers from the bottom up: the cells by their diffusion contacts, the
# SRAMs and the outlines of the die and of each partition. The mesh is
# blended over them, so that the floorplan stays readable under its straps.
floorplan_layers = [("17/0", 0x9a9a9a, 0), ("1000/0", 0xe08a2c, 0), ("235/0", 0xffffff, 1)]
mesh_layers = [("1080/0", 0xe04040, 0), ("1090/0", 0x4890f0, 0)]
mesh_share = 0.65

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.show_layout(layout, False)
height = round(int(width) * box.height() / box.width())


def draw(layers):
    view.clear_layers()
    for source, color, pattern in layers:
        node = pya.LayerPropertiesNode()
        node.source = source
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(box)
    return view.get_pixels(int(width), height)


picture = draw(floorplan_layers)
mesh = draw(mesh_layers)
for y in range(height):
    for x in range(int(width)):
        over = mesh.pixel(x, y) & 0xffffff
        if not over:
            continue
        under = picture.pixel(x, y)
        blend = 0
        for shift in (0, 8, 16):
            part = (1 - mesh_share) * ((under >> shift) & 0xff) + mesh_share * ((over >> shift) & 0xff)
            blend |= round(part) << shift
        picture.set_pixel(x, y, 0xff000000 | blend)
picture.write_png(out)
print(f"picture: {out}, {width} x {height} pixels, {drawn} SRAM cells outlined")
