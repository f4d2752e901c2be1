"""Small PNG of a GDS in the kit's colours: layout_image.py GDS LYP PNG WIDTH LAYERS (M2,M3,...)."""

import re
import sys

import klayout.lay as lay


def main(gds_path, lyp_path, png_path, width, layers):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds_path, True)
    view.load_layer_props(lyp_path)

    # Drawn metal of the wanted layers only, in strong colours, since the
    # upper power mesh would hide the rest
    shown = layers.split(",")
    colours = [0x1f77b4, 0xd62728, 0x2ca02c, 0xff7f0e, 0x9467bd, 0x8c564b]
    properties = view.begin_layers()
    while not properties.at_end():
        node = properties.current().dup()
        match = re.search(r"\b(\w+) drawing$", node.name)
        node.visible = bool(match and match.group(1) in shown)
        if node.visible:
            colour = colours[shown.index(match.group(1)) % len(colours)]
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 1
        view.set_layer_properties(properties, node)
        properties.next()

    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(png_path, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5])
