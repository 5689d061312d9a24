import argparse
import sys

import klayout.db as kdb
import klayout.lay as lay

# logic cells lose their unit's name in flat synthesis, so only the registers show where a unit sits
COLOURS = {
    "top": 0xd0d0d0,
    "die": 0x000000,
    "macro": 0x5f6368,
    "u_bank0": 0x1f77b4,
    "u_bank1": 0x17becf,
    "u_biq": 0xd62728,
    "u_ingress": 0x2ca02c,
    "u_conflict": 0x98df8a,
    "u_egress": 0xff7f0e,
    "u_regs": 0x9467bd,
    "u_cfg_port": 0xe377c2,
    "other": 0xbcbd22,
    "strap": 0x8c564b,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("sf_slice")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}
    counts = {}
    with open(args.dump) as dump:
        for line in dump:
            words = line.split()
            if len(words) != 5:
                sys.exit(f"layout_picture: unparsed line: {line.rstrip()}")
            kind = words[0]
            box = kdb.Box(*(int(word) for word in words[1:]))
            if kind == "physical":
                continue
            name = kind if kind in layers else "other"
            if kind == "die":
                top.shapes(layers[name]).insert(kdb.Path([box.p1, kdb.Point(box.right, box.bottom), box.p2,
                                                          kdb.Point(box.left, box.top), box.p1], 400))
            else:
                top.shapes(layers[name]).insert(box)
            counts[name] = counts.get(name, 0) + 1
    if not counts.get("die") or not counts.get("macro"):
        sys.exit("layout_picture: the dump has no die or no macro")

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    for name, index in layers.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(index).layer}/0"
        props.fill_color = COLOURS[name]
        props.frame_color = COLOURS[name]
        props.dither_pattern = 0 if name in ("macro", "strap", "die") else 1
        props.transparent = name == "strap"
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    box = top.bbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print(f"layout_picture: {args.png} {args.width}x{height}, " +
          ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
