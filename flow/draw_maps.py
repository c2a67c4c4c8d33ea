import argparse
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
    shapes = {"die": None, "region": [], "cell": [], "pin": [], "layer": []}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "layer":
                name, direction, pitch, adjustment = words[1:5]
                shapes["layer"].append((name, direction, float(pitch), float(adjustment)))
                continue
            box = [float(value) for value in words[-4:]]
            if words[0] == "die":
                shapes["die"] = box
            else:
                shapes[words[0]].append((words[1], box))
    if shapes["die"] is None or not shapes["layer"]:
        raise SystemExit(f"{path}: no die or layer lines")
    return shapes


def read_segments(path):
    """Global route wires as {net: [(layer, x0, y0, x1, y1)]} in DBU, vias left out."""
    segments = {}
    net = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or words[0] == "(":
                continue
            if words[0] == ")":
                net = None
            elif net is None:
                net = words[0]
                segments[net] = []
            elif words[2] == words[5] and (words[0], words[1]) != (words[3], words[4]):
                x0, y0, x1, y1 = (int(words[index]) for index in (0, 1, 3, 4))
                segments[net].append((words[2], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if not segments:
        raise SystemExit(f"{path}: no global route")
    return segments


def gcell_usage(shapes, segments):
    """Each gcell's highest edge usage over the routing layers, in percent.

    Global route wires run between gcell centres. A wire uses one track on
    each gcell edge that it crosses, and an edge holds the layer's tracks
    along it, less the global router's adjustment.
    """
    layers = {name: (direction, pitch, adjustment) for name, direction, pitch, adjustment in shapes["layer"]}
    centres_x = sorted({x for wires in segments.values() for _, x0, _, x1, _ in wires for x in (x0, x1)})
    steps = [b - a for a, b in zip(centres_x, centres_x[1:]) if b > a]
    size = min(steps)
    origin = centres_x[0] % size
    demand = {}
    for wires in segments.values():
        edges = set()
        for layer, x0, y0, x1, y1 in wires:
            if layer not in layers:
                continue
            if y0 == y1:
                row = (y0 - origin) // size
                edges.update((layer, column, row) for column in range((x0 - origin) // size, (x1 - origin) // size))
            else:
                column = (x0 - origin) // size
                edges.update((layer, column, row) for row in range((y0 - origin) // size, (y1 - origin) // size))
        for edge in edges:
            demand[edge] = demand.get(edge, 0) + 1
    usage = {}
    for (layer, column, row), count in demand.items():
        _, pitch, adjustment = layers[layer]
        tracks = size / 1000.0 / pitch * (1.0 - adjustment)
        percent = 100.0 * count / tracks
        usage[(column, row)] = max(usage.get((column, row), 0.0), percent)
    width = size / 1000.0
    return [(origin / 1000.0 + column * width, origin / 1000.0 + row * width - width / 2,
             origin / 1000.0 + (column + 1) * width, origin / 1000.0 + row * width + width / 2, percent)
            for (column, row), percent in usage.items()]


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


def draw_congestion(shapes, gcells, path, width):
    layout, top = new_layout()
    colours = {(1, 0): (0x000000, False)}
    top.shapes(layout.layer(1, 0)).insert(box_of(layout, shapes["die"]))
    layers = []
    for index, (_, colour) in enumerate(CONGESTION_STEPS):
        layers.append(layout.layer(20 + index, 0))
        colours[(20 + index, 0)] = (colour, True)
    for x0, y0, x1, y1, usage in gcells:
        step = max(index for index, (bound, _) in enumerate(CONGESTION_STEPS) if usage >= bound)
        top.shapes(layers[step]).insert(box_of(layout, (x0, y0, x1, y1)))
    regions = layout.layer(2, 0)
    colours[(2, 0)] = (0x000000, False)
    for _, box in shapes["region"]:
        top.shapes(regions).insert(box_of(layout, box))
    save(layout, top, colours, path, width)


def main():
    parser = argparse.ArgumentParser(description="Draw the placement by band and the routing congestion.")
    parser.add_argument("cells")
    parser.add_argument("segments")
    parser.add_argument("layout_png")
    parser.add_argument("congestion_png")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()
    shapes = read_cells(args.cells)
    gcells = gcell_usage(shapes, read_segments(args.segments))
    draw_layout(shapes, args.layout_png, args.width)
    draw_congestion(shapes, gcells, args.congestion_png, args.width)
    busiest = sorted(gcells, key=lambda cell: cell[4])[-1]
    print(f"{len(gcells)} gcells, the busiest at ({busiest[0]:.1f}, {busiest[1]:.1f}) um uses {busiest[4]:.0f}% of a layer")


if __name__ == "__main__":
    main()
