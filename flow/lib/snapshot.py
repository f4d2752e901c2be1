# Picture of a placed DEF: cell outlines, SRAMs, pins and the reserved M6 band.
# klayout -b -r snapshot.py -rd def=PLACED.def -rd png=OUT.png -rd lefs="TECH.lef CELLS.lef ..."
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (200/0)"

view = pya.LayoutView()
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")

# Layers shown, by GDS layer and datatype
shown = {"200/0": (0xff3060c0, 1), "22/4": (0xffe08030, 5), "20/2": (0xffc00000, 0), "22/2": (0xff008000, 0)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    key = node.source.split()[-1].split("@")[0]
    node.visible = key in shown
    if key in shown:
        node.fill_color, node.dither_pattern = shown[key]
        node.frame_color = shown[key][0]
    layer.next()

view.zoom_fit()
view.save_image(png, 640, 600)
