# Top picture by floorplan part

import argparse
import re

import klayout.db as db
import klayout.lay as lay

PARTS = {
    'north strip': (1, '#d9822b'),
    'channels': (2, '#2b8cd9'),
    'south strip': (3, '#3fa34d'),
}
TILE_LAYER = 10
TEXT_LAYER = 11


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                master = words[1]
            elif words[:1] == ['SIZE'] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(value) / units for value in re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups()]
    section = text[text.index('\nCOMPONENTS '):text.index('\nEND COMPONENTS')]
    pattern = re.compile(r'- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)')
    cells = [(name, master, int(x) / units, int(y) / units, orient)
             for name, master, x, y, orient in pattern.findall(section)]
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--tile', default='sched_tile')
    parser.add_argument('--output', required=True)
    parser.add_argument('--width', type=int, default=900)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells = read_def(args.def_file)

    # Place the tiles first, since the parts are told apart by the rows of tiles
    tiles = []
    for name, master, x, y, orient in cells:
        if master == args.tile:
            width, height = sizes[master]
            if orient in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            tiles.append((name, x, y, x + width, y + height))
    if len(tiles) != 8:
        raise SystemExit(f'parts_picture: found {len(tiles)} tiles, expected 8')
    tiles_bottom = min(tile[2] for tile in tiles)
    tiles_top = max(tile[4] for tile in tiles)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('sched_top')
    layers = {part: layout.layer(number, 0) for part, (number, _) in PARTS.items()}
    tile_layer = layout.layer(TILE_LAYER, 0)
    text_layer = layout.layer(TEXT_LAYER, 0)

    # Shade each of the top's cells by the part that holds it, fill and taps aside
    counts = dict.fromkeys(PARTS, 0)
    for name, master, x, y, orient in cells:
        if master == args.tile or master.startswith(('TAPCELL', 'FILLER', 'DECAP')) or master not in sizes:
            continue
        width, height = sizes[master]
        middle = y + height / 2
        part = 'north strip' if middle > tiles_top else 'south strip' if middle < tiles_bottom else 'channels'
        counts[part] += 1
        top.shapes(layers[part]).insert(db.DBox(x, y, x + width, y + height))

    # Outline the tiles and name them
    for name, x0, y0, x1, y1 in tiles:
        outline = db.DBox(x0, y0, x1, y1)
        top.shapes(tile_layer).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                                db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.8))
        top.shapes(text_layer).insert(db.DText(name.replace('u_tile_', 'tile '), outline.center().x - 12,
                                               outline.center().y))
    top.shapes(tile_layer).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                            db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                            db.DPoint(die[0], die[1])], 0.4))

    # Draw it
    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-font', '3')
    view.set_config('default-text-size', '8')
    view.show_layout(layout, False)
    view.select_cell(top.cell_index(), 0)
    view.max_hier()
    for part, (number, color) in PARTS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f'{number}/0'
        properties.fill_color = properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    for number in (TILE_LAYER, TEXT_LAYER):
        properties = lay.LayerPropertiesNode()
        properties.source = f'{number}/0'
        properties.fill_color = properties.frame_color = 0x202020
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    height = int(args.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(args.output, args.width, height)
    print('parts_picture: ' + ', '.join(f'{part} {count} cells' for part, count in counts.items())
          + f', written to {args.output}')


if __name__ == '__main__':
    main()
