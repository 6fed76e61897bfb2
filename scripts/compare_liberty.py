"""Timing tables of two Liberty views of one block, arc by arc, and the simple attributes of the
cell and its pins. Usage: compare_liberty.py [--largest N] BASE.lib OTHER.lib

Exits with 1 when a file is missing or does not parse, or when the two views do not have the
same pins, arcs, tables and table sizes."""

import argparse
import os
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def tokens_of(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable(f"{path} is missing or empty")
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(path):
    """The file's top group, with attributes by name and subgroups in order"""
    tokens = tokens_of(path)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path} ends inside a group")
        position += 1
        return tokens[position - 1]

    def expect(token):
        found = take()
        if found != token:
            raise Unreadable(f"{path}: '{token}' expected, '{found}' found (token {position})")

    def statement(parent):
        name = take()
        separator = take()
        if separator == ":":
            words = []
            while (word := take()) != ";":
                words.append(unquote(word))
            parent.attributes[name] = " ".join(words)
            return
        if separator != "(":
            raise Unreadable(f"{path}: '{name}' is followed by '{separator}' (token {position})")
        args = []
        while (word := take()) != ")":
            if word != ",":
                args.append(unquote(word))
        if position < len(tokens) and tokens[position] == "{":
            take()
            group = Group(name, args)
            while position < len(tokens) and tokens[position] != "}":
                statement(group)
            expect("}")
            parent.groups.append(group)
            return
        if position < len(tokens) and tokens[position] == ";":
            take()
        parent.attributes.setdefault(name, []).append(args)

    root = Group("file", [])
    statement(root)
    if position != len(tokens):
        raise Unreadable(f"{path}: text after the library group (token {position})")
    if len(root.groups) != 1 or root.groups[0].kind != "library":
        raise Unreadable(f"{path} holds no library group")
    return root.groups[0]


def numbers(words, where):
    try:
        return [[float(value) for value in row.split(",")] for row in words]
    except ValueError:
        raise Unreadable(f"{where}: a table entry is not a number")


def pins_of(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind in ("bus", "bundle"):
            yield from pins_of(child)


def simple_attributes(group):
    return {name: value for name, value in group.attributes.items() if isinstance(value, str)}


def read_view(path):
    """Cell name, time unit, attributes (of the cell under "", else by pin) and tables:
    (pin, related pin, type, condition) -> table -> (indices, values)"""
    library = parse(path)
    templates = {}
    for template in library.groups:
        if template.kind == "lu_table_template":
            templates[template.name()] = {key: numbers(value[0], f"{path} template {template.name()}")[0]
                                          for key, value in template.attributes.items()
                                          if key.startswith("index_")}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path} holds {len(cells)} cells, not one")

    attributes = {"": simple_attributes(cells[0])}
    arcs = {}
    for pin in pins_of(cells[0]):
        attributes[pin.name()] = simple_attributes(pin)
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            key = (pin.name(), timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", ""),
                   timing.attributes.get("sdf_cond", ""))
            where = f"{path} {key[0]} {key[2]} from {key[1]}"
            if key in arcs:
                raise Unreadable(f"{where}: arc given twice")
            tables = {}
            for table in timing.groups:
                if "values" not in table.attributes:
                    continue
                indices = dict(templates.get(table.name(), {}))
                if table.name() not in templates and table.name() != "scalar":
                    raise Unreadable(f"{where}: no template {table.name()}")
                for name, value in table.attributes.items():
                    if name.startswith("index_"):
                        indices[name] = numbers(value[0], where)[0]
                tables[table.kind] = (indices, numbers(table.attributes["values"][0], where))
            arcs[key] = tables
    if not arcs:
        raise Unreadable(f"{path} has no timing arcs")
    return cells[0].name(), library.attributes.get("time_unit", ""), attributes, arcs


def short_path(path):
    return os.path.join(*os.path.abspath(path).split(os.sep)[-2:])


def arc_label(key):
    pin, related, kind, condition = key
    return f"{pin} {kind}{f' from {related}' if related else ''}{' (early)' if condition else ''}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--largest", type=int, default=10)
    parser.add_argument("base")
    parser.add_argument("other")
    options = parser.parse_args()

    try:
        base_cell, unit, base_attributes, base = read_view(options.base)
        other_cell, other_unit, other_attributes, other = read_view(options.other)
    except Unreadable as error:
        print(f"MISS  {error}")
        return 1

    misses = []
    if (base_cell, unit) != (other_cell, other_unit):
        misses.append(f"cell {base_cell} in {unit} against {other_cell} in {other_unit}")
    for pin in sorted(set(base_attributes) ^ set(other_attributes)):
        misses.append(f"pin {pin} only in {options.base if pin in base_attributes else options.other}")
    for key in sorted(set(base) ^ set(other)):
        misses.append(f"{arc_label(key)} only in {options.base if key in base else options.other}")

    # Entry by entry, the largest change of each arc with its table
    changes = []
    tables = equal = moved_indices = 0
    for key in sorted(set(base) & set(other)):
        if set(base[key]) != set(other[key]):
            misses.append(f"{arc_label(key)}: tables {sorted(base[key])} against {sorted(other[key])}")
            continue
        largest = None
        for table, (indices, values) in sorted(base[key].items()):
            other_indices, other_values = other[key][table]
            tables += 1
            if [len(row) for row in values] != [len(row) for row in other_values]:
                misses.append(f"{arc_label(key)} {table}: table sizes differ")
                continue
            moved = indices != other_indices
            moved_indices += moved
            if values == other_values:
                equal += 1
            for row, other_row in zip(values, other_values):
                for value, other_value in zip(row, other_row):
                    change = (abs(other_value - value), other_value - value, table, value, other_value, moved)
                    if largest is None or change[0] > largest[0]:
                        largest = change
        if largest is not None:
            changes.append((largest, key))

    changed = [item for item in changes if item[0][0] > 0]
    print(f"{short_path(options.other)} against {short_path(options.base)}: "
          f"{len(changes)} common arcs, {len(changed)} changed; {tables} tables, {equal} equal, "
          f"{moved_indices} with other indices")
    if changed:
        increase = max(item[0][1] for item in changed)
        decrease = min(item[0][1] for item in changed)
        print(f"      largest change per arc from {decrease:+.2f} to {increase:+.2f}, time unit {unit}")
    for (size, change, table, value, other_value, moved), key in sorted(changed, key=lambda item: -item[0][0])[:options.largest]:
        print(f"      {change:+8.2f}  {arc_label(key)}, {table} {value:g} -> {other_value:g}"
              f"{' at other indices' if moved else ''}")

    # Cell and pin attributes
    differences = []
    for pin in sorted(set(base_attributes) & set(other_attributes)):
        ours, theirs = base_attributes[pin], other_attributes[pin]
        for name in sorted(set(ours) | set(theirs)):
            if ours.get(name) != theirs.get(name):
                differences.append(f"{pin or 'cell'} {name}: {ours.get(name, 'none')} -> {theirs.get(name, 'none')}")
    print(f"      changed attributes of the cell and its pins: {len(differences)}")
    for difference in differences[:options.largest]:
        print(f"      {difference}")

    for miss in misses:
        print(f"MISS  {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
