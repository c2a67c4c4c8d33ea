import argparse
import csv

import klayout.db as db
import klayout.lay as lay

BAND_COLOURS = {
    "input": 0x2ca02c,
    "engine_0": 0x1f77b4,
    "spine": 0xff7f0e,
    "engine_1": 0x9467bd,
    "other": 0x7f7f7f,
}

# usage of the gcell's tracks in percent, from the first bound up
CONGESTION_STEPS = [
    (0, 0xf7fbff),
    (40, 0xc6dbef),
    (60, 0x6baed6),
    (80, 0xfdae6b),
    (90, 0xf16913),
    (100, 0xa50f15),
]


def read_cells(path):
    shapes = {"die": None, "region": [], "cell": [], "pin": []}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            box = [float(value) for value in words[-4:]]
            if words[0] == "die":
                shapes["die"] = box
            else:
                shapes[words[0]].append((words[1], box))
    if shapes["die"] is None:
        raise SystemExit(f"{path}: no die line")
    return shapes


def new_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    return layout, layout.create_cell("map")


def box_of(layout, values):
    x0, y0, x1, y1 = values
    return db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)


def save(layout, top, colours, path, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = top.name
    for (layer, datatype), (colour, fill) in colours.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if fill else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(path, width, width)


def draw_layout(shapes, path, width):
    layout, top = new_layout()
    colours = {}
    outline = layout.layer(1, 0)
    top.shapes(outline).insert(box_of(layout, shapes["die"]))
    colours[(1, 0)] = (0x000000, False)
    for index, name in enumerate(BAND_COLOURS):
        layer = layout.layer(10 + index, 0)
        colours[(10 + index, 0)] = (BAND_COLOURS[name], True)
        for kind, box in shapes["cell"]:
            if kind == name or (name == "other" and kind not in BAND_COLOURS):
                top.shapes(layer).insert(box_of(layout, box))
    regions = layout.layer(2, 0)
    colours[(2, 0)] = (0x000000, False)
    for _, box in shapes["region"]:
        top.shapes(regions).insert(box_of(layout, box))
    pins = layout.layer(3, 0)
    colours[(3, 0)] = (0xd62728, True)
    for _, box in shapes["pin"]:
        x0, y0, x1, y1 = box
        # pins are drawn larger than they are, to be seen at this scale
        top.shapes(pins).insert(box_of(layout, (x0 - 0.3, y0 - 0.3, x1 + 0.3, y1 + 0.3)))
    save(layout, top, colours, path, width)


def draw_congestion(shapes, heatmap, path, width):
    layout, top = new_layout()
    colours = {(1, 0): (0x000000, False)}
    top.shapes(layout.layer(1, 0)).insert(box_of(layout, shapes["die"]))
    layers = []
    for index, (_, colour) in enumerate(CONGESTION_STEPS):
        layers.append(layout.layer(20 + index, 0))
        colours[(20 + index, 0)] = (colour, True)
    count = 0
    with open(heatmap) as file:
        for row in csv.reader(file):
            try:
                values = [float(value) for value in row[:5]]
            except ValueError:
                continue
            x0, y0, x1, y1, usage = values
            step = max(index for index, (bound, _) in enumerate(CONGESTION_STEPS) if usage >= bound)
            top.shapes(layers[step]).insert(box_of(layout, (x0, y0, x1, y1)))
            count += 1
    if count == 0:
        raise SystemExit(f"{heatmap}: no gcells read")
    regions = layout.layer(2, 0)
    colours[(2, 0)] = (0x000000, False)
    for _, box in shapes["region"]:
        top.shapes(regions).insert(box_of(layout, box))
    save(layout, top, colours, path, width)


def main():
    parser = argparse.ArgumentParser(description="Draw the placement by band and the routing congestion.")
    parser.add_argument("cells")
    parser.add_argument("heatmap")
    parser.add_argument("layout_png")
    parser.add_argument("congestion_png")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()
    shapes = read_cells(args.cells)
    draw_layout(shapes, args.layout_png, args.width)
    draw_congestion(shapes, args.heatmap, args.congestion_png, args.width)


if __name__ == "__main__":
    main()
