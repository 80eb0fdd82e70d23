import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# TopMetal1, TopVia2 and TopMetal2 with their colours
LAYERS = [((126, 0), 0x3070d0, "TopMetal1"), ((134, 0), 0xd07030, "TopMetal2"), ((133, 0), 0x202020, "TopVia2")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--top", default="annecy_rdc")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(arguments.gds, True)
    layout = view.cellview(index).layout()
    if layout.cell(arguments.top) is None:
        print(f"{arguments.gds} has no cell {arguments.top}")
        return 2
    view.clear_layers()
    for (layer, datatype), colour, name in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if name == "TopVia2" else 5
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    x0, y0, x1, y1 = arguments.box
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = int(arguments.width * (y1 - y0) / (x1 - x0))
    view.save_image(arguments.png, arguments.width, height)
    return 0


if __name__ == "__main__":
    sys.exit(main())
