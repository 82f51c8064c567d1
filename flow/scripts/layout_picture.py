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
    view.zoom_fit()
    view.save_image(png, 1400, 1120)
    print(f"layout picture: wrote {png}")


if __name__ == "__main__":
    main()
