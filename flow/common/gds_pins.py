# Pin shapes of a block's GDS copied onto the drawn metal of their layers
#
# The stream writes each pin only on its layer's pin datatype (251). A wire of the parent that
# lands on a part of the pin which the block's own routing does not cover would then end on no
# metal, so every pin shape of the top cell is drawn on datatype 0 as well.
# Run as: klayout -zz -r gds_pins.py -rd in_gds=IN -rd out_gds=OUT

import klayout.db as db

pin_datatype = 251
metal_datatype = 0

layout = db.Layout()
layout.read(in_gds)
top = layout.top_cell()

copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    metal = layout.layer(info.layer, metal_datatype)
    shapes = top.shapes(index)
    for shape in shapes.each(db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths):
        top.shapes(metal).insert(shape)
        copied += 1

layout.write(out_gds)
print(f"Pin shapes copied onto metal: {copied} in {top.name}")
