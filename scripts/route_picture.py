#!/usr/bin/env python3
import sys

import klayout.lay as lay

# ASAP7 GDS layers of M3 to M7. M2 is left out, because its rails cover every row.
SIGNAL_LAYERS = {30, 40, 50, 60, 70}


def main():
    if len(sys.argv) != 3:
        print("usage: route_picture.py GDS PNG")
        return 2
    gds, png = sys.argv[1:]
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()
    shown = 0
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        visible = properties.source_layer in SIGNAL_LAYERS and properties.source_datatype == 0
        properties.visible = visible
        shown += visible
        layer.next()
    if shown == 0:
        print(f"route_picture: FAIL no signal layer found in {gds}")
        return 1
    view.zoom_fit()
    view.save_image(png, 480, 620)
    print(f"route_picture: {png} from {gds}, {shown} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
