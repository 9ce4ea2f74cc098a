"""Placed-layout picture from a DEF: cell outlines, memories, supply straps and pins."""

import argparse

import klayout.db as db
import klayout.lay as lay

STYLE = {
    "OUTLINE": (0x868e96, 1),
    "Metal5": (0x2f9e44, 1),
    "TopMetal1": (0xe8590c, 1),
    "TopMetal2": (0x1971c2, 1),
    "Metal2.PIN": (0xc2255c, 0),
    "Metal3.PIN": (0xc2255c, 0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lefs", required=True, help="file naming one LEF a line, technology first")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    with open(args.lefs) as listing:
        options.lefdef_config.lef_files = [line.strip() for line in listing if line.strip()]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    for cell in layout.each_cell():
        for layer in layout.layer_indexes():
            texts = [shape for shape in cell.shapes(layer).each(db.Shapes.STexts)]
            for shape in texts:
                cell.shapes(layer).erase(shape)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("min-inst-label-size", "100000")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for layer in layout.layer_indexes():
        name = layout.get_info(layer).name
        if name not in STYLE:
            continue
        color, dither = STYLE[name]
        node = lay.LayerProperties()
        node.source = f"{layout.get_info(layer).layer}/{layout.get_info(layer).datatype}@1"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("min-inst-label-size", "100000")
    view.max_hier()
    view.zoom_fit()

    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {args.width} x {height} pixels of {box.width():.0f} x {box.height():.0f} um")


if __name__ == "__main__":
    main()
