# Picture of a placed block from the boxes that the stage writes:
# klayout -zz -r flow/scripts/image.py -rd boxes=X.boxes -rd image=X.png [-rd width=PIXELS]
import pya

styles = {"die": (0x404040, 1), "cell": (0xb8b8b8, 0), "flop": (0x2f8f4f, 0),
          "macro": (0x3060c0, 0), "halo": (0x9fc0f0, 0), "pin": (0xd02020, 0)}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("block")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, 1)}
for line in open(boxes):
    kind, *numbers = line.split()
    top.shapes(layers[kind]).insert(pya.DBox(*map(float, numbers)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for kind in ("die", "halo", "macro", "cell", "flop", "pin"):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind) + 1}/0@1"
    properties.fill_color = properties.frame_color = styles[kind][0]
    properties.dither_pattern = styles[kind][1]
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
box = top.dbbox()
width = int(globals().get("width", 1600))
view.save_image(image, width, int(width * box.height() / box.width()))
