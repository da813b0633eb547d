#!/usr/bin/env python3
"""Picture of the routed GDS for the README and the run records."""

import sys

import klayout.db as db
import klayout.lay as lay


def main():
    gds, layers, picture = sys.argv[1], sys.argv[2], sys.argv[3]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 800

    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(layers)
    view.max_hier()

    # Labels would cover the picture at this scale
    view.set_config("text-visible", "false")
    view.set_config("background-color", "#ffffff")

    view.zoom_fit()
    box = view.box()
    height = int(width * box.height() / box.width())
    view.save_image_with_options(picture, width, height, 0, 0, 0, db.DBox(), False)


if __name__ == "__main__":
    main()
