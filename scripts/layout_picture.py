"""Draw a DEF (with its LEFs) or a GDS to a PNG for the documents."""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def load(view, args):
    if args.gds:
        return view.load_layout(args.gds, True)
    options = db.LoadLayoutOptions()
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_inst_names = True
    options.lefdef_config.inst_property_name = 1
    return view.load_layout(args.def_file, options, True)


# Marks each instance whose name starts with the prefix with a filled box on a layer of its own, grown
# so that a cluster of small cells stays visible at the picture's scale.
def mark_instances(view, index, prefix, grow_um, colour):
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    layer = layout.layer(db.LayerInfo(1000, 0, "marked"))
    grow = int(round(grow_um / layout.dbu))
    marked = 0
    for instance in top.each_inst():
        name = instance.property(1)
        if name is not None and str(name).startswith(prefix):
            top.shapes(layer).insert(instance.bbox().enlarged(grow, grow))
            marked += 1
    node = lay.LayerPropertiesNode()
    node.source = f"1000/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    return marked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--gds")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--height", type=int, default=600)
    parser.add_argument("--mark", help="instance name prefix to mark, such as spare_")
    parser.add_argument("--mark-grow", type=float, default=1.5, help="microns")
    args = parser.parse_args()
    if not args.def_file and not args.gds:
        sys.exit("give --def with --lef, or --gds")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = load(view, args)
    view.max_hier()
    view.add_missing_layers()
    if args.mark:
        if not args.def_file:
            sys.exit("--mark needs --def")
        marked = mark_instances(view, index, args.mark, args.mark_grow, 0xE0002A)
        if not marked:
            sys.exit(f"no instance named {args.mark}* in {args.def_file}")
        print(f"marked {marked} instances named {args.mark}*")
    view.zoom_fit()
    view.save_image(args.out, args.width, args.height)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
