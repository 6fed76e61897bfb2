"""Checks that a top kept as it stands differs from its release only inside its banks.

    check_kept_top.py RELEASE_DIR KEPT_DIR RELEASE_LEF KEPT_LEF BANK_CELL

The two results folders must hold the same routed DEF and netlist (6_final.def, 6_final.v), and
their merged GDS (6_final.gds) the same top: in every cell but the bank cell, the same shapes on
every layer and the same instances at the same places. The two bank abstracts must have the same
outline and the same signal pins; supply pins must keep their layer, x, width and top end, and
the lowest end of a strap may differ by at most 0.1 um (the rows that it ends on follow the
bank's macros). Each finding prints one line, and any finding fails.
"""
import filecmp
import re
import sys

import klayout.db as db

release_dir, kept_dir, release_lef, kept_lef, bank_cell = sys.argv[1:6]
failures = []


def check(name, ok, detail):
    print(f"{'ok  ' if ok else 'MISS'} {name}: {detail}")
    if not ok:
        failures.append(name)


# Routed DEF and netlist
for name in ("6_final.def", "6_final.v"):
    same = filecmp.cmp(f"{release_dir}/{name}", f"{kept_dir}/{name}", shallow=False)
    check(name, same, "the same bytes" if same else "differs from the release's")


# Merged GDS: every cell but the bank cell
def cells_of(path):
    layout = db.Layout()
    layout.read(path)
    return layout


release = cells_of(f"{release_dir}/6_final.gds")
kept = cells_of(f"{kept_dir}/6_final.gds")
bank_cells = set()
for layout in (release, kept):
    bank = layout.cell(bank_cell)
    if bank is None:
        check("bank cell", False, f"no cell {bank_cell} in a merged GDS")
        continue
    bank_cells.add(bank.name)
    bank_cells.update(layout.cell(index).name for index in bank.called_cells())
top_release = release.top_cell()
top_kept = kept.top_cell()
check("top cell", top_release.name == top_kept.name, f"{top_release.name} and {top_kept.name}")


def cell_summary(layout, cell):
    shapes = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        region = db.Region(cell.shapes(layer_index))
        texts = sorted(str(text) for text in cell.shapes(layer_index).each() if text.is_text())
        if not region.is_empty() or texts:
            shapes[(info.layer, info.datatype)] = (region, texts)
    instances = sorted(f"{layout.cell(inst.cell_index).name} {inst.trans} {inst.cplx_trans}" for inst in cell.each_inst())
    return shapes, instances


compared = 0
differing = []
for cell in release.each_cell():
    if cell.name in bank_cells and cell.name != top_release.name:
        continue
    other = kept.cell(cell.name)
    if other is None:
        differing.append(f"{cell.name} missing")
        continue
    shapes_a, instances_a = cell_summary(release, cell)
    shapes_b, instances_b = cell_summary(kept, other)
    compared += 1
    if instances_a != instances_b:
        differing.append(f"{cell.name} instances")
    if set(shapes_a) != set(shapes_b):
        differing.append(f"{cell.name} layers")
        continue
    for key, (region, texts) in shapes_a.items():
        other_region, other_texts = shapes_b[key]
        if not (region ^ other_region).is_empty() or texts != other_texts:
            differing.append(f"{cell.name} layer {key[0]}/{key[1]}")
check("merged GDS outside the bank", compared > 0 and not differing,
      f"{compared} cells compared, {len(differing)} differ" + (f": {', '.join(differing[:5])}" if differing else ""))


# Bank abstracts
def abstract(path):
    text = open(path).read()
    size = re.search(r"\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    pins = {}
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        use = re.search(r"USE (\w+)", match.group(2))
        rects = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, *map(float, words[1:5])))
        pins[match.group(1)] = (use.group(1) if use else "SIGNAL", sorted(rects))
    return (size.groups() if size else None), pins


size_a, pins_a = abstract(release_lef)
size_b, pins_b = abstract(kept_lef)
check("abstract outline", size_a is not None and size_a == size_b, f"{size_a} and {size_b}")
signal_differs = [name for name, (use, rects) in pins_a.items()
                  if use not in ("POWER", "GROUND") and pins_b.get(name) != (use, rects)]
signal_differs += [name for name in pins_b if name not in pins_a]
check("abstract signal pins", pins_a and not signal_differs,
      f"{sum(1 for use, _ in pins_a.values() if use not in ('POWER', 'GROUND'))} pins"
      + (f", {len(signal_differs)} differ: {', '.join(signal_differs[:5])}" if signal_differs else ", the same shapes"))
largest = 0.0
supply_differs = []
for name, (use, rects) in pins_a.items():
    if use not in ("POWER", "GROUND"):
        continue
    other = pins_b.get(name)
    if other is None or len(other[1]) != len(rects):
        supply_differs.append(name)
        continue
    for (layer, x0, y0, x1, y1), (layer_b, x0b, y0b, x1b, y1b) in zip(sorted(rects), sorted(other[1])):
        if (layer, x0, x1, y1) != (layer_b, x0b, x1b, y1b) or abs(y0 - y0b) > 0.1:
            supply_differs.append(name)
            break
        largest = max(largest, abs(y0 - y0b))
supply_count = sum(len(rects) for use, rects in pins_a.values() if use in ("POWER", "GROUND"))
check("abstract supply pins", supply_count > 0 and not supply_differs,
      f"{supply_count} shapes, same layer, x, width and top end, lowest ends within {largest * 1000:.0f} nm"
      + (f"; {', '.join(supply_differs)} differ" if supply_differs else ""))

print(f"Kept top checks: {len(failures)} failed")
sys.exit(1 if failures else 0)
