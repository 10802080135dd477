"""Picture of a metal-only change: the final layout's wiring in a window, with what differs from the start in
colour, for the run record."""

import argparse
import os
import tempfile

import klayout.db as db
import klayout.lay as lay


def region(layout, layer, box):
    index = layout.find_layer(layer, 0)
    if index is None:
        return db.Region()
    top = layout.top_cell()
    return db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--window", required=True, help="x0,y0,x1,y1 in um")
    parser.add_argument("--layers", default="19,21,20,25,30,35,40", help="GDS layers to compare")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    start = db.Layout()
    start.read(args.start)
    final = db.Layout()
    final.read(args.final)
    window = db.DBox(*(float(value) for value in args.window.split(",")))
    box = window.to_itype(final.dbu)

    picture = db.Layout()
    picture.dbu = final.dbu
    cell = picture.create_cell("eco")
    kept = picture.layer(1, 0)
    added = picture.layer(2, 0)
    removed = picture.layer(3, 0)
    counts = []
    for number in (int(value) for value in args.layers.split(",")):
        before = region(start, number, box)
        after = region(final, number, box)
        cell.shapes(kept).insert(after)
        cell.shapes(added).insert(after - before)
        cell.shapes(removed).insert(before - after)
        counts.append(f"{number}: +{(after - before).count()} -{(before - after).count()}")
    print("eco_picture: shapes added and removed by GDS layer, " + ", ".join(counts))

    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "eco.gds")
        picture.write(path)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.load_layout(path, True)
        view.max_hier()
        for number, colour in ((1, 0xc8ccd4), (3, 0x3060d0), (2, 0xd03020)):
            props = lay.LayerPropertiesNode()
            props.source = f"{number}/0"
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = 0
            view.insert_layer(view.end_layers(), props)
        view.zoom_box(window)
        height = max(1, round(args.width * window.height() / window.width()))
        view.save_image(args.out, args.width, height)
    print(f"eco_picture: {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
