"""Picture of a placed or routed level with its spare groups marked.

    picture_spares.py DEF PNG WIDTH LEF...

Cells are drawn as outlines in grey (fillers, taps and end caps left out), macros and banks as grey blocks, and the cells of each
spare group (instances named spare_g*) in red with a frame around the group.
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def def_components(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    parts = []
    for entry in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            parts.append((name, master, float(x) / units, float(y) / units, orient))
    if not parts:
        sys.exit("picture_spares: no placed component in " + path)
    return die, parts


def main():
    def_path, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes = lef_sizes(sys.argv[4:])
    die, parts = def_components(def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("level")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "cell", "macro", "spare", "group"])}
    top.shapes(layers["die"]).insert(db.DBox(*die))

    groups = {}
    for name, master, x, y, orient in parts:
        if master not in sizes:
            sys.exit("picture_spares: no LEF size for " + master)
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.DBox(x, y, x + w, y + h)
        if name.startswith(("FILLER", "TAP", "PHY_", "DECAP")):
            continue
        if name.startswith("spare_g"):
            top.shapes(layers["spare"]).insert(box)
            group = name[:len("spare_g00")]
            groups[group] = groups[group] + box if group in groups else box
        elif w > 5 and h > 5:
            top.shapes(layers["macro"]).insert(box)
        else:
            top.shapes(layers["cell"]).insert(box)
    margin = max(die[2] - die[0], die[3] - die[1]) / 150
    for box in groups.values():
        top.shapes(layers["group"]).insert(box.enlarged(margin, margin))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    colours = {"die": (0x000000, 1), "cell": (0xb0b0b0, 1), "macro": (0x808080, 0),
               "spare": (0xd00000, 0), "group": (0xd00000, 1)}
    for name, (colour, hollow) in colours.items():
        props = lay.LayerPropertiesNode()
        props.source = "%d/0" % list(layers).index(name)
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if hollow else 0
        props.width = 2 if name == "group" else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(png, width, height)
    print("picture_spares: %d spare groups, %d cells drawn to %s" % (len(groups), len(parts), png))


if __name__ == "__main__":
    main()
