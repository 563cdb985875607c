# Picture of the clk trunk and its first levels over the floorplan
# Run as: klayout -zz -rd src=SEGMENTS -rd out=PNG -rd width=W -rd height=H -r scripts/clock_picture.py

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_plan")
colors = {"die": 0xdddddd, "core": 0xbbbbbb, "macro": 0x7a5c99, "trunk": 0xd62728, "root": 0xff7f0e,
          "branch": 0x1f77b4, "tap": 0x2ca02c}
layers = {name: layout.layer(index, 0) for index, name in enumerate(colors, 1)}

# Draw each record of the segments file
for line in open(src):
    kind, name, *numbers = line.split()
    values = [int(value) for value in numbers]
    if kind == "box":
        top.shapes(layers[name]).insert(pya.Box(*values))
    elif kind == "cell":
        x, y = values
        top.shapes(layers[name]).insert(pya.Box(x - 6000, y - 6000, x + 6000, y + 6000))
    elif kind == "wire":
        top.shapes(layers[name]).insert(pya.Box(*values).enlarged(4000))
    elif kind == "line":
        x0, y0, x1, y1 = values
        top.shapes(layers[name]).insert(pya.Path([pya.Point(x0, y0), pya.Point(x1, y0), pya.Point(x1, y1)], 8000))

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0"
    properties.fill_color = colors[name]
    properties.frame_color = colors[name]
    properties.dither_pattern = 1 if name in ("die", "core") else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(height))
print("clock_picture: wrote", out)
