"""Picture of a routed level from its GDS: metal layers from Metal1 up, SRAMs shown by their own metal, spare cells navy."""

import argparse
import pathlib
import re

import klayout.db as db
import klayout.lay as lay

# IHP SG13G2 stream numbers, lowest metal first
LAYERS = [
    ("Metal1", 8, 0x9999CC), ("Metal2", 10, 0x4363D8), ("Metal3", 30, 0x3CB44B),
    ("Metal4", 50, 0xF58231), ("Metal5", 67, 0xE6194B), ("TopMetal1", 126, 0x911EB4),
]
# spare cells go on a layer of their own, which no layer of the kit uses
SPARE_LAYER = (1000, 0)
SPARE = 0x000075


def spare_boxes(def_file, layout, prefix):
    """Outlines of the spare cells placed in a DEF, in microns."""
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)[1]
    boxes = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)(?: \+ \w+ \S+)* \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if not name.replace("\\", "").startswith(prefix):
            continue
        cell = layout.cell(master)
        if cell is None:
            raise SystemExit(f"spare cell {name} is a {master}, which the GDS does not hold")
        width, height = cell.dbbox().width(), cell.dbbox().height()
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        boxes.append(db.DBox(left, bottom, left + width, bottom + height))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--def", dest="def_file", help="DEF of the layout, by default the one beside the GDS")
    parser.add_argument("--spare-prefix", default="spare_")
    args = parser.parse_args()
    def_file = pathlib.Path(args.def_file or pathlib.Path(args.gds).with_suffix(".def"))
    if not def_file.is_file():
        raise SystemExit(f"no DEF {def_file} to find the spare cells in")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(args.gds, True)
    view.max_hier()
    layout = view.cellview(0).layout()
    spare_shapes = layout.top_cell().shapes(layout.layer(db.LayerInfo(*SPARE_LAYER)))
    for box in spare_boxes(def_file, layout, args.spare_prefix):
        spare_shapes.insert(box)

    # Layers built by hand stayed empty in the standalone module, so the
    # layout's own list is taken and all but the metals are hidden.
    view.add_missing_layers()
    colours = {(number, 0): (name, colour) for name, number, colour in LAYERS}
    colours[SPARE_LAYER] = ("spare cells", SPARE)
    shown = 0
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current().dup()
        key = (props.source_layer, props.source_datatype)
        if key in colours:
            props.name, colour = colours[key]
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = 0 if key == SPARE_LAYER else 1
            props.visible = True
            shown += key != SPARE_LAYER
        else:
            props.visible = False
        view.set_layer_properties(layer, props)
        layer.next()
    if shown == 0:
        raise SystemExit(f"{args.gds} has none of the metal layers {[name for name, _, _ in LAYERS]}")
    bbox = layout.top_cell().dbbox()
    height = int(args.width * bbox.height() / bbox.width())
    view.resize(args.width, height)
    view.zoom_box(bbox)
    view.save_image(args.png, args.width, height)

if __name__ == "__main__":
    main()
