"""Routed layout picture"""

import sys

import klayout.db as db
import klayout.lay as lay


def main():
    gds, layer_properties, png = sys.argv[1:4]
    print(f"layout picture: reading {gds}")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, True)
    view.load_layer_props(layer_properties)
    view.max_hier()
    # Only the signal metals M2 to M5 are drawn, each in a solid colour of
    # its own: the wells, implants and first metal of 530,000 cells, and the
    # M6 and M7 straps, hide everything else at this scale.
    colours = {"20/0@1": 0x3060c0, "30/0@1": 0x30a050, "40/0@1": 0xe09020, "50/0@1": 0xc03030}
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        properties.visible = properties.source in colours
        if properties.visible:
            properties.fill_color = colours[properties.source]
            properties.frame_color = colours[properties.source]
            properties.dither_pattern = 0
        view.set_layer_properties(layer, properties)
        layer.next()
    view.zoom_fit()
    view.save_image(png, 1400, 1120)
    print(f"layout picture: wrote {png}")


if __name__ == "__main__":
    main()
