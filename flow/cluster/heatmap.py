"""Pictures of the top's global-route congestion and placement density.

usage: heatmap.py DATA_DIR LABEL CONGESTION_PNG DENSITY_PNG

DATA_DIR holds the heat maps that congestion.tcl dumped (routing_M3.csv to routing_M7.csv,
placement.csv) and the tile outlines (tiles.txt).
"""
import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = ("M3", "M4", "M5", "M6", "M7")
# Ten steps of 10%, from blue through green and yellow to red; the last one is full or over
COLOURS = (0x2c3e9e, 0x3070c0, 0x30a0c8, 0x30b890, 0x50c050,
           0xa0cc40, 0xe8d030, 0xf0a030, 0xe86028, 0xc01818)
BLOCK = 4    # gcells a side in one drawn square


def read_map(path):
    rows = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[:4] != ["x0", "y0", "x1", "y1"]:
            sys.exit(f"heatmap.py: unexpected header in {path}: {header}")
        for row in reader:
            if len(row) != 5:
                sys.exit(f"heatmap.py: unparsed line in {path}: {row}")
            rows.append(tuple(float(value) for value in row))
    if not rows:
        sys.exit(f"heatmap.py: no data in {path}")
    return rows


def layer_map(data_dir, layer):
    return {(x0, y0, x1, y1): value
            for x0, y0, x1, y1, value in read_map(os.path.join(data_dir, f"routing_{layer}.csv"))}


def coarse(cells, tiles):
    """Worst value in each BLOCK x BLOCK square of gcells, outside the tiles."""
    pitch_x = min(x1 - x0 for x0, _, x1, _ in cells)
    pitch_y = min(y1 - y0 for _, y0, _, y1 in cells)
    squares = {}
    for (x0, y0, x1, y1), value in cells.items():
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        if any(tx0 < cx < tx1 and ty0 < cy < ty1 for tx0, ty0, tx1, ty1 in tiles):
            continue
        key = (int(x0 / (pitch_x * BLOCK)), int(y0 / (pitch_y * BLOCK)))
        squares[key] = max(squares.get(key, 0.0), value)
    return [((i * pitch_x * BLOCK, j * pitch_y * BLOCK,
              (i + 1) * pitch_x * BLOCK, (j + 1) * pitch_y * BLOCK), value)
            for (i, j), value in squares.items()]


def draw(panels, tiles, png):
    """Each panel (title, cells) below the one before it, with the tile outlines."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    for step, colour in enumerate(COLOURS):
        layer = layout.layer(step + 1, 0)
        node = lay.LayerPropertiesNode()
        node.source = f"{step + 1}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    height = max(y1 for _, _, _, y1 in tiles)
    shift = height + 16.0
    outline = layout.layer(20, 0)
    node = lay.LayerPropertiesNode()
    node.source = f"20/0@{index + 1}"
    node.frame_color = 0x000000
    node.fill_color = 0xd8d8d8
    node.dither_pattern = 0
    node.width = 2
    view.insert_layer(view.end_layers(), node)
    text = layout.layer(21, 0)
    node = lay.LayerPropertiesNode()
    node.source = f"21/0@{index + 1}"
    node.frame_color = 0x000000
    view.insert_layer(view.end_layers(), node)
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "6")
    for number, (title, cells) in enumerate(panels):
        offset = -number * shift
        for x0, y0, x1, y1 in tiles:
            top.shapes(outline).insert(db.DBox(x0, y0 + offset, x1, y1 + offset))
        for (x0, y0, x1, y1), value in cells:
            step = min(int(value // 10), 9)
            top.shapes(layout.layer(step + 1, 0)).insert(db.DBox(x0, y0 + offset, x1, y1 + offset))
        top.shapes(text).insert(db.DText(title, db.DTrans(db.DVector(2, height + 4 + offset))))
    view.select_cell(top.cell_index(), index)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, 1400, int(1400 * len(panels) * shift / max(x1 for _, _, x1, _ in tiles)) + 40)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    data_dir, label, congestion_png, density_png = sys.argv[1:]
    tiles = []
    with open(os.path.join(data_dir, "tiles.txt")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"heatmap.py: unparsed tile line: {line.strip()}")
            tiles.append(tuple(float(value) for value in fields[1:]))
    if len(tiles) != 8:
        sys.exit(f"heatmap.py: expected 8 tiles, found {len(tiles)}")

    panels = []
    for layer in LAYERS:
        squares = coarse(layer_map(data_dir, layer), tiles)
        full = sum(1 for _, value in squares if value >= 100.0)
        panels.append((f"{label} {layer}: global-route usage of capacity, {full} of {len(squares)} squares full",
                       squares))
        print(f"heatmap.py: {layer} {full} of {len(squares)} squares full")
    draw(panels, tiles, congestion_png)
    density = [((x0, y0, x1, y1), value)
               for x0, y0, x1, y1, value in read_map(os.path.join(data_dir, "placement.csv"))]
    draw([(f"{label}: placement density, 5 um squares", density)], tiles, density_png)
    print(f"heatmap.py: wrote {congestion_png}, {density_png}")


if __name__ == "__main__":
    main()
