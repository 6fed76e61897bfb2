"""Bad copies of a kept top's results for check_kept_top.py.

    kept_top_fault.py KIND IN_DIR OUT_DIR [LEF_IN LEF_OUT]

gds: the top cell loses its first shape on its first layer that has any. def: the first placed
component moves one site east. lef: the first signal pin of the bank abstract moves 0.144 um.
The other result files are linked unchanged.
"""
import os
import re
import sys

import klayout.db as db

kind, source, target = sys.argv[1:4]
os.makedirs(target, exist_ok=True)
for name in ("6_final.def", "6_final.v", "6_final.gds"):
    if not os.path.exists(f"{target}/{name}"):
        os.symlink(os.path.abspath(f"{source}/{name}"), f"{target}/{name}")

if kind == "gds":
    os.remove(f"{target}/6_final.gds")
    layout = db.Layout()
    layout.read(f"{source}/6_final.gds")
    top = layout.top_cell()
    for layer_index in layout.layer_indexes():
        shapes = top.shapes(layer_index)
        if shapes.size():
            shape = next(iter(shapes.each()))
            print(f"Fault: removed {shape} from {top.name} layer {layout.get_info(layer_index)}")
            shapes.erase(shape)
            break
    layout.write(f"{target}/6_final.gds")
elif kind == "def":
    os.remove(f"{target}/6_final.def")
    text = open(f"{source}/6_final.def").read()
    match = re.search(r"(\n\s*- \S+ \S+ .*?\+ PLACED \( )(\d+) (\d+)", text)
    text = text[:match.start(2)] + str(int(match.group(2)) + 54) + text[match.end(2):]
    open(f"{target}/6_final.def", "w").write(text)
    print(f"Fault: moved {match.group(1).split()[1]} by one site")
elif kind == "lef":
    lef_in, lef_out = sys.argv[4:6]
    text = open(lef_in).read()
    match = re.search(r"\n  PIN (\S+)\n(?:(?!\n  END).)*?USE SIGNAL(?:(?!\n  END).)*?RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.S)
    y0, y1 = float(match.group(3)) + 0.144, float(match.group(5)) + 0.144
    text = text[:match.start(3)] + f"{y0:.3f}" + text[match.end(3):match.start(5)] + f"{y1:.3f}" + text[match.end(5):]
    open(lef_out, "w").write(text)
    print(f"Fault: moved pin {match.group(1)} by 0.144 um")
else:
    sys.exit(f"kept_top_fault.py: unknown kind {kind}")
