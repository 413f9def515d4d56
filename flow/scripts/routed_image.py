"""Picture of a routed level from its GDS: metal layers from Metal1 up, SRAMs shown by their own metal."""

import argparse

import klayout.db as db
import klayout.lay as lay

# IHP SG13G2 stream numbers, lowest metal first
LAYERS = [
    ("Metal1", 8, 0x9999CC), ("Metal2", 10, 0x4363D8), ("Metal3", 30, 0x3CB44B),
    ("Metal4", 50, 0xF58231), ("Metal5", 67, 0xE6194B), ("TopMetal1", 126, 0x911EB4),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(args.gds, True)
    view.max_hier()
    view.clear_layers()
    for name, number, colour in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1
        props.width = 0
        view.insert_layer(view.end_layers(), props)
    view.zoom_fit()
    box = view.box()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
