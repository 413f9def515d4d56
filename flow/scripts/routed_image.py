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

    # Layers built by hand stayed empty in the standalone module, so the
    # layout's own list is taken and all but the metals are hidden.
    view.add_missing_layers()
    colours = {(number, 0): (name, colour) for name, number, colour in LAYERS}
    shown = 0
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current().dup()
        key = (props.source_layer, props.source_datatype)
        if key in colours:
            props.name, colour = colours[key]
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = 1
            props.visible = True
            shown += 1
        else:
            props.visible = False
        view.set_layer_properties(layer, props)
        layer.next()
    if shown == 0:
        raise SystemExit(f"{args.gds} has none of the metal layers {[name for name, _, _ in LAYERS]}")
    layout = view.cellview(0).layout()
    bbox = layout.top_cell().dbbox()
    height = int(args.width * bbox.height() / bbox.width())
    view.resize(args.width, height)
    view.zoom_box(bbox)
    view.save_image(args.png, args.width, height)

if __name__ == "__main__":
    main()
