# Run as: klayout -zz -r flow/common/layout_picture.py -rd gds=GDS -rd png=PNG [-rd width=800] [-rd mark="X1 Y1 X2 Y2"]
import pya

width = int(globals().get("width", "800"))

# METAL LAYERS
# ASAP7's GDS numbers. The platform's own colours are too pale at this scale. M1 and M2 carry the row
# rails, which would cover the picture, so the routing shows from M3 up. Each layer is drawn over the
# ones before it: the supply straps on M5 and M6 go first, in light colours.
metals = [
    ("M6", 60, 0xd9c6ef),
    ("M5", 50, 0xf3c7bd),
    ("M4", 40, 0xd9a21b),
    ("M3", 30, 0x3f6fdf),
]

view = pya.LayoutView()
index = view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for name, number, colour in metals:
    node = pya.LayerPropertiesNode()
    node.name = name
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.transparent = False
    view.insert_layer(view.end_layers(), node)

# ASPECT
# The picture keeps the die's proportions at the given width.
layout = view.cellview(index).layout()
box = view.cellview(index).cell.bbox()
height = max(1, round(width * box.height() / box.width()))
view.zoom_box(box.to_dtype(layout.dbu))
view.max_hier()

# MARK
# An outline in um, such as the slice's clock trunk across the macro row.
if globals().get("mark"):
    x1, y1, x2, y2 = (float(word) for word in mark.split())
    marker = pya.Marker(view)
    marker.set(pya.DBox(x1, y1, x2, y2))
    marker.color = 0xd01010
    marker.frame_color = 0xd01010
    marker.line_width = 3
    marker.dither_pattern = 1

view.save_image(png, width, height)
print(f"{png}: {width} x {height} px of {box.width() * layout.dbu:.1f} x {box.height() * layout.dbu:.1f} um")
