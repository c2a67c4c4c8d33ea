import argparse
import klayout.db as db
import klayout.lay as lay

# GDS layer, colour and whether it is filled, drawn from the bottom up
LAYERS = [
    ("M2", 20, 0x9ecae1, True),
    ("M3", 30, 0x6baed6, False),
    ("M4", 40, 0x74c476, False),
    ("M5", 50, 0x31a354, False),
    ("M6", 60, 0xfd8d3c, False),
    ("M7", 70, 0xd62728, True),
]


def main():
    parser = argparse.ArgumentParser(description="Draw the routed top from its GDS, below the M8 and M9 mesh.")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--outline", action="store_true",
                        help="the top's own M2 to M5 wiring alone, so the tiles stand out blank between the bands and channels")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = top.name
    layers = [layer for layer in LAYERS if layer[0] in ("M2", "M3", "M4", "M5")] if args.outline else LAYERS
    for name, number, colour, filled in layers:
        properties = lay.LayerPropertiesNode()
        properties.name = name
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if filled else 1
        view.insert_layer(view.end_layers(), properties)
    if args.outline:
        view.set_config("cell-box-visible", "false")
        view.min_hier_levels = 0
        view.max_hier_levels = 1
    else:
        view.max_hier()
    view.zoom_box(box)
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {box.width():.2f} x {box.height():.2f} um, layers {' '.join(name for name, *_ in layers)}")


if __name__ == "__main__":
    main()
