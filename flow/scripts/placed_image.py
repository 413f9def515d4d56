"""Picture of a placed level from its DEF: cells coloured by unit, spare cells navy, macros grey, pins black."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# colour per instance-path prefix; the first match wins
UNITS = [
    ("u_capture", 0xE6194B), ("u_adc", 0xE6194B), ("u_sample_fifo", 0xF58231), ("u_fifo", 0xF58231),
    ("u_trace", 0xFFE119), ("u_binner", 0xBFEF45), ("u_lane_even", 0x3CB44B), ("u_lane_odd", 0x42D4F4),
    ("u_readout", 0x4363D8), ("u_csr", 0x911EB4), ("u_cfg", 0xF032E6), ("u_top_csr", 0x911EB4),
    ("u_sequencer", 0xFFE119), ("u_row_arbiter", 0x4363D8), ("u_corner_turn", 0x3CB44B),
]
OTHER = 0xA9A9A9
MACRO = 0x606060
SPARE = 0x000075


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--spare-prefix", default="spare_")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)[1]

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("placed")
    layers = {}

    def shapes(colour):
        if colour not in layers:
            layers[colour] = layout.layer(db.LayerInfo(len(layers) + 1, 0))
        return top.shapes(layers[colour])

    shapes(0).insert(db.Box(*die))
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)(?: \+ \w+ \S+)* \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if master not in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = (int(round(v * units)) for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
        name = name.replace("\\", "")
        if not master.startswith("sg13g2_"):
            colour = MACRO
        elif name.startswith(args.spare_prefix):
            colour = SPARE
        else:
            colour = next((c for prefix, c in UNITS if name.startswith(prefix)), OTHER)
        shapes(colour).insert(box)

    # pins as marks large enough to see at block scale
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    mark = int(4 * units)
    for x, y in re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins[1] if pins else ""):
        shapes(0x000000).insert(db.Box(int(x) - mark, int(y) - mark, int(x) + mark, int(y) + mark))

    view.cellview(index).cell = top
    view.max_hier()
    for colour, layer in layers.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        props.fill_color = colour if colour else 0x000000
        props.frame_color = colour if colour else 0x000000
        props.dither_pattern = 0 if colour else 1
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
