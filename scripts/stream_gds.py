import argparse
import glob
import os
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", default="sf_slice")
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--macro-gds", action="append", default=[])
    parser.add_argument("--black-box", default="fakeram_.*",
                        help="cells that may stay empty, as the kit ships no layout for them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # technology and layer map
    # The set-up script's layer map has no M8, M9, V7 or V8. Its LEF paths are made absolute here, because
    # KLayout reads them from the DEF's folder and a missing technology LEF drops every signal via.
    platform = os.path.abspath(args.platform)
    technology = kdb.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lef_files += [os.path.abspath(path) for path in args.macro_lef]
    for path in lef_files:
        if not os.path.isfile(path):
            sys.exit(f"stream_gds: missing {path}")
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: {args.def_file} has no cell {args.top}")

    # cell layouts
    # Every cell but the top and the DEF's vias is emptied and filled again from the kit's GDS, so that the
    # cells stay instances with their real layout.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "*.gds")))
    if not cell_gds:
        sys.exit(f"stream_gds: no cell GDS in {platform}/gds")
    for path in args.macro_gds:
        if not os.path.isfile(path):
            sys.exit(f"stream_gds: missing {path}")
    for path in cell_gds + args.macro_gds:
        layout.read(path)

    result = kdb.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)

    black_box = re.compile(args.black_box)
    errors = 0
    for cell in result.each_cell():
        if cell.cell_index() == result_top.cell_index():
            continue
        if cell.is_empty():
            if black_box.fullmatch(cell.name):
                print(f"stream_gds: {cell.name} has no layout in the kit and stays an empty black box")
            else:
                print(f"stream_gds: ERROR {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"stream_gds: ERROR {cell.name} is not placed in {args.top}")
            errors += 1
    if errors:
        sys.exit(1)

    result.write(args.out)
    print(f"stream_gds: wrote {args.out} with {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
