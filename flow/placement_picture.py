import pya

# the die and the placed cells, one box a line: unit, then the corners in database units
with open(cells) as listing:
    boxes = [line.split() for line in listing]
units = sorted({unit for unit, *corners in boxes})

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("jcu")
layers = {unit: picture.layer(number + 1, 0) for number, unit in enumerate(units)}
centres = {unit: [] for unit in units}
for unit, *corners in boxes:
    box = pya.Box(*map(int, corners))
    if unit == "die":
        outline = [box.p1, pya.Point(box.right, box.bottom), box.p2, pya.Point(box.left, box.top), box.p1]
        canvas.shapes(layers[unit]).insert(pya.Path(outline, 300))
    else:
        canvas.shapes(layers[unit]).insert(box)
    centres[unit].append(box.center())

# unit names at the centre of their cells
labels = picture.layer(100, 0)
for unit, points in centres.items():
    if unit != "die":
        x = sum(point.x for point in points) // len(points)
        y = sum(point.y for point in points) // len(points)
        canvas.shapes(labels).insert(pya.Text(unit, x, y))

view = pya.LayoutView()
view.show_layout(picture, False)
palette = [0xE6194B, 0x3CB44B, 0xFFE119, 0x4363D8, 0xF58231, 0x911EB4, 0x46F0F0,
           0xF032E6, 0xBCF60C, 0xFABEBE, 0x008080, 0xE6BEFF, 0x9A6324, 0xAAFFC3]
for number, unit in enumerate(units):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    properties.name = unit
    properties.fill_color = 0xFFFFFF if unit == "die" else palette[number % len(palette)]
    properties.frame_color = properties.fill_color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "100/0"
properties.frame_color = 0xFFFFFF
view.insert_layer(view.end_layers(), properties)
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1000)
