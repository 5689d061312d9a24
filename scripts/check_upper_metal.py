import argparse
import os
import re
import sys

import klayout.db as kdb

FORBIDDEN = ("M8", "M9", "V7", "V8")


def kit_layers(lyt_path):
    text = open(lyt_path).read()
    maps = re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    entries = [entry for body in maps for entry in re.findall(r"'([^']+)'", body)]
    if not entries:
        sys.exit(f"check_upper_metal: no layer map in {lyt_path}")
    numbers = {}
    for entry in entries:
        name, _, spec = entry.partition(":")
        name = name.strip()
        if name in FORBIDDEN:
            numbers[name] = int(spec.strip().split("/")[0])
    missing = [name for name in FORBIDDEN if name not in numbers]
    if missing:
        sys.exit(f"check_upper_metal: kit layer map lacks {', '.join(missing)}")
    return numbers


def gds_shapes(gds_path, numbers):
    layout = kdb.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"check_upper_metal: {gds_path} has {len(tops)} top cells")
    top = tops[0]
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name, number in numbers.items():
            if info.layer != number:
                continue
            shapes = top.begin_shapes_rec(index)
            count = 0
            while not shapes.at_end():
                count += 1
                shapes.next()
            if count:
                counts[f"{name} ({info.layer}/{info.datatype})"] = count
    return counts


def lef_shapes(lef_path):
    counts = {}
    for line in open(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and words[1] in FORBIDDEN:
            counts[words[1]] = counts.get(words[1], 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyt", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    if not args.gds and not args.lef:
        sys.exit("check_upper_metal: nothing to check")

    numbers = kit_layers(args.lyt)
    failed = False
    for path in args.gds:
        if not os.path.isfile(path):
            sys.exit(f"check_upper_metal: missing {path}")
        counts = gds_shapes(path, numbers)
        for layer, count in sorted(counts.items()):
            print(f"FAIL {path}: {count} shapes on {layer}")
            failed = True
        if not counts:
            print(f"pass {path}: no shape on {', '.join(FORBIDDEN)}")
    for path in args.lef:
        if not os.path.isfile(path):
            sys.exit(f"check_upper_metal: missing {path}")
        counts = lef_shapes(path)
        for layer, count in sorted(counts.items()):
            print(f"FAIL {path}: {count} LAYER {layer} statements")
            failed = True
        if not counts:
            print(f"pass {path}: no LAYER {', '.join(FORBIDDEN)}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
