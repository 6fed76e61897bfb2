#!/usr/bin/env python3
"""Hold a grade's limits file to its level's locked limits, but for the items the grade may change.

    check_grade_limits.py LOCKED GRADE
    check_grade_limits.py --compact LOCKED COMPACT

The grade may change the core clock's period, the SRAM powers for static drop and the level's
share of the drop. Every other table, key, list and goal must be equal.

With --compact, the file is the compact derivative's (release 1.3): it may change the level's share
of the static drop, and the die area goal's max only downwards (a tightening). Every other item,
the core period and the SRAM powers among them, must be equal.
"""

import sys
import tomllib

GRADE_KEYS = {
    ("limits", "ir_drop_pct"),
    ("power", "macro_mw"),
}


def flatten(value, path=()):
    if isinstance(value, dict):
        for key, item in value.items():
            yield from flatten(item, path + (key,))
    elif isinstance(value, list) and value and all(isinstance(item, dict) for item in value):
        for index, item in enumerate(value):
            yield from flatten(item, path + (index,))
    else:
        yield path, value


def allowed(path, locked):
    if path[:2] in GRADE_KEYS:
        return True
    # The functional core clock's period
    if len(path) == 4 and path[0] == "timing" and path[1] == "clock" and path[3] == "period_ns":
        clock = locked["timing"]["clock"][path[2]]
        return clock.get("name") == "clk" and clock.get("modes") == ["func"]
    return False


def compact_allowed(path, locked, value):
    """Whether the derivative may change this item, and the note that goes with it"""
    if path == ("limits", "ir_drop_pct"):
        return True, "the derivative's"
    # The die area goal's max, only downwards
    if len(path) == 3 and path[0] == "goal" and path[2] == "max":
        goal = locked["goal"][path[1]]
        if goal.get("figure") == "die_area_um2":
            if isinstance(value, (int, float)) and value < goal["max"]:
                return True, "the derivative's, tightened"
            return False, "the die area goal may only be tightened"
    return False, None


def main(locked_file, grade_file, compact=False):
    with open(locked_file, "rb") as stream:
        locked = tomllib.load(stream)
    with open(grade_file, "rb") as stream:
        grade = tomllib.load(stream)
    locked_items = dict(flatten(locked))
    grade_items = dict(flatten(grade))
    misses = 0
    changed = 0
    for path in sorted(set(locked_items) | set(grade_items), key=str):
        name = ".".join(str(part) for part in path)
        if path not in grade_items:
            print(f"MISS  {name} is missing from {grade_file}")
            misses += 1
        elif path not in locked_items:
            print(f"MISS  {name} is not in {locked_file}")
            misses += 1
        elif grade_items[path] != locked_items[path]:
            if compact:
                ok, note = compact_allowed(path, locked, grade_items[path])
                if ok:
                    print(f"ok    {name}: {locked_items[path]} -> {grade_items[path]} ({note})")
                    changed += 1
                else:
                    print(f"MISS  {name}: {locked_items[path]} -> {grade_items[path]}" + (f" ({note})" if note else ""))
                    misses += 1
            elif allowed(path, locked):
                print(f"ok    {name}: {locked_items[path]} -> {grade_items[path]} (the grade's)")
                changed += 1
            else:
                print(f"MISS  {name}: {locked_items[path]} -> {grade_items[path]}")
                misses += 1
    if compact:
        print(f"Compact limits {grade_file}: {changed} derivative items changed, {misses} misses")
    else:
        print(f"Grade limits {grade_file}: {changed} grade items changed, {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    compact = arguments[:1] == ["--compact"]
    if compact:
        arguments = arguments[1:]
    if len(arguments) != 2:
        sys.exit(__doc__)
    sys.exit(main(*arguments, compact=compact))
