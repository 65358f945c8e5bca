# Picture of a placed level from its rectangles, for klayout -zz -r
import os
import pya

out = os.environ["OUT"]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
colors = {
    "die": (0xffffff, 0x000000, 0),
    "strap": (0xb0c8b0, 0xb0c8b0, 0),
    "cell": (0x9090a0, 0x9090a0, 0),
    "tap": (0x60a060, 0x60a060, 0),
    "macro": (0xd08040, 0x804020, 0),
    "pin": (0xd02020, 0xd02020, 0),
}
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colors)}
with open(out + "/place.shapes") as shapes:
    for line in shapes:
        kind, x0, y0, x1, y1 = line.split()
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        if kind == "pin":
            box = box.enlarged(150, 150)
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for kind, (fill, frame, dither) in colors.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{list(colors).index(kind)}/0@{index + 1}"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(out + "/place.png", 800, 400)
