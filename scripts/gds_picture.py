#!/usr/bin/env python3
# ==============================================================================
# gds_picture.py    PNG of a routed GDS, routing layers only
# ==============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer, colour, from the back; M1 and the M8 to M9 mesh are left out
LAYERS = [
    ("M2", 20, 0x4a7fd0),
    ("M3", 30, 0xd05050),
    ("M4", 40, 0x40a040),
    ("M5", 50, 0xe0a030),
    ("M6", 60, 0x30b0c0),
    ("M7", 70, 0x9050c0),
]


def main():
    gds_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(gds_file, False)
    view.max_hier()
    view.clear_layers()

    for name, number, colour in LAYERS:
        props = lay.LayerPropertiesNode()
        props.name = name
        props.source = f"{number}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.transparent = False
        view.insert_layer(view.end_layers(), props)

    view.zoom_fit()
    layout = view.cellview(0).layout()
    box = layout.top_cell().dbbox()
    height = int(round(width * box.height() / box.width()))
    view.save_image(png_file, width, height)


if __name__ == "__main__":
    main()
