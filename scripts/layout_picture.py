import pya

# boxes and picture are given with klayout -rd
boxes_file = boxes

colors = {
    "lane0": "#1f77b4", "lane1": "#ff7f0e", "lane2": "#2ca02c", "lane3": "#d62728",
    "lane4": "#9467bd", "lane5": "#8c564b", "arm": "#e377c2", "other": "#7f7f7f",
    "sram": "#202020", "die": "#000000",
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("mmcs")
layers = {}
for index, group in enumerate(colors):
    layers[group] = layout.layer(index + 1, 0)

with open(boxes_file) as lines:
    for line in lines:
        group, *numbers = line.split()
        x0, y0, x1, y1 = (float(value) for value in numbers)
        shape = pya.DBox(x0, y0, x1, y1)
        if group == "die":
            top.shapes(layers[group]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1),
                                                        pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 0.4))
        else:
            top.shapes(layers[group]).insert(shape)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
numbers = {index + 1: group for index, group in enumerate(colors)}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    color = int(colors[numbers[properties.source_layer]][1:], 16)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.zoom_fit()
view.save_image(picture, 800, 500)
