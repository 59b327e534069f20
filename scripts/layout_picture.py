#!/usr/bin/env python3
# ==============================================================================
# layout_picture.py    PNG of a placed design from its rectangles
# ==============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

# Drawing order and colours, from the back
STYLES = [
    ("die", 0xffffff, 0x000000),
    ("core", 0xf4f4f4, 0x808080),
    ("logic", 0x5b8fd6, 0x5b8fd6),
    ("buffer", 0x8fc96a, 0x8fc96a),
    ("flop", 0xe0a030, 0xe0a030),
    ("macro", 0xb04040, 0x601010),
    ("pin", 0x000000, 0x000000),
]


def main():
    rects_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    layers = {kind: layout.layer(index + 1, 0) for index, (kind, *_rest) in enumerate(STYLES)}

    with open(rects_file) as handle:
        scale = 1.0
        for line in handle:
            kind, *values = line.split()
            if kind == "dbu":
                scale = 1000.0 / int(values[0])
                continue
            x0, y0, x1, y1 = (int(round(int(value) * scale)) for value in values)
            top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.select_cell(top.cell_index(), 0)
    for order, (kind, fill, frame) in enumerate(STYLES):
        props = lay.LayerPropertiesNode()
        props.source = f"{order + 1}/0@1"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = 0
        props.transparent = False
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(png_file, width, height)


if __name__ == "__main__":
    main()
