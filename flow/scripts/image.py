# Picture of a placed block from its DEF:
# klayout -zz -r flow/scripts/image.py -rd def_file=X.def -rd lef_files="A.lef B.lef" -rd image=X.png
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()

# cell outlines, halo blockages and the port pins only
shown = ("OUTLINE", "PLACEMENT_BLK", "M5.PIN")
for layer in view.each_layer():
    layer.visible = layer.source.split(" ")[0].split("@")[0] in shown

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.save_image(image, 1600, 2000)
