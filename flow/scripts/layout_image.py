# Picture of a streamed layout with the platform's layer colours:
# klayout -zz -r flow/scripts/layout_image.py -rd gds=X.gds -rd layers=X.lyp -rd image=X.png -rd width=800
import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
size = int(width)
view.save_image(image, size, int(size * box.height() / box.width()))
