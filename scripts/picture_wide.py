"""Picture of the wide-bucket bank with its bucket SRAM, the SRAM's channel and the regfiles marked.

    picture_wide.py DEF PNG WIDTH LEF...

Cells are drawn as grey outlines (fillers, taps and end caps left out), the bucket SRAM in blue,
the regfiles in green, the bucket_word capture flops in orange and spare groups in red. The SRAM's
channel, between its pin edge and the count regfile up to the regfiles' top, is framed in orange.
"""
import sys

import klayout.db as db
import klayout.lay as lay

from picture_spares import def_components, lef_sizes


def main():
    def_path, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes = lef_sizes(sys.argv[4:])
    die, parts = def_components(def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bank")
    names = ["die", "cell", "sram", "regfile", "capture", "spare", "channel", "label"]
    layers = {name: layout.layer(index, 0) for index, name in enumerate(names)}
    top.shapes(layers["die"]).insert(db.DBox(*die))

    sram = None
    regfiles = {}
    captured = 0
    for name, master, x, y, orient in parts:
        if master not in sizes:
            sys.exit("picture_wide: no LEF size for " + master)
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.DBox(x, y, x + w, y + h)
        if name.startswith(("FILLER", "TAP", "PHY_", "DECAP")):
            continue
        if master.startswith("fakeram"):
            sram = box
            top.shapes(layers["sram"]).insert(box)
        elif master.startswith("fakeregfile"):
            regfiles[name.replace("\\", "")] = box
            top.shapes(layers["regfile"]).insert(box)
        elif name.replace("\\", "").startswith("bucket_word["):
            top.shapes(layers["capture"]).insert(box)
            captured += 1
        elif name.startswith("spare_g"):
            top.shapes(layers["spare"]).insert(box)
        else:
            top.shapes(layers["cell"]).insert(box)
    if sram is None or len(regfiles) != 3:
        sys.exit("picture_wide: expected one bucket SRAM and three regfiles, found %s and %d"
                 % ("one" if sram else "none", len(regfiles)))

    count = [box for name, box in regfiles.items() if "u_count" in name]
    if len(count) != 1:
        sys.exit("picture_wide: no count regfile")
    channel = db.DBox(sram.right, sram.bottom, count[0].left, max(box.top for box in regfiles.values()))
    top.shapes(layers["channel"]).insert(channel)
    label_size = (die[2] - die[0]) / 40
    for text, box in [("bucket SRAM", sram), ("SRAM channel", channel)] + \
            [(name.split(".")[0 if "count" in name else 1].replace("u_", "").replace("g_regfile", "desc ").replace("[", "").replace("]", ""), box)
             for name, box in regfiles.items()]:
        label = db.DText(text, db.DTrans(db.DVector(box.left + label_size / 4, box.top - label_size * 1.2)))
        label.size = label_size
        top.shapes(layers["label"]).insert(label)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", str(label_size))
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    colours = {"die": (0x000000, 1), "cell": (0xb8b8b8, 1), "sram": (0x3060c0, 0), "regfile": (0x30a040, 0),
               "capture": (0xe08000, 0), "spare": (0xd00000, 0), "channel": (0xe08000, 1), "label": (0x000000, 1)}
    for name, (colour, hollow) in colours.items():
        props = lay.LayerPropertiesNode()
        props.source = "%d/0" % names.index(name)
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if hollow else 0
        props.width = 3 if name == "channel" else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(png, width, height)
    print("picture_wide: SRAM channel %.2f x %.2f um, %d capture flops, %d cells drawn to %s"
          % (channel.width(), channel.height(), captured, len(parts), png))


main()
