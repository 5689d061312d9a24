import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb


def fail(message):
    sys.exit(f"gds_compare: ERROR {message}")


def read_layout(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"cannot read {path}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    if tops[0].bbox().empty():
        fail(f"{path} has no shapes under {tops[0].name}")
    return layout, tops[0]


def labels(layout, top, layer):
    found = collections.Counter()
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = kdb.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def say(line, report):
    print(line, flush=True)
    if report:
        report.write(line + "\n")
        report.flush()


parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--report")
parser.add_argument("--lyp", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp"))
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()

report = open(args.report, "w") if args.report else None

# both layouts
old_layout, old_top = read_layout(args.old)
new_layout, new_top = read_layout(args.new)
if old_top.name != new_top.name:
    fail(f"top cells differ: {old_top.name} in {args.old}, {new_top.name} in {args.new}")
if abs(old_layout.dbu - new_layout.dbu) > 1e-9 * old_layout.dbu:
    fail(f"database units differ: {old_layout.dbu} um in {args.old}, {new_layout.dbu} um in {args.new}")
dbu = old_layout.dbu

layers = set()
for layout in (old_layout, new_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))
if not layers:
    fail("no layers in either file")

# layer names
# These come from the kit's display file, which also names the device layers and pin purposes that its
# layer map leaves out.
names = {}
try:
    for entry in ElementTree.parse(args.lyp).getroot().iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)@\d+", entry.findtext("source", "").strip())
        title = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(.+)", entry.findtext("name", ""))
        if source and title:
            words = title.group(1).split()
            if words[-1] == "drawing":
                words.pop()
            names.setdefault((int(source.group(1)), int(source.group(2))), ".".join(words))
except (OSError, ElementTree.ParseError) as error:
    print(f"gds_compare: layers are shown by number only, {args.lyp} is not readable: {error}", file=sys.stderr)

# xor by layer
# Deep mode keeps the cell hierarchy, so the filler and standard cells are compared once per cell and
# not once per instance. Labels are not mask geometry, so they are compared apart by text and position.
store = kdb.DeepShapeStore()
store.threads = args.threads
changed = []
for layer, datatype in sorted(layers):
    layer_name = f"{layer}/{datatype} {names.get((layer, datatype), '')}".strip()
    old_index = old_layout.layer(layer, datatype)
    new_index = new_layout.layer(layer, datatype)
    old_region = kdb.Region(old_top.begin_shapes_rec(old_index), store)
    new_region = kdb.Region(new_top.begin_shapes_rec(new_index), store)
    difference = old_region ^ new_region
    count = difference.count()
    area = difference.area() * dbu * dbu

    old_labels = labels(old_layout, old_top, old_index)
    new_labels = labels(new_layout, new_top, new_index)
    label_count = sum(((old_labels - new_labels) + (new_labels - old_labels)).values())

    if count or label_count:
        line = f"gds_compare: {layer_name} changed {count} shapes in the XOR, area {area:.4f} um2"
        if label_count:
            line += f", {label_count} labels differ"
        say(line, report)
        changed.append(layer_name)
    else:
        say(f"gds_compare: {layer_name} unchanged", report)

say(f"gds_compare: {len(changed)} of {len(layers)} layers changed: {', '.join(changed) or 'none'}", report)
