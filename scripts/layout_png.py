# Draws the boxes from layout_boxes.py as a small PNG (klayout -zz -rd boxes=... -rd png=...)
import pya

COLORS = {
    "die": (0x000000, 0xFFFFFF, 1),
    "core": (0x808080, 0xFFFFFF, 1),
    "macro": (0x505050, 0xE0D0D0, 0),
    "cell": (0x9AA8B8, 0x9AA8B8, 0),
    "banks": (0x2E8B57, 0x2E8B57, 0),
    "lane0": (0x4060C0, 0x4060C0, 0),
    "lane1": (0x7090E0, 0x7090E0, 0),
    "tracker": (0xC08030, 0xC08030, 0),
    "fixed": (0xD02020, 0xD02020, 0),
    "pin": (0xFF0000, 0xFF0000, 0),
}
ORDER = list(COLORS)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(ORDER)}

# Pins are widened by 3 um so that they show at this scale
for line in open(boxes):
    kind, *values = line.split()
    if kind not in layers:
        continue
    x1, y1, x2, y2 = map(int, values)
    if kind in ("die", "core"):
        points = [pya.Point(x1, y1), pya.Point(x2, y1), pya.Point(x2, y2), pya.Point(x1, y2), pya.Point(x1, y1)]
        top.shapes(layers[kind]).insert(pya.Path(points, 1000))
        continue
    if kind == "pin":
        x1, y1, x2, y2 = x1 - 3000, y1 - 3000, x2 + 3000, y2 + 3000
    top.shapes(layers[kind]).insert(pya.Box(x1, y1, x2, y2))

view = pya.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for index, kind in enumerate(ORDER):
    node = pya.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    frame, fill, pattern = COLORS[kind]
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 606)
