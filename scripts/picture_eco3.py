"""Pictures of the changed top of releases 1.7 and 1.8 at its west and east edges.

    picture_eco3.py DEF CHANGES PNG_PREFIX LEF...

CHANGES is the change list that flow/rru_top/eco3.tcl writes. Each picture frames one edge of the
die, the box around the changed cells of that half with 3 um around it, as scripts/picture_eco2.py
draws its edges: cells as grey outlines (fillers, taps and end caps left out),
spare cells as pink outlines, the spares that the change took in red, the gates whose reset input
moved to core_rst_n in blue, and the ready ports' pins as black marks. PNG_PREFIX-west.png and
PNG_PREFIX-east.png are written. It stops where the change list names no spare or no moved gate,
or a cell that the DEF lacks.
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

from picture_eco2 import PORTS, lef_sizes, read_def


def changed_cells(path):
    used, moved = [], []
    with open(path) as handle:
        for line in handle:
            if line.startswith("nets routed again:"):
                continue
            match = re.match(r"moved: (\S+)/\S+ ", line)
            if match:
                moved.append(match.group(1).replace("\\", ""))
                continue
            used += re.findall(r"\b(spare_g\d+_[a-z0-9]+)\b", line)
    if not used or not moved:
        sys.exit("picture_eco3: the change list names %d spares and %d moved gates" % (len(used), len(moved)))
    return sorted(set(used)), moved


def main():
    def_path, changes, prefix = sys.argv[1], sys.argv[2], sys.argv[3]
    sizes = lef_sizes(sys.argv[4:])
    parts, pins = read_def(def_path)
    used, moved = changed_cells(changes)
    for name in used + moved:
        if name not in parts:
            sys.exit("picture_eco3: %s is not in %s" % (name, def_path))
    if len(pins) != len(PORTS):
        sys.exit("picture_eco3: found %d of the %d ready pins" % (len(pins), len(PORTS)))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    names = ["cell", "spare", "used", "moved", "pin"]
    layers = {name: layout.layer(index, 0) for index, name in enumerate(names)}
    for name, (master, x, y, orient) in parts.items():
        if name.startswith(("FILLER", "TAP", "PHY_", "DECAP")) or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if w > 5 and h > 5:
            continue
        if name in used:
            kind = "used"
        elif name in moved:
            kind = "moved"
        elif name.startswith("spare_g"):
            kind = "spare"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + w, y + h))
    for box in pins.values():
        top.shapes(layers["pin"]).insert(box.enlarged(0.3, 0.3))

    colours = {"cell": (0xb8b8b8, 1), "spare": (0xf08080, 1), "used": (0xd00000, 0), "moved": (0x1040d0, 0),
               "pin": (0x000000, 0)}
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name in names:
        colour, hollow = colours[name]
        props = lay.LayerPropertiesNode()
        props.source = "%d/0" % names.index(name)
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    middle = max(x for _, x, _, _ in parts.values()) / 2
    for side in ("west", "east"):
        boxes = [db.DBox(parts[name][1], parts[name][2], parts[name][1] + 1, parts[name][2] + 1)
                 for name in used + moved if (parts[name][1] < middle) == (side == "west")]
        if not boxes:
            sys.exit("picture_eco3: nothing changed at the %s edge" % side)
        frame = db.DBox()
        for box in boxes:
            frame += box
        frame = frame.enlarged(3, 3)
        view.zoom_box(frame)
        png = "%s-%s.png" % (prefix, side)
        view.save_image(png, 640, int(640 * frame.height() / frame.width()))
        print("picture_eco3: %s edge drawn to %s" % (side, png))


if __name__ == "__main__":
    main()
