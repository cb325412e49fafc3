import pya

# boxes and picture are given with klayout -rd
shades = {f"density{level}": 0xF0F0F0 - level * 0x141414 for level in range(10)}
colors = {**shades, "sram": 0x3060C0, "die": 0x000000, "marker": 0xE01010}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
layers = {group: layout.layer(index + 1, 0) for index, group in enumerate(colors)}

with open(boxes) as lines:
    for line in lines:
        group, *numbers = line.split()
        x0, y0, x1, y1 = (float(value) for value in numbers)
        if group == "die":
            corners = [pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1), pya.DPoint(x0, y1), pya.DPoint(x0, y0)]
            top.shapes(layers[group]).insert(pya.DPath(corners, 0.4))
        else:
            top.shapes(layers[group]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
groups = {index + 1: group for index, group in enumerate(colors)}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    group = groups[properties.source_layer]
    properties.fill_color = colors[group]
    properties.frame_color = colors[group]
    properties.dither_pattern = 0
    properties.width = 0 if group.startswith("density") else 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.zoom_fit()
view.save_image(picture, 960, 600)
