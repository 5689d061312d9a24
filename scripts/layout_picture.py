import argparse
import sys

import klayout.db as kdb
import klayout.lay as lay

# logic cells lose their unit's name in flat synthesis, so only the registers show where a unit sits
CELL_COLOURS = {
    "top": 0xe4e4e4,
    "u_bank0": 0xaec7e8,
    "u_bank1": 0xa8e0e8,
    "u_biq": 0xf4b6b6,
    "u_ingress": 0xb5dfb0,
    "u_conflict": 0xd8efc4,
    "u_egress": 0xffd2a8,
    "u_regs": 0xcfc0e4,
    "u_cfg_port": 0xf2c8e6,
    "other": 0xe0e0b0,
}

# each layer is drawn over the ones before it
COLOURS = {
    **CELL_COLOURS,
    "macro": 0x7a7f85,
    "vdd_strap": 0xd62728,
    "vss_strap": 0x1f4fb4,
    "branch": 0xff9f1c,
    "trunk": 0x111111,
    "clock_buffer": 0xffe000,
    "spare": 0x00a651,
    "die": 0x000000,
    # white hides the dot that the view draws at each text's origin
    "legend": 0xffffff,
}

# sizes in pixels
WIDTHS = {"die": 2, "trunk": 5, "branch": 2, "clock_buffer": 9, "spare": 5}
MARGIN = 10
# character width of the view's default font, by font size
CHARACTER_WIDTHS = {0: 8, 1: 9, 2: 11}

LEGEND = {
    "vdd_strap": "VDD straps on M7",
    "vss_strap": "VSS straps on M7",
    "trunk": "clk_core trunk",
    "branch": "clk_core branches",
    "clock_buffer": "clock buffers",
    "spare": "spare cells",
    "macro": "SRAM",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--branch-stages", type=int, default=2,
                        help="stages of the tree below the trunk that are drawn")
    args = parser.parse_args()

    with open(args.dump) as dump:
        records = [line.split() for line in dump]
    for words in records:
        if len(words) != 5:
            sys.exit(f"layout_picture: unparsed line: {' '.join(words)}")
    die = next((kdb.Box(*map(int, words[1:])) for words in records if words[0] == "die"), None)
    if die is None:
        sys.exit("layout_picture: the dump has no die")
    pixel = die.width() / (args.width - 2 * MARGIN)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("sf_slice")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}
    counts = {}
    for words in records:
        kind = words[0]
        numbers = [int(word) for word in words[1:]]
        if kind == "physical":
            continue
        if kind.startswith("branch"):
            if int(kind[len("branch"):]) > args.branch_stages:
                continue
            kind = "branch"
        name = kind if kind in layers else "other"
        shapes = top.shapes(layers[name])
        if name in ("trunk", "branch"):
            width = round(WIDTHS[name] * pixel)
            shapes.insert(kdb.Path([kdb.Point(*numbers[:2]), kdb.Point(*numbers[2:])], width, width // 2, width // 2))
        elif name in ("clock_buffer", "spare"):
            centre = kdb.Box(*numbers).center()
            shapes.insert(kdb.Box(round(WIDTHS[name] * pixel)).moved(centre - kdb.Point()))
        elif name == "die":
            box = kdb.Box(*numbers)
            shapes.insert(kdb.Path([box.p1, kdb.Point(box.right, box.bottom), box.p2,
                                    kdb.Point(box.left, box.top), box.p1], round(WIDTHS[name] * pixel)))
        else:
            shapes.insert(kdb.Box(*numbers))
        counts[name] = counts.get(name, 0) + 1
    if not counts.get("macro"):
        sys.exit("layout_picture: the dump has no macro")

    # legend below the die
    font_size = 2 if args.width >= 800 else 0
    entries = [(name, text) for name, text in LEGEND.items() if counts.get(name)]
    rows = 2 if len(entries) <= 6 else 3
    x = die.left
    for column in (entries[index:index + rows] for index in range(0, len(entries), rows)):
        for row, (name, text) in enumerate(column):
            y = die.bottom - (22 + 18 * row) * pixel
            sample = kdb.Box(round(x), round(y - 5 * pixel), round(x + 22 * pixel), round(y + 5 * pixel))
            if name in ("trunk", "branch"):
                sample = sample.enlarged(0, round((WIDTHS[name] - 10) * pixel / 2))
            elif name in ("clock_buffer", "spare"):
                sample = kdb.Box(round(WIDTHS[name] * pixel)).moved(sample.center() - kdb.Point())
            top.shapes(layers[name]).insert(sample)
            label = kdb.Text(text, kdb.Trans(round(x + 28 * pixel), round(y)))
            label.valign = kdb.VAlign.VAlignCenter
            top.shapes(layers["legend"]).insert(label)
        x += (50 + CHARACTER_WIDTHS[font_size] * max(len(text) for name, text in column)) * pixel

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-font-size", str(font_size))
    for name, index in layers.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(index).layer}/0"
        props.fill_color = COLOURS[name]
        props.frame_color = 0x000000 if name in ("clock_buffer", "spare") else COLOURS[name]
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    frame = kdb.Box(die.left, round(die.bottom - (14 + 18 * rows) * pixel), die.right, die.top).enlarged(round(MARGIN * pixel))
    view.zoom_box(kdb.DBox(frame) * layout.dbu)
    height = round(frame.height() / pixel)
    view.save_image(args.png, args.width, height)
    print(f"layout_picture: {args.png} {args.width}x{height}, " +
          ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
