#!/usr/bin/env python3
"""Bank port budgets from the flat timing of the assembly.

    port_budgets.py derive FLAT_DIR SDC LIMITS BUDGETS REPORT   writes the budgets and their tables
    port_budgets.py readback BUDGETS SDC MODE WRITTEN            compares the bank's delays as read with them
    port_budgets.py cover FLAT_DIR SDC BUDGETS [DERIVED]         judges given budgets against the flat timing

Options, before the command:
    --period PS          core clock period in func (1176)
    --layout-sets NAMES  port sets that layout keeps at 40% of that period (scan_in,scan_out)
    --floor SET=PS       lowest -max in func that cover accepts for a set, as for chain_in, which
                         must hold for a neighbour that uses its whole chain_out budget (repeatable)
"""

import math
import os
import re
import sys
import tomllib

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
BANKS = tuple("u_bank_{}".format(index) for index in range(8))
CHECKS = ("setup", "hold")

# Margins in ps, derived in the integration notes ("Bank port budgets")
SETUP_MARGIN = 50.0
HOLD_MARGIN = 25.0
STEP = 5
STARTING_SHARE = 0.4

SET_LINE = re.compile(r"^\s*bank_(inputs|outputs)\s+\$(\w+)\s+\[dict get \$budgets (\w+)\]\s+"
                      r"\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]")
CLOCK_LINE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]")
BUDGET_LINE = re.compile(r"^dict set port_budgets (\w+) (\w+) \{(-?\d+) (-?\d+)\}$")
DELAY_LINE = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s.*-(min|max)\b.*\[get_ports (?:\{([^}]+)\}|([^\s\]]+))\]")


class Misses:
    def __init__(self):
        self.lines = []

    def __call__(self, text):
        self.lines.append(text)
        print("MISS  " + text)


CORE_PERIOD_PS = 1176
LAYOUT_SCAN_SETS = ("scan_in", "scan_out")
options = {"period": CORE_PERIOD_PS, "layout_sets": LAYOUT_SCAN_SETS, "floors": {}}


def port_pattern(pattern):
    """A get_ports pattern as a regular expression: brackets stand for themselves."""
    return re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def read_port_sets(sdc, miss):
    """The port sets of the bank's constraints: {name: (direction, clock, [patterns])}, in order."""
    clocks = {}
    sets = {}
    with open(sdc) as lines:
        for line in lines:
            found = CLOCK_LINE.match(line)
            if found:
                clocks[found.group(1)] = found.group(2)
                continue
            found = SET_LINE.match(line)
            if not found:
                continue
            kind, clock, name, listed, single = found.groups()
            patterns = listed if listed is not None else single
            direction = "input" if kind == "inputs" else "output"
            if clock not in clocks:
                miss("{}: port set {} uses ${}, which names no clock".format(sdc, name, clock))
                continue
            entry = (direction, clocks[clock], patterns.split())
            if name in sets:
                if sets[name][:2] != entry[:2]:
                    miss("{}: port set {} is given twice with another direction or clock".format(sdc, name))
                    continue
                entry = (direction, entry[1], sets[name][2] + entry[2])
            sets[name] = entry
    if not sets:
        miss("{}: no port sets (bank_inputs or bank_outputs with get_ports)".format(sdc))
    return sets


def read_limits(path, root, miss):
    """The [[timing.port]] entries of a sign-off configuration and the files it includes."""
    entries = []
    with open(path, "rb") as source:
        data = tomllib.load(source)
    included = data.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        entries += read_limits(os.path.join(root, name), root, miss)
    for entry in data.get("timing", {}).get("port", []):
        names = entry.get("name", "*")
        entry = dict(entry, name=[names] if isinstance(names, str) else names)
        unknown = [key for key in ("input_pct", "output_pct") if key in entry]
        if unknown:
            miss("{}: port limits in {} are not read here".format(path, " and ".join(unknown)))
        entries.append(entry)
    return entries


def bars(limits, port, direction, mode):
    """(-min at most, -max at least) in ps for a port, from the first entry that matches it."""
    for entry in limits:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if not any(port_pattern(name).match(port) for name in entry["name"]):
            continue
        key = direction + "_ns"
        if key not in entry:
            return None
        least, most = entry[key]
        return least * 1000.0, most * 1000.0
    return None


def read_sessions(flat, miss):
    """Figures of the four sessions: ports, clock periods and the inputs they came from."""
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(flat, "{}_{}.tsv".format(mode, corner))
            if not os.path.exists(path):
                miss("no flat timing of {} at {} ({})".format(mode, corner, path))
                continue
            session = {"ports": {}, "periods": {}}
            with open(path) as lines:
                for line in lines:
                    figure = line.rstrip("\n").split("\t")
                    if figure[0] in ("sources", "commit", "top_parasitics"):
                        session[figure[0]] = figure[1]
                    elif figure[0] == "period":
                        session["periods"][figure[1]] = float(figure[2])
                    elif figure[0] == "port":
                        bank, port, direction, check = figure[1:5]
                        if figure[5] == "none":
                            row = None
                        elif len(figure) == 11:
                            row = {"clock": figure[5], "outside": float(figure[6]), "inside": float(figure[7]),
                                   "slack": float(figure[8]), "start": figure[9], "stop": figure[10]}
                        else:
                            miss("{}: unreadable port line: {}".format(path, line.strip()))
                            continue
                        session["ports"][(bank, port, direction, check)] = row
            if not session["ports"]:
                miss("{}: no bank port figures".format(path))
            sessions[(mode, corner)] = session
    return sessions


def check_period(sessions, miss):
    """Budgets derived at one period do not hold at another, so the functional sessions must run clk
    at the core period given."""
    for corner in CORNERS:
        period = sessions.get(("func", corner), {}).get("periods", {}).get("clk")
        if period is not None and abs(period - options["period"]) > 0.05:
            miss("func {}: the flat timing has clk at {:g} ps, the core period is {} ps".format(
                corner, period, options["period"]))


def step_up(value):
    return int(math.ceil(value / STEP) * STEP)


def step_down(value):
    return int(math.floor(value / STEP) * STEP)


def derive(flat, sdc, limits_path, budgets_path, report_path):
    miss = Misses()
    root = os.getcwd()
    sets = read_port_sets(sdc, miss)
    limits = read_limits(limits_path, root, miss)
    sessions = read_sessions(flat, miss)
    check_period(sessions, miss)
    if miss.lines:
        print("Port budgets: {} misses, nothing written".format(len(miss.lines)))
        return 1

    # Every bank pin in exactly one set of its own direction
    pins = sorted({(port, direction) for session in sessions.values()
                   for (bank, port, direction, check) in session["ports"]})
    member = {}
    for port, direction in pins:
        owners = [name for name, (kind, clock, patterns) in sets.items()
                  if any(port_pattern(pattern).match(port) for pattern in patterns)]
        if not owners:
            miss("bank port {} is in no port set of {}".format(port, sdc))
        elif len(owners) > 1:
            miss("bank port {} is in the port sets {}".format(port, ", ".join(owners)))
        elif sets[owners[0]][0] != direction:
            miss("bank port {} is an {}, but port set {} holds {}s".format(port, direction, owners[0],
                                                                        sets[owners[0]][0]))
        else:
            member[port] = owners[0]
    for name, (direction, clock, patterns) in sets.items():
        for pattern in patterns:
            if not any(port_pattern(pattern).match(port) for port, kind in pins):
                miss("port set {}: {} matches no bank port".format(name, pattern))

    # Outside delays of each set, from all eight placements
    budgets = {}
    ports = {}
    for mode in MODES:
        for name, (direction, clock, patterns) in sets.items():
            members = [port for port in member if member[port] == name]
            found = {check: [] for check in CHECKS}
            quiet = set()
            for corner in CORNERS:
                session = sessions[(mode, corner)]
                for port in members:
                    for check in CHECKS:
                        rows = {bank: session["ports"].get((bank, port, direction, check)) for bank in BANKS}
                        timed = [bank for bank, row in rows.items() if row]
                        if not timed:
                            quiet.add((port, check))
                            continue
                        if len(timed) < len(BANKS):
                            miss("{} {}: {} has a {} path in {} but not in {}".format(
                                mode, corner, port, check, " ".join(timed),
                                " ".join(bank for bank in BANKS if bank not in timed)))
                        for bank in timed:
                            row = dict(rows[bank], bank=bank, corner=corner, port=port)
                            if row["clock"] != clock:
                                miss("{} {}: {}/{} is timed on {}, but port set {} is on {}".format(
                                    mode, corner, bank, port, row["clock"], name, clock))
                            found[check].append(row)
                            ports.setdefault((mode, port, check), []).append(row)

            period = sessions[(mode, "SS")]["periods"].get(clock)
            if period is None:
                miss("{} SS: no period of {}".format(mode, clock))
                continue
            entry = {"direction": direction, "clock": clock, "members": members, "period": period}
            setup, hold = found["setup"], found["hold"]
            if setup:
                worst = max(setup, key=lambda row: row["outside"])
                entry["setup"] = worst
                entry["derived_max"] = step_up(worst["outside"] + SETUP_MARGIN)
                entry["inside_max"] = min(row["inside"] for row in setup)
            else:
                entry["derived_max"] = round(STARTING_SHARE * period)
            if hold:
                least = min(hold, key=lambda row: row["outside"])
                entry["hold"] = least
                entry["derived_min"] = step_down(least["outside"] - HOLD_MARGIN)
                entry["inside_min"] = max(row["inside"] for row in hold)
            else:
                entry["derived_min"] = 0

            # Sign-off's port limits bind where they ask for more
            entry["max"], entry["min"] = entry["derived_max"], entry["derived_min"]
            entry["bound"] = []
            for port in members:
                limit = bars(limits, port, direction, mode)
                if limit is None:
                    continue
                least, most = limit
                if most > entry["max"]:
                    entry["max"] = int(round(most))
                    entry["bound"].append("max")
                if least < entry["min"]:
                    entry["min"] = int(round(least))
                    entry["bound"].append("min")

            # The budget plus the bank's own inside path must fit the period
            if "inside_max" in entry and entry["max"] > entry["inside_max"]:
                miss("{}: port set {} gets {} ps outside, but the bank's own paths leave only {:.1f} ps".format(
                    mode, name, entry["max"], entry["inside_max"]))
            entry["quiet"] = sorted(port for port, check in quiet if check == "setup")
            budgets[(mode, name)] = entry

    if miss.lines:
        print("Port budgets: {} misses, nothing written".format(len(miss.lines)))
        return 1

    first = sessions[("func", "SS")]
    write_budgets(budgets_path, sets, budgets, first)
    write_report(report_path, sets, budgets, ports, member, first)
    for mode in MODES:
        for name in sets:
            entry = budgets[(mode, name)]
            note = ""
            if entry["bound"]:
                note = " (sign-off's limit binds {})".format(" and ".join(sorted(set(entry["bound"]))))
            print("ok    {} {}: max {} ps, min {} ps{}".format(mode, name, entry["max"], entry["min"], note))
    print("Port budgets written to {} and {}".format(budgets_path, report_path))
    return 0


def describe(row):
    return "{:.1f} at {} ({})".format(row["outside"], row["bank"], row["corner"])


def write_budgets(path, sets, budgets, first):
    lines = [
        "# Bank port budgets, generated by scripts/port_budgets.py from flat timing of the assembly, do not edit",
        "# Flat timing: {}, commit {}.".format(first.get("sources", "unknown"), first.get("commit", "unknown")),
        "# Each entry is {-max -min} in ps. The outside delays count from the bank's mean clock arrival. The",
        "# margins are {:.0f} ps for setup and {:.0f} ps for hold, and sign-off's port limits bind where they "
        "ask for more.".format(SETUP_MARGIN, HOLD_MARGIN),
    ]
    for mode in MODES:
        lines.append("")
        lines.append("# {}".format(mode))
        for name in sets:
            entry = budgets[(mode, name)]
            setup = describe(entry["setup"]) if "setup" in entry else "no path, {:.0f}% of the period".format(
                100 * STARTING_SHARE)
            hold = describe(entry["hold"]) if "hold" in entry else "no path"
            lines.append("# {}: largest outside delay {}, smallest {}".format(name, setup, hold))
            lines.append("dict set port_budgets {} {} {{{} {}}}".format(mode, name, entry["max"], entry["min"]))
    with open(path + ".new", "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule,
             " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [rule, ""]


def ps(value):
    return "{:.1f}".format(value)


def write_report(path, sets, budgets, ports, member, first):
    lines = ["Bank port budgets", "=================", "",
             "From the flat timing of {}, commit {}. Outside delays in ps from the bank's mean clock "
             "arrival, largest for setup (SS and FF) and smallest for hold. Margins {:.0f} ps for setup "
             "and {:.0f} ps for hold.".format(first.get("sources", "unknown"), first.get("commit", "unknown"),
                                              SETUP_MARGIN, HOLD_MARGIN), ""]
    for mode in MODES:
        rows = []
        for name, (direction, clock, patterns) in sets.items():
            entry = budgets[(mode, name)]
            setup, hold = entry.get("setup"), entry.get("hold")
            rows.append([name, direction, clock,
                         ps(setup["outside"]) if setup else "none", setup["bank"] if setup else "",
                         entry["derived_max"], entry["max"],
                         ps(entry["inside_max"] - entry["max"]) if "inside_max" in entry else "",
                         ps(hold["outside"]) if hold else "none", hold["bank"] if hold else "",
                         entry["derived_min"], entry["min"],
                         ps(entry["min"] - entry["inside_min"]) if hold else ""])
        lines += table("Port sets, {}".format(mode),
                       ["Set", "Dir", "Clock", "Out max", "Placement", "Derived", "-max", "Setup room",
                        "Out min", "Placement", "Derived", "-min", "Hold room"], rows)
    lines += ["Setup room and hold room are what the bank's own paths leave beyond the -max and -min budgets, "
              "as the flat timing measures them. There the bank's clock carries the derate of the top's tree "
              "as well, which the bank's own timing does not see, so hold room reads some 10 to 40 ps lower "
              "than the bank's own hold slack at the same -min. It shows where the bank's margin is thin, "
              "and the bank's sign-off judges it.", ""]

    rows = []
    groups = sorted({(list(sets).index(name), bus_of(port), name) for port, name in member.items()})
    for index, bus, name in groups:
        bits = [port for port in member if bus_of(port) == bus and member[port] == name]
        whole = len(bits) == len([port for port in member if bus_of(port) == bus])
        row = [bus if whole else " ".join(sorted(bits)), name]
        for mode in MODES:
            entry = budgets[(mode, name)]
            row += [entry["max"], entry["min"]]
        for check in CHECKS:
            found = [found for mode in MODES for port in bits for found in ports.get((mode, port, check), [])]
            func = [found for port in bits for found in ports.get(("func", port, check), [])] or found
            if not found:
                row += ["no path", ""]
                continue
            pick = max if check == "setup" else min
            worst = pick(func, key=lambda found: found["outside"])
            row += ["{} ({})".format(worst["bank"], worst["corner"]), ps(min(found["slack"] for found in found))]
        rows.append(row)
    lines += table("Ports", ["Port", "Set", "func -max", "func -min", "shift -max", "shift -min",
                             "Worst setup", "Setup slack", "Worst hold", "Hold slack"], rows)
    lines += ["The worst placement is the one with the largest outside delay in func (setup) or the smallest "
              "(hold). The slack is the least flat slack of the port's bits in all eight placements, both "
              "modes and both corners.", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def readback(budgets_path, sdc, mode, written):
    miss = Misses()
    sets = read_port_sets(sdc, miss)
    budgets = {}
    with open(budgets_path) as lines:
        for line in lines:
            found = BUDGET_LINE.match(line.strip())
            if found:
                budgets[(found.group(1), found.group(2))] = (int(found.group(3)), int(found.group(4)))
    wanted = "func" if mode == "layout" else mode
    delays = {}
    with open(written) as lines:
        text = lines.read()
    scale = 1000.0 if re.search(r"set_units\s.*-time\s+ns", text) else 1.0
    for line in text.splitlines():
        found = DELAY_LINE.match(line)
        if found:
            kind, value, bound, listed, single = found.groups()
            delays[(kind, (listed or single).strip(), bound)] = float(value) * scale
    if not delays:
        miss("{}: no port delays".format(written))
    with open(written + ".ports") as lines:
        ports = sorted(tuple(line.split()) for line in lines if line.strip())
    ports = [(kind, port) for kind, port in ports if port not in ("clk", "ring_clk")]
    if not ports:
        miss("{}.ports: no ports".format(written))
    for kind, port in ports:
        if not any(direction == kind and any(port_pattern(pattern).match(port) for pattern in patterns)
                   for direction, clock, patterns in sets.values()):
            miss("{} in {}: {} {} is in no port set".format(sdc, mode, kind, port))
    checked = 0
    for name, (direction, clock, patterns) in sets.items():
        if (wanted, name) not in budgets:
            miss("{}: no {} budget of port set {}".format(budgets_path, wanted, name))
            continue
        expected = dict(zip(("max", "min"), budgets[(wanted, name)]))
        # Layout keeps 40% of the core period on chain 0's ports (see the bank's constraints)
        if mode == "layout" and name in options["layout_sets"]:
            expected["max"] = round(0.4 * options["period"])
        members = [port for kind, port in ports if kind == direction
                   and any(port_pattern(pattern).match(port) for pattern in patterns)]
        if not members:
            miss("{} in {}: port set {} has no delays".format(sdc, mode, name))
        for port in members:
            for bound, value in expected.items():
                got = delays.get((direction, port, bound))
                checked += 1
                if got is None or abs(got - value) > 0.5:
                    miss("{} in {}: {} -{} delay of {} is {}, the budget is {} ps".format(
                        sdc, mode, direction, bound, port, "missing" if got is None else "{:g} ps".format(got),
                        value))
    if miss.lines:
        print("Port budget readback in {}: {} misses".format(mode, len(miss.lines)))
        return 1
    print("ok    {}: {} port delays of {} sets as budgeted for {}".format(mode, checked, len(sets), wanted))
    return 0


def read_budgets(path, miss):
    """{(mode, set): (max, min)} of a budgets file."""
    budgets = {}
    if not os.path.exists(path):
        miss("{} is missing".format(path))
        return budgets
    with open(path) as lines:
        for line in lines:
            found = BUDGET_LINE.match(line.strip())
            if found:
                budgets[(found.group(1), found.group(2))] = (int(found.group(3)), int(found.group(4)))
    if not budgets:
        miss("{}: no budgets".format(path))
    return budgets


def cover(flat, sdc, budgets_path, derived_path=None):
    """Each port set's budgets against the outside delays of all eight placements at SS and FF: the
    largest must stay within -max and the smallest at or above -min. The flat slack of every path
    through the set's pins must also be met."""
    miss = Misses()
    sets = read_port_sets(sdc, miss)
    budgets = read_budgets(budgets_path, miss)
    derived = read_budgets(derived_path, miss) if derived_path else {}
    sessions = read_sessions(flat, miss)
    check_period(sessions, miss)
    for name, floor in options["floors"].items():
        if ("func", name) not in budgets:
            miss("func {}: no budget in {} to hold to its floor".format(name, budgets_path))
        elif budgets[("func", name)][0] < floor:
            miss("func {}: -max {} ps is below its floor of {} ps".format(name, budgets[("func", name)][0], floor))
    if miss.lines:
        print("Budget cover: {} misses before the sets were judged".format(len(miss.lines)))
        return 1

    header = ("mode", "set", "-max", "derived", "largest out", "placement", "-min", "derived",
              "smallest out", "placement", "setup slack", "hold slack")
    rows = []
    for mode in MODES:
        for name, (direction, clock, patterns) in sets.items():
            if (mode, name) not in budgets:
                miss("{} {}: no budget in {}".format(mode, name, budgets_path))
                continue
            most, least = budgets[(mode, name)]
            found = {check: [] for check in CHECKS}
            for corner in CORNERS:
                for (bank, port, kind, check), row in sessions[(mode, corner)]["ports"].items():
                    if row and kind == direction and any(port_pattern(pattern).match(port) for pattern in patterns):
                        found[check].append(dict(row, bank=bank, corner=corner, port=port))
            # A set that no path crosses, such as a port held constant in every mode, has nothing
            # to cover, as in the derivation.
            if not found["setup"] and not found["hold"]:
                print("info  {} {}: no flat path through its pins, not judged".format(mode, name))
                continue
            row = [mode, name, most, derived.get((mode, name), ("none",))[0]]
            if found["setup"]:
                worst = max(found["setup"], key=lambda path: path["outside"])
                row += [ps(worst["outside"]), "{} {} {}".format(worst["port"], worst["bank"], worst["corner"])]
                if worst["outside"] > most:
                    miss("{} {}: outside delay {:.1f} ps at {}/{} ({}) exceeds -max {} ps".format(
                        mode, name, worst["outside"], worst["bank"], worst["port"], worst["corner"], most))
            else:
                row += ["no path", ""]
            row += [least, derived.get((mode, name), (None, "none"))[1]]
            if found["hold"]:
                worst = min(found["hold"], key=lambda path: path["outside"])
                row += [ps(worst["outside"]), "{} {} {}".format(worst["port"], worst["bank"], worst["corner"])]
                if worst["outside"] < least:
                    miss("{} {}: outside delay {:.1f} ps at {}/{} ({}) is below -min {} ps".format(
                        mode, name, worst["outside"], worst["bank"], worst["port"], worst["corner"], least))
            else:
                row += ["no path", ""]
            for check in CHECKS:
                if not found[check]:
                    row.append("")
                    continue
                worst = min(found[check], key=lambda path: path["slack"])
                row.append(ps(worst["slack"]))
                if worst["slack"] < 0:
                    miss("{} {}: {} slack {:.1f} ps through {}/{} ({}, {} -> {})".format(
                        mode, name, check, worst["slack"], worst["bank"], worst["port"], worst["corner"],
                        worst["start"], worst["stop"]))
            rows.append(row)

    print("\n".join(table("Budgets of {} against the flat timing (ps)".format(budgets_path), list(header), rows)))
    if miss.lines:
        print("Budget cover: {} misses".format(len(miss.lines)))
        return 1
    print("Budget cover: every port set within its budgets, and every path through the bank ports met")
    return 0


def main(arguments):
    while arguments and arguments[0].startswith("--"):
        if len(arguments) < 2 or arguments[0] not in ("--period", "--layout-sets", "--floor"):
            break
        if arguments[0] == "--period":
            options["period"] = int(arguments[1])
        elif arguments[0] == "--floor":
            name, _, value = arguments[1].partition("=")
            if not name or not value.isdigit():
                break
            options["floors"][name] = int(value)
        else:
            options["layout_sets"] = tuple(arguments[1].split(","))
        arguments = arguments[2:]
    if len(arguments) == 6 and arguments[0] == "derive":
        return derive(*arguments[1:])
    if len(arguments) == 5 and arguments[0] == "readback" and arguments[3] in ("func", "shift", "layout"):
        return readback(*arguments[1:])
    if len(arguments) in (4, 5) and arguments[0] == "cover":
        return cover(*arguments[1:])
    print(__doc__.strip(), file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
