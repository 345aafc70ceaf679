#!/usr/bin/env python3
"""Layout picture of a GDS file"""

import os
import sys

try:
    import klayout.lay as lay
except ImportError:
    import pya as lay


def main(arguments):
    if len(arguments) != 3:
        sys.exit("usage: layout_png.py GDS PNG WIDTH")
    gds, png, width = arguments[0], arguments[1], int(arguments[2])
    if not os.path.isfile(gds):
        sys.exit(f"layout_png: {gds} not found")

    # Load the layout with the kit's layer colours
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    print(f"layout_png: reading {gds}")
    view.load_layout(gds, True)
    properties = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/sg13g2.lyp")
    if os.path.isfile(properties):
        view.load_layer_props(properties)
    view.max_hier()
    view.zoom_fit()

    # Keep the outline's aspect ratio
    box = view.active_cellview().cell.dbbox()
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(png, width, height)
    print(f"layout_png: wrote {png}, {width} x {height} pixels")


if __name__ == "__main__":
    main(sys.argv[1:])
