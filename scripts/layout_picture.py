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
    return view.load_layout(args.def_file, options, True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--gds")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--height", type=int, default=600)
    args = parser.parse_args()
    if not args.def_file and not args.gds:
        sys.exit("give --def with --lef, or --gds")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    load(view, args)
    view.max_hier()
    view.add_missing_layers()
    view.zoom_fit()
    view.save_image(args.out, args.width, args.height)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
