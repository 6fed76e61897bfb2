"""Bank Liberty views against the bank's own layout, from the arcs that check_bank_liberty.tcl
timed on each. Usage: check_bank_liberty.py TOLERANCE LAYOUT_FOLDER VIEW_FOLDER"""

import fnmatch
import os
import re
import sys

CORNERS = ("SS", "FF")

# Port groups, with the mode whose constraints time them in the layout
GROUPS = (
    ("lookup", "func", ("lkup_*",)),
    ("result", "func", ("rslt_*",)),
    ("update", "func", ("upd_valid", "upd_data", "dec_valid", "dec_buf")),
    ("credit", "func", ("upd_credit", "dec_credit")),
    ("status", "func", ("cnt_high", "slot_req", "init_done")),
    ("reset", "func", ("core_rst_n",)),
    ("chain in", "func", ("chain_in_*",)),
    ("chain out", "func", ("chain_out_*",)),
    ("ring", "func", ("ring_in", "ring_rst_n", "ring_out")),
    ("scan", "shift", ("scan_*",)),
)

# How far the view is optimistic, from the view's value and the layout's: a smaller setup, hold or
# late clock to output than the layout gives, or a larger early clock to output
OPTIMISM = {
    "setup": lambda view, layout: layout - view,
    "hold": lambda view, layout: layout - view,
    "late": lambda view, layout: layout - view,
    "early": lambda view, layout: view - layout,
}


class Unreadable(Exception):
    pass


def read_arcs(path):
    """Arcs of one session: (pin, clock, check) -> ps, and the session's conditions"""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    arcs = {}
    conditions = None
    ended = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.rstrip("\n").split("\t")
            try:
                if words[0] == "arc" and len(words) == 5 and words[3] in OPTIMISM:
                    arcs[tuple(words[1:4])] = float(words[4])
                elif words[0] == "conditions" and len(words) == 4:
                    conditions = tuple(float(word) for word in words[1:])
                elif words[0] == "end" and len(words) == 1:
                    ended = True
                elif words[0] not in ("side", "corner", "mode"):
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path} line {number} does not parse: {line.strip()}")
    if not ended or conditions is None:
        raise Unreadable(f"{path} is incomplete")
    return arcs, conditions


def group_of(pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    for name, mode, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return name, mode
    return None, None


def main():
    tolerance = float(sys.argv[1])
    layout_folder, view_folder = sys.argv[2:4]
    misses = []
    rows = []

    for corner in CORNERS:
        try:
            view, view_conditions = read_arcs(os.path.join(view_folder, f"view_{corner}.tsv"))
            layout = {}
            for mode in ("func", "shift"):
                arcs, conditions = read_arcs(os.path.join(layout_folder, f"layout_{mode}_{corner}.tsv"))
                if conditions != view_conditions:
                    raise Unreadable(f"{corner}: the layout in {mode} was timed at {conditions}, "
                                     f"the view at {view_conditions}")
                layout[mode] = arcs
        except Unreadable as error:
            misses.append(str(error))
            continue

        # Arcs of each group on both sides, the layout's from the group's mode
        compared = {name: [] for name, _, _ in GROUPS}
        keys = set(view) | set(layout["func"]) | set(layout["shift"])
        for key in sorted(keys):
            pin, clock, check = key
            group, mode = group_of(pin)
            if group is None:
                misses.append(f"{corner}: port {pin} is in no port group")
                continue
            layout_value = layout[mode].get(key)
            view_value = view.get(key)
            if layout_value is None and view_value is None:
                continue
            if view_value is None:
                misses.append(f"{corner} {group}: {pin} {check} against {clock} has no arc in the view "
                              f"({layout_value:.2f} ps in the layout)")
                continue
            if layout_value is None:
                misses.append(f"{corner} {group}: {pin} {check} against {clock} has no path in the "
                              f"layout ({view_value:.2f} ps in the view)")
                continue
            optimism = OPTIMISM[check](view_value, layout_value)
            compared[group].append((optimism, pin, clock, check, view_value, layout_value))
            if optimism > tolerance:
                misses.append(f"{corner} {group}: {pin} {check} against {clock} is {optimism:.2f} ps "
                              f"optimistic in the view ({view_value:.2f} ps, layout {layout_value:.2f} ps)")

        for name, _, _ in GROUPS:
            if not compared[name]:
                misses.append(f"{corner} {name}: no pins found")
                rows.append((corner, name, 0, "", "", "", "", "", "", "MISS"))
                continue
            optimism, pin, clock, check, view_value, layout_value = max(compared[name])
            pins = len({arc[1] for arc in compared[name]})
            rows.append((corner, name, pins, pin, check, f"{view_value:.2f}", f"{layout_value:.2f}",
                         f"{optimism:+.2f}", clock, "ok" if optimism <= tolerance else "MISS"))

    header = ("Corner", "Group", "Pins", "Worst pin", "Arc", "View (ps)", "Layout (ps)",
              "Optimism (ps)", "Clock", "Verdict")
    table = [header] + [tuple(str(field) for field in row) for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    for row in table:
        print("  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())

    for miss in misses:
        print(f"MISS  {miss}")
    verdict = "fail" if misses else "pass"
    print(f"Bank Liberty views against the layout: {len(misses)} misses, tolerance {tolerance:g} ps, "
          f"{verdict}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
