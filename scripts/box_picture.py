import pya


def draw(boxes_file, colors, picture, size, cell="mmcs", frame_groups=None):
    """Draws the boxes of a "group x0 y0 x1 y1" file (um) in their group's colour, the group
    "die" as an outline, and saves the picture at size (width, height) in pixels. Given
    frame_groups, those groups get a frame of one pixel and the others none."""
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(cell)
    layers = {group: layout.layer(index + 1, 0) for index, group in enumerate(colors)}
    with open(boxes_file) as lines:
        for line in lines:
            group, *numbers = line.split()
            x0, y0, x1, y1 = (float(value) for value in numbers)
            if group == "die":
                corners = [pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1), pya.DPoint(x0, y1),
                           pya.DPoint(x0, y0)]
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
        if frame_groups is not None:
            properties.width = 1 if group in frame_groups else 0
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.zoom_fit()
    view.save_image(picture, *size)
