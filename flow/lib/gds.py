# Stream a final DEF with the kit's cells

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--technology", default=None)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Take the layer map from the platform's technology file, and the LEFs from the command line,
    # because the technology file names its LEFs relative to the DEF's folder
    technology_file = arguments.technology or os.path.join(
        os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt")
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.macro_resolution_mode = 1

    # Read the routed block
    print(f"gds: reading {arguments.def_file}", flush=True)
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    print(f"gds: top cell {top.name}, {top.child_instances()} instances", flush=True)

    # Read the kit's cell layouts
    library = db.Layout()
    for path in arguments.cells:
        print(f"gds: reading cells of {path}", flush=True)
        library.read(path)

    # Replace each cell's abstract by its full layout
    masters = set()
    for path in arguments.lef:
        with open(path) as lef:
            masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    replaced = 0
    missing = []
    for cell in list(layout.each_cell()):
        if cell.name not in masters:
            continue
        source = library.cell(cell.name)
        if source is None:
            missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    print(f"gds: {replaced} cells replaced by their layouts", flush=True)

    # Refuse a cell that has no layout, since the stream would miss its devices
    if missing:
        print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}", flush=True)
        return 1

    layout.write(arguments.output)
    print(f"gds: wrote {arguments.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
