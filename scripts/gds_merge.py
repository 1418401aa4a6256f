import argparse
import os
import sys

import klayout.db as db

# sky130 layer and datatype of each routing and cut layer: drawing, pin, label
LAYERS = {
    "li1": (67, 20, 16, 5),
    "mcon": (67, 44, None, None),
    "met1": (68, 20, 16, 5),
    "via": (68, 44, None, None),
    "met2": (69, 20, 16, 5),
    "via2": (69, 44, None, None),
    "met3": (70, 20, 16, 5),
    "via3": (70, 44, None, None),
    "met4": (71, 20, 16, 5),
    "via4": (71, 44, None, None),
    "met5": (72, 20, 16, 5),
}


def write_layer_map(path):
    with open(path, "w") as stream:
        for name, (layer, drawing, pin, label) in LAYERS.items():
            stream.write(f"{name} NET,SPNET,VIA {layer} {drawing}\n")
            if pin is not None:
                stream.write(f"{name} PIN,LEFPIN {layer} {pin}\n")
                stream.write(f"NAME {name}/PIN {layer} {label}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    map_file = os.path.join(os.path.dirname(os.path.abspath(args.out)), "gds_layers.map")
    write_layer_map(map_file)

    # cells and macros come from their own GDS, the rest from the DEF
    config = db.LEFDEFReaderConfiguration()
    config.map_file = map_file
    config.create_other_layers = False
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.produce_cell_outlines = False
    config.produce_regions = False
    config.produce_placement_blockages = False
    config.produce_blockages = False
    config.produce_obstructions = False
    config.produce_fills = False
    config.dbu = 0.001
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # every placed cell needs its layout
    used = set(top.called_cells())
    empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
    if empty:
        sys.exit("gds_merge: cells without a layout: " + " ".join(empty))

    # pin shapes are metal too, or the wires of the level above stop short of them
    copied = 0
    for name, (layer, drawing, pin, label) in LAYERS.items():
        if pin is None:
            continue
        source = layout.find_layer(layer, pin)
        if source is None:
            continue
        target = layout.layer(layer, drawing)
        shapes = top.shapes(source)
        copied += shapes.size()
        top.shapes(target).insert(shapes)

    # only the block's own tree goes out
    keep = used | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]:
        layout.delete_cell(index)
    if len(layout.top_cells()) != 1:
        sys.exit("gds_merge: more than one top cell: " + " ".join(cell.name for cell in layout.top_cells()))

    layout.write(args.out)
    print(f"gds_merge: {args.out}, {len(used)} cells below {args.top}, {copied} pin shapes copied to drawing")


if __name__ == "__main__":
    main()
