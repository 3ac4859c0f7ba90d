# Layout picture from instance boxes

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
colors = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0xbcbd22, 0x17becf, 0x7f7f7f]

# Collect the boxes by unit
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
die = None
with open(boxes_file) as source:
    for line in source:
        unit, *corners = line.split()
        box = db.DBox(*[float(value) for value in corners])
        if unit == "die":
            die = box
            continue
        if unit not in layers:
            number = {"logic": 98, "macro": 99}.get(unit, len(layers) + 1)
            layers[unit] = layout.layer(number, 0, unit)
        top.shapes(layers[unit]).insert(box)

# Draw the outline last, as a frame
outline_layer = layout.layer(100, 0, "die")
top.shapes(outline_layer).insert(db.DPath([die.p1, db.DPoint(die.left, die.top), die.p2, db.DPoint(die.right, die.bottom), die.p1], 0.5))

# Render through a temporary GDS so that the view builds its layer list
import tempfile
stream = tempfile.NamedTemporaryFile(suffix=".gds", delete=False).name
layout.write(stream)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(stream, True)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    number = props.source_layer
    special = {98: 0xd0d0d0, 99: 0x303030, 100: 0x000000}
    color = special.get(number, colors[number % len(colors)])
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1 if number == 99 else 0
    view.set_layer_properties(iterator, props)
    iterator.next()
view.zoom_box(die.enlarged(2.0))
height = int(width * (die.height() + 4) / (die.width() + 4))
view.save_image(image_file, width, height)

# Print the legend
for unit, layer in layers.items():
    number = layout.get_info(layer).layer
    print(f"{unit} #{({98: 0xd0d0d0, 99: 0x303030}.get(number, colors[number % len(colors)])):06x}")
