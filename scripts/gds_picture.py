"""Small picture of a level's merged GDS, for the README and the run records."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--layers", default="", help="GDS layer:colour pairs to show, such as 11:#b0b0b0; all if empty")
    parser.add_argument("--window", default="", help="x0,y0,x1,y1 in um to show instead of the whole cell")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    view.load_layer_props(args.lyp)
    view.max_hier()

    shown = {}
    for item in filter(None, args.layers.split(",")):
        number, colour = item.split(":")
        shown[int(number)] = int(colour.lstrip("#"), 16)
    layer = view.begin_layers()
    count = 0
    while not layer.at_end():
        props = layer.current()
        if shown:
            props.visible = props.source_layer in shown and props.source_datatype == 0
            if props.visible:
                props.fill_color = shown[props.source_layer]
                props.frame_color = shown[props.source_layer]
                props.dither_pattern = 0
                props.transparent = False
            view.set_layer_properties(layer, props)
        count += props.visible
        layer.next()
    if not count:
        sys.exit(f"gds_picture: no layer of {args.layers} in {args.gds}")

    cell = view.active_cellview().cell
    box = cell.dbbox()
    if args.window:
        box = db.DBox(*(float(value) for value in args.window.split(",")))
    height = max(1, round(args.width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(args.out, args.width, height)
    print(f"gds_picture: {cell.name} {box.width():.3f} x {box.height():.3f} um, {args.width} x {height} pixels, {args.out}")


if __name__ == "__main__":
    main()
