"""Pictures of release 1.6's changed top at its west and east edges.

    picture_eco2.py DEF CHANGES PNG_PREFIX LEF...

CHANGES is the change list that flow/rru_top/eco2.tcl writes. Each picture frames one edge of the
die: cells as grey outlines (fillers, taps and end caps left out), spare cells as pink outlines,
the spares that the change took in red, the ready flag registers in blue, and the ready ports'
pins as black marks. PNG_PREFIX-west.png and PNG_PREFIX-east.png are written. It stops where the
change list names a cell that the DEF lacks.
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Windows in um: the west port registers around lkup_req_ready, and the east ones around the
# three staging readies
WINDOWS = {"west": (0.0, 98.0, 20.0, 123.0), "east": (396.5, 98.0, 416.5, 123.0)}
PORTS = ["lkup_req_ready", "upd_ready", "rdc_ready", "rls_req_ready"]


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


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    parts = {}
    for entry in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            parts[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                          r".*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match and match.group(1) in PORTS:
            x0, y0, x1, y1, px, py = (float(v) / units for v in match.groups()[1:])
            pins[match.group(1)] = db.DBox(px + x0, py + y0, px + x1, py + y1)
    return parts, pins


def changed_cells(path):
    used, flags = [], []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(\S+): flag register renamed (\S+),.* (spare_g\d+_nand2\d) and (spare_g\d+_inv\d) into", line)
            if match:
                flags.append(match.group(2))
                used += [match.group(3), match.group(4)]
    if len(used) != 8:
        sys.exit("picture_eco2: the change list names %d spares, not 8" % len(used))
    return used, flags


def main():
    def_path, changes, prefix = sys.argv[1], sys.argv[2], sys.argv[3]
    sizes = lef_sizes(sys.argv[4:])
    parts, pins = read_def(def_path)
    used, flags = changed_cells(changes)
    for name in used + flags:
        if name not in parts:
            sys.exit("picture_eco2: %s is not in %s" % (name, def_path))
    if len(pins) != len(PORTS):
        sys.exit("picture_eco2: found %d of the %d ready pins" % (len(pins), len(PORTS)))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    names = ["cell", "spare", "used", "flag", "pin", "frame"]
    layers = {name: layout.layer(index, 0) for index, name in enumerate(names)}
    for name, (master, x, y, orient) in parts.items():
        if name.startswith(("FILLER", "TAP", "PHY_", "DECAP")) or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if w > 5 and h > 5:
            continue
        box = db.DBox(x, y, x + w, y + h)
        if name in used:
            kind = "used"
        elif name in flags:
            kind = "flag"
        elif name.startswith("spare_g"):
            kind = "spare"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(box)
    for box in pins.values():
        top.shapes(layers["pin"]).insert(box.enlarged(0.3, 0.3))

    colours = {"cell": (0xb8b8b8, 1), "spare": (0xf08080, 1), "used": (0xd00000, 0), "flag": (0x1040d0, 0),
               "pin": (0x000000, 0), "frame": (0x000000, 1)}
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
    for side, window in WINDOWS.items():
        frame = db.DBox(*window)
        view.zoom_box(frame)
        png = "%s-%s.png" % (prefix, side)
        view.save_image(png, 640, int(640 * frame.height() / frame.width()))
        print("picture_eco2: %s edge drawn to %s" % (side, png))


if __name__ == "__main__":
    main()
